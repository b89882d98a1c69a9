# Spares used by a metal-only patch

# Read the file that USED_SPARES names, lines of ALIAS INSTANCE MASTER
# Returns a dict of instance to master, empty when USED_SPARES is unset or empty. A missing file, an unparsed line, a
# name without the spare prefix, a repeated name or a file without spares is an error.
proc read_used_spares {} {
    set used [dict create]
    if {![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) eq ""} {
        return $used
    }
    set path $::env(USED_SPARES)
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read used spares '$path'"
    }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set number 0
    foreach line $lines {
        incr number
        set text [string trim [regsub {#.*$} $line ""]]
        if {$text eq ""} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $text -> alias name master]} {
            error "unparsed line $number of $path: $line"
        }
        if {![string match ${::spare_prefix}* $name]} {
            error "line $number of $path names $name, not a spare"
        }
        if {[dict exists $used $name]} {
            error "line $number of $path names $name again"
        }
        dict set used $name $master
    }
    if {![dict size $used]} {
        error "$path names no spare"
    }
    return $used
}

# Check each used spare against the database: present and of the master that the file gives
proc check_used_spares {block used} {
    set problems {}
    dict for {name master} $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "used spare $name is not in the database"
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend problems "used spare $name is [[$inst getMaster] getName], the list gives $master"
        }
    }
    return $problems
}

# Tell whether a pin (INSTANCE/PIN) is on a spare that the patch leaves free
proc free_spare_pin {name used} {
    set inst [regsub {/[^/]*$} $name ""]
    return [expr {[string match ${::spare_prefix}* $inst] && ![dict exists $used $inst]}]
}

# List the scan pins of a used spare flop that are not on a net driven by tie-low cells alone
proc untied_scan_pins {inst} {
    set untied {}
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        set drivers {}
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend drivers [[[$other getInst] getMaster] getName] }
            }
        }
        if {[lsort -unique $drivers] ne [list [lindex $::tie_low 0]]} {
            lappend untied "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
    return $untied
}
