# Stage reports

# Sort the clock pins of every register and macro, by instance and pin name
proc clock_sinks {} {
    set flops [dict create]
    set macros [dict create]
    set patterns [list */CLK]
    foreach pin $::macro_clock_pins {
        lappend patterns */$pin
    }
    foreach pin [get_pins -quiet $patterns] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
            dict set macros $name $pin
        } elseif {[$master findMTerm GCLK] eq "NULL"} {
            dict set flops $name $pin
        }
    }
    return [list $flops $macros]
}

# Return the late clock arrival at each pin, in ns
# A pin that the clock does not reach has no arrival and is left out, so callers compare counts.
proc late_arrivals {pins} {
    set arrivals [dict create]
    dict for {name pin} $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} continue
        dict set arrivals $name $arrival
    }
    return $arrivals
}

# Collect the registers within a few cells of a macro's data pins
# Inputs are traced back to the registers that launch them, outputs forward to the registers that capture them.
proc macro_registers {inst {depth 12}} {
    set found [dict create]
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in $::macro_clock_pins} continue
        lappend frontier [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "forward" : "back"}]]
    }
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach item $frontier {
            lassign $item net direction
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst || [[$other getMaster] isBlock]} continue
                set output [$iterm isOutputSignal]
                if {($direction eq "back") != $output} continue
                set master [$other getMaster]
                if {[$master findMTerm CLK] ne "NULL"} {
                    if {[$master findMTerm GCLK] eq "NULL"} { dict set found "[$other getName]/CLK" 1 }
                    continue
                }
                foreach pin [$other getITerms] {
                    if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
                    if {[$pin isOutputSignal] == $output} continue
                    lappend next [list [$pin getNet] $direction]
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}

# Give the minimum, mean and maximum of a list
proc spread {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Measure every clock sink and each macro's lead over its registers
# Returns a dict with the flop and macro arrivals, the pins without one, and per macro its arrival, register spread and lead.
proc measure_insertion {} {
    lassign [clock_sinks] flop_pins macro_pins
    set flops [late_arrivals $flop_pins]
    set macros [late_arrivals $macro_pins]
    set missing {}
    foreach name [concat [dict keys $flop_pins] [dict keys $macro_pins]] {
        if {![dict exists $flops $name] && ![dict exists $macros $name]} { lappend missing $name }
    }
    set leads [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set macro_times {}
        foreach pin $::macro_clock_pins {
            if {[dict exists $macros $name/$pin]} { lappend macro_times [dict get $macros $name/$pin] }
        }
        set register_times {}
        foreach pin [macro_registers $inst] {
            if {[dict exists $flops $pin]} { lappend register_times [dict get $flops $pin] }
        }
        if {![llength $macro_times] || ![llength $register_times]} {
            lappend missing "$name registers"
            continue
        }
        set macro_late [tcl::mathfunc::max {*}$macro_times]
        lassign [spread $register_times] register_min register_mean register_max
        dict set leads $name [dict create macro $macro_late count [llength $register_times] \
            register_min $register_min register_mean $register_mean register_max $register_max \
            lead [expr {$register_mean - $macro_late}] worst_lead [expr {$register_min - $macro_late}]]
    }
    return [dict create flops $flops macros $macros missing $missing leads $leads \
        flop_count [dict size $flop_pins] macro_count [dict size $macro_pins]]
}

# Print a measurement with a prefix on every line
proc print_insertion {prefix measured} {
    foreach kind {flops macros} {
        set times [dict values [dict get $measured $kind]]
        if {![llength $times]} {
            puts "$prefix: no $kind reached by a clock"
            continue
        }
        lassign [spread $times] low mean high
        puts [format "%s: %-6s %5d pins, insertion min %.3f mean %.3f max %.3f ns" $prefix $kind [llength $times] $low $mean $high]
    }
    dict for {name lead} [dict get $measured leads] {
        puts [format "%s: %-42s clock %.3f, %4d registers %.3f to %.3f mean %.3f, lead %.3f worst %.3f ns" $prefix $name \
            [dict get $lead macro] [dict get $lead count] [dict get $lead register_min] [dict get $lead register_max] \
            [dict get $lead register_mean] [dict get $lead lead] [dict get $lead worst_lead]]
    }
    set leads [lmap lead [dict values [dict get $measured leads]] {dict get $lead lead}]
    if {[llength $leads]} {
        lassign [spread $leads] low mean high
        puts [format "%s: macro lead min %.3f mean %.3f max %.3f ns" $prefix $low $mean $high]
    }
}

# Print setup and hold at each corner
proc print_corner_timing {prefix {corners ""}} {
    if {$corners eq ""} {
        set corners $::repair_corners
    }
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
        }
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $corner] 0]
        set worst [expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}]
        puts [format "%s: %-4s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns, worst setup end %s" \
            $prefix $corner {*}$figures $worst]
    }
}

# Check the spares against the record written at placement
proc check_spares {} {
    global build_dir spare_prefix
    set block [ord::get_db_block]
    set record $build_dir/reports/spares_placed.rpt
    if {![file exists $record]} {
        error "Spares: no record $record"
    }
    set handle [open $record]
    set expected [dict create]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 5} {
            error "Spares: unparsed line in $record: $line"
        }
        dict set expected [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    set problems {}
    set found 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${spare_prefix}* $name]} continue
        incr found
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $expected $name]} {
            lappend problems "$name is not in the record"
        } elseif {$state ne [dict get $expected $name]} {
            lappend problems "$name is $state, placed as [dict get $expected $name]"
        }
    }
    dict for {name state} $expected {
        if {[$block findInst $name] eq "NULL"} { lappend problems "$name ([lindex $state 0]) was removed" }
    }
    foreach problem [lrange $problems 0 19] {
        puts "Spares: FAIL $problem"
    }
    if {[llength $problems]} {
        error "Spares: [llength $problems] spare cells differ from $record"
    }
    puts "Spares: $found cells unmoved and unresized since placement"
}
