# Spare cell report: presence, place, size and ties of every spare, and the positions for the distance table
#
# ODB     database to read (default the grade's final database)
# RECORD  record written at insertion (default reports/spares_placed.rpt)
# DUMP    positions written for scripts/spare_report.py
# SPARE_TEST  self-test edit made before the check: "signal" connects one spare input to a signal net,
#             "removed" deletes one spare, "resized" swaps one spare's master
# USED_SPARES spares that a metal-only patch uses (ALIAS INSTANCE MASTER a line), connected and left out of the ties

source flow/settings.tcl
source flow/layout_settings.tcl
source scripts/used_spares.tcl

proc fail {message} {
    puts "Spare report: FAIL $message"
    exit 1
}

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set record [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : "$build_dir/reports/spares_placed.rpt"}]
set dump [expr {[info exists ::env(DUMP)] ? $::env(DUMP) : "$build_dir/reports/spare_positions.txt"}]
file delete -force $dump
foreach file [list $database $record] {
    if {![file isfile $file] || ![file readable $file]} { fail "cannot read $file" }
}
if {[catch {read_used_spares} used_spares]} { fail $used_spares }
puts "Spare report: [file join {*}[lrange [file split $database] end-1 end]]"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[dict size $used_spares]} {
    puts "Spare report: [dict size $used_spares] used spares from $::env(USED_SPARES)"
}

# Read the record of insertion
set expected [dict create]
set handle [open $record]
foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 5 || ![string match ${spare_prefix}* [lindex $line 0]]} { fail "unparsed line in the record: $line" }
    dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $handle

# Self-test edits
if {[info exists ::env(SPARE_TEST)]} {
    foreach victim [lsort [dict keys $expected ${spare_prefix}*nand2_1]] {
        if {![dict exists $used_spares $victim]} break
    }
    set inst [$block findInst $victim]
    $inst setDoNotTouch 0
    switch -- $::env(SPARE_TEST) {
        signal {
            set signal ""
            foreach net [$block getNets] {
                if {[$net getSigType] eq "SIGNAL" && ![string match ${spare_prefix}* [$net getName]] && [llength [$net getITerms]] > 1} {
                    set signal $net
                    break
                }
            }
            set iterm [$inst findITerm A]
            $iterm disconnect
            $iterm connect $signal
            puts "Spare report: self-test connected $victim/A to [$signal getName]"
        }
        removed {
            odb::dbInst_destroy $inst
            puts "Spare report: self-test removed $victim"
        }
        resized {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
            puts "Spare report: self-test resized $victim"
        }
        default { fail "unknown self-test $::env(SPARE_TEST)" }
    }
}

# Which nets are ties: driven by tie cells alone
proc tie_value {net} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return "" }
    set value ""
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "OUTPUT"} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq [lindex $::tie_high 0]} {
            set driven high
        } elseif {$master eq [lindex $::tie_low 0]} {
            set driven low
        } else {
            return ""
        }
        if {$value ne "" && $value ne $driven} { return "" }
        set value $driven
    }
    return $value
}

set problems [check_used_spares $block $used_spares]
set found [dict create]
set kinds [dict create]
set used_kinds [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    set master [[$inst getMaster] getName]
    set state [list $master {*}[$inst getLocation] [$inst getOrient]]
    dict set found $name 1
    if {![dict exists $expected $name]} {
        lappend problems "$name ($master) is not in the record of insertion"
        continue
    }
    lassign [dict get $expected $name] planned_master x y orient
    if {$master ne $planned_master} {
        lappend problems "$name is $master, inserted as $planned_master"
    } elseif {$state ne [dict get $expected $name]} {
        lappend problems "$name moved from $x $y $orient to [lrange $state 1 end]"
    }
    if {![regexp "^${spare_prefix}c(\\d+)_\\d+_" $name -> cluster]} {
        lappend problems "$name does not name its cluster"
        continue
    }
    dict lappend clusters $cluster $planned_master
    set box [$inst getBBox]
    set kind [regsub {^sg13g2_} $planned_master ""]
    set position [list $name $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

    # Check a used spare: off its ties, and a flop's scan pins still tied low, so that it is on no chain
    if {[dict exists $used_spares $name]} {
        set connected 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set connected 1 }
                continue
            }
            set pin [$mterm getName]
            set want [expr {[dict exists $spare_tied_high $pin] ? "high" : "low"}]
            if {[tie_value $net] ne $want} { set connected 1 }
            if {$pin in {SCD SCE} && [tie_value $net] ne "low"} {
                lappend problems "used spare $name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie low"
            }
        }
        if {!$connected} {
            lappend problems "used spare $name is still free, inputs on ties and outputs open"
        }
        dict lappend used_kinds $kind $position
        continue
    }

    # Inputs on ties of the right value, outputs open
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        # The flip-flops' clock pin is of type CLOCK, the other pins SIGNAL
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend problems "$name/$pin drives [$net getName]"
            }
            continue
        }
        set want [expr {[dict exists $spare_tied_high $pin] ? "high" : "low"}]
        set value [tie_value $net]
        if {$value ne $want} {
            lappend problems "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie $want"
        }
    }
    dict lappend kinds $kind $position
}
dict for {name state} $expected {
    if {![dict exists $found $name]} { lappend problems "$name ([lindex $state 0]) is missing" }
}

# The plan's count and mix
set mix [dict create]
foreach {master count} $spare_cluster { dict set mix $master $count }
if {[dict size $clusters] != $spare_planned_clusters} {
    lappend problems "[dict size $clusters] clusters, the plan has $spare_planned_clusters"
}
dict for {cluster masters} $clusters {
    set have [dict create]
    foreach master $masters { dict incr have $master }
    foreach master [lsort -unique [concat [dict keys $mix] [dict keys $have]]] {
        set planned [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
        set placed [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
        if {$planned != $placed} { lappend problems "cluster $cluster has $placed of $master, the plan $planned" }
    }
}

# Write the positions of the spares and of every other standard cell
set out [open $dump w]
puts $out "# spare report positions of [file tail $database]: spare <name> <kind> <cluster> <x> <y>, cell <x> <y>"
foreach {label table} [list spare $kinds used $used_kinds] {
    dict for {kind entries} $table {
        foreach entry $entries {
            lassign $entry name cluster x y
            puts $out [format "%s %s %s %s %.3f %.3f" $label $name $kind $cluster $x $y]
        }
    }
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match ${spare_prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    puts $out [format "cell %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr cells
}
close $out
puts "Spare report: [dict size $found] spares in [dict size $clusters] clusters, $cells other standard cells"
if {[dict size $used_spares]} {
    set used_count 0
    dict for {kind entries} $used_kinds {
        puts "Spare report: used $kind [llength $entries], in clusters [lsort -unique [lmap entry $entries {lindex $entry 1}]]"
        incr used_count [llength $entries]
    }
    puts "Spare report: $used_count used spares, [dict size $used_spares] in the list, [expr {[dict size $found] - $used_count}] free"
}

foreach problem [lrange $problems 0 19] { puts "Spare report: FAIL $problem" }
if {[llength $problems]} { fail "[llength $problems] problems" }
if {[dict size $used_spares]} {
    puts "Spare report: every spare present, unmoved and unresized since insertion, used spares off their ties as listed, the others' inputs on ties and outputs open"
} else {
    puts "Spare report: every spare present, unmoved and unresized since insertion, inputs on ties, outputs open"
}
puts "Spare report: checks PASS"
