# Condor-CE worst paths of one session

proc fail {message} {
    puts "closure_paths: FAIL $message"
    exit 1
}

if {[catch {

# Check the session settings
foreach name {CLOSURE_LAYOUT CLOSURE_SPEF CLOSURE_LIBRARIES CLOSURE_SDC CLOSURE_MODE CLOSURE_CORNER CLOSURE_CHECK CLOSURE_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(CLOSURE_LAYOUT)
set spef $::env(CLOSURE_SPEF)
set libraries $::env(CLOSURE_LIBRARIES)
set sdc $::env(CLOSURE_SDC)
set mode $::env(CLOSURE_MODE)
set corner $::env(CLOSURE_CORNER)
set check $::env(CLOSURE_CHECK)
set output $::env(CLOSURE_OUTPUT)
if {$check ni {setup hold}} {
    fail "CLOSURE_CHECK must be setup or hold, not $check"
}
foreach file [concat [list $layout $spef $sdc] $libraries] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
puts "closure_paths: $mode at $corner, $check paths"

# Read the design as sign-off does
proc read_parasitics {spef} {
    set divider ""
    regexp -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $spef] -> divider
    if {$divider eq ""} {
        fail "no DIVIDER line in the header of $spef"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
foreach library $libraries {
    read_liberty $library
}
read_db $layout
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# Read the SPEF again. The SDC asked for clock arrivals, and the timer keeps the net models it made for them.
read_parasitics $spef
set_cmd_units -time ns -capacitance fF -resistance kohm
puts "closure_paths: read $layout, $spef and $sdc"

# Take the session's worst slacks
proc worst_slacks {} {
    list [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]] [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
lassign [worst_slacks] worst_setup worst_hold
puts "closure_paths: worst setup slack $worst_setup ns, worst hold slack $worst_hold ns"

# Note the clock arrival at every register and macro clock pin
# Read them before the first filtered path search. In trials this OpenROAD build gave a wrong worst slack after
# such searches and crashed on path ends kept past a later timing query, so path ends are read out at once.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Note the input delays, which set where a path from a port starts
set delays {}
set constraints $output.sdc
write_sdc -no_timestamp -digits 6 $constraints
set handle [open $constraints]
foreach line [split [read $handle] \n] {
    if {![string match set_input_delay* $line]} continue
    if {![regexp {^set_input_delay (\S+) .*\[get_ports \{([^\}]*)\}\]$} $line -> value port]} {
        fail "unparsed line of $constraints: $line"
    }
    foreach side {min max} {
        if {[string match "* -$side *" $line] || ![regexp { -(min|max) } $line]} {
            dict set delays $port,$side $value
        }
    }
}
close $handle

# Read out one path end
proc describe {end side} {
    global arrivals delays
    set points [get_property $end points]
    set pins [lmap point $points { get_property $point pin }]
    set times [lmap point $points { get_property $point arrival }]
    set first [lindex $pins 0]
    set last [lindex $pins end]
    set start [get_full_name $first]
    set bounded [$end is_path_delay]
    set index [expr {$side eq "min" ? 0 : 1}]

    # Find the launch clock arrival
    set launch ""
    if {[$first is_top_level_port]} {
        if {[dict exists $delays $start,$side]} {
            set launch [expr {[lindex $times 0] - [dict get $delays $start,$side]}]
        }
    } else {
        set expanded [lmap pin [[$end path] pins] { get_full_name $pin }]
        set clock_pin [lindex $expanded [lsearch -exact $expanded $start]+1]
        if {![dict exists $arrivals $clock_pin]} {
            fail "no launch clock pin found for the path from $start"
        }
        set launch [lindex [dict get $arrivals $clock_pin] $index]
    }
    set capture [expr {[$end target_clk_delay] * 1e9}]
    if {$launch ne ""} {
        set origin $launch
    } elseif {$bounded} {
        # A port under a set_max_delay bound may have no input delay. Its path then starts at zero.
        set origin 0.0
    } else {
        fail "no input delay found for the port $start"
    }

    # Split the data path into cells and wire
    set cells {}
    set buffers 0
    set logic 0.0
    set wire 0.0
    for {set at 1} {$at < [llength $pins]} {incr at} {
        set pin [lindex $pins $at]
        set delay [expr {[lindex $times $at] - [lindex $times $at-1]}]
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            set logic [expr {$logic + $delay}]
            set instance [$pin instance]
            if {$instance ni $cells} {
                lappend cells $instance
                if {[[$instance liberty_cell] is_buffer]} {
                    incr buffers
                }
            }
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    dict create start $start end [get_full_name $last] slack [get_property $end slack] \
        bounded $bounded launch $launch capture $capture role [$end check_role] \
        start_delay [expr {[lindex $times 0] - $origin}] logic $logic wire $wire \
        depth [llength $cells] buffers $buffers
}

# Find the worst paths of a search, one per endpoint
proc worst_paths {side count args} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
    set found [lmap end $ends { list [get_property $end slack] [describe $end $side] }]
    lmap pair [lrange [lsort -real -index 0 $found] 0 $count-1] { lindex $pair 1 }
}

# Write reStructuredText tables
set fragment [open $output.rst w]
proc table {title header rows} {
    global fragment
    puts $fragment [string trimright ".. list-table:: $title"]
    puts $fragment "   :header-rows: 1"
    puts $fragment ""
    foreach row [concat [list $header] $rows] {
        set mark "*"
        foreach cell $row {
            puts $fragment "   $mark - $cell"
            set mark " "
        }
    }
    puts $fragment ""
}
proc heading {text mark} {
    global fragment
    puts $fragment $text
    puts $fragment [string repeat $mark [string length $text]]
    puts $fragment ""
}
proc paragraph {text} {
    global fragment
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            puts $fragment $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    puts $fragment $line
    puts $fragment ""
}
proc literal {name} {
    return "``$name``"
}
proc figure {value} {
    if {$value eq ""} {
        return "n/a"
    }
    format %.3f $value
}
proc path_cells {path {full 1}} {
    set slack [figure [dict get $path slack]]
    if {[dict get $path role] ni {setup hold}} {
        append slack " ([dict get $path role])"
    }
    if {[dict get $path bounded]} {
        append slack " (max delay)"
        set launch n/a
        set capture n/a
    } else {
        set launch [figure [dict get $path launch]]
        set capture [figure [dict get $path capture]]
    }
    set cells [list [literal [dict get $path start]] [literal [dict get $path end]] $slack]
    if {$full} {
        lappend cells "[dict get $path depth] ([dict get $path buffers])"
    }
    lappend cells $launch $capture [figure [dict get $path start_delay]]
    if {$full} {
        lappend cells [figure [dict get $path logic]] [figure [dict get $path wire]]
    } else {
        lappend cells [figure [expr {[dict get $path logic] + [dict get $path wire]}]]
    }
    return $cells
}

# Find the macros and their pins
set macros {}
foreach instance [sta::network_leaf_instances] {
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        lappend macros [list [get_full_name $instance] $instance]
    }
}
set macros [lsort -index 0 $macros]
if {[llength $macros] != 8} {
    fail "found [llength $macros] macros, expected 8"
}
set macro_inputs {}
set read_pins {}
set read_data {}
foreach pair $macros {
    lassign $pair name instance
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set port [$pin port_name]
        if {[sta::pin_direction $pin] eq "input" && ![string match *CLK $port]} {
            lappend macro_inputs $pin
        }
        if {![regexp {^([AB])_DOUT\[} $port -> side]} continue
        dict lappend read_data $name,$side $pin
        set loads 0
        set others [$pin connected_pin_iterator]
        while {[$others has_next]} {
            if {[[$others next] is_load]} {
                incr loads
            }
        }
        $others finish
        if {$loads} {
            lappend read_pins $pin
            dict lappend read_data $name,$side,used $pin
        }
    }
    $iterator finish
}
puts "closure_paths: [llength $macros] macros, [llength $read_pins] read data pins with loads, [llength $macro_inputs] macro inputs"

# Find the ports on the west and east edges
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [$block getDefUnits]
set edge_ports {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin] + $margin} {
        dict set edge_ports [$bterm getName] west
    } elseif {[$box xMax] >= [$die xMax] - $margin} {
        dict set edge_ports [$bterm getName] east
    }
}
set clock_sources {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend clock_sources [get_full_name $pin]
    }
}
set west_inputs {}
set west_others {}
set east_outputs {}
set east_others {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    set name [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    set edge [expr {[dict exists $edge_ports $name] ? [dict get $edge_ports $name] : ""}]
    if {$direction eq "input" && $name ni $clock_sources && ([string match in_* $name] || $edge eq "west")} {
        lappend west_inputs $pin
        if {![string match in_* $name]} {
            lappend west_others $name
        }
    } elseif {$direction eq "output" && ([string match out_* $name] || $edge eq "east")} {
        lappend east_outputs $pin
        if {![string match out_* $name]} {
            lappend east_others $name
        }
    }
}
$iterator finish
puts "closure_paths: [llength $west_inputs] west inputs, [llength $east_outputs] east outputs"

# Find the core_clk flops
set flop_clocks {}
set flop_data {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend flop_clocks $pin
    }
}
foreach pin [all_registers -clock core_clk -edge_triggered -data_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend flop_data $pin
    }
}
puts "closure_paths: [llength $flop_clocks] core_clk flops"

set session "$mode at $corner"
if {$check eq "setup"} {
    heading "Setup paths, $session" -
    paragraph "Each group lists its three worst endpoints. Depth counts the combinational cells on the data\
        path, with the buffers among them in parentheses. Launch and capture are the clock arrivals at the start and\
        end register as the check uses them (late launch and early capture), and for a port they are those of the\
        SDC's reference register. The data path is split into the start delay (clock to output, or the input delay\
        of a port), the cells after it and the wire. The wire column holds the net delays alone, because the load\
        of a long net shows in the delay of the cell that drives it. A path under one of the SDC's set_max_delay\
        bounds ignores clock latency, so its clock arrivals are left out."
    set header {Start End Slack Depth Launch Capture "Start delay" Cells Wire}

    # Time each setup group
    set groups [list \
        "Macro read data to registers" [list -through $read_pins] \
        "Registers to macro inputs" [list -to $macro_inputs] \
        "Registers to registers, core_clk" [list -from $flop_clocks -to $flop_data] \
        "West inputs to registers" [list -from $west_inputs] \
        "Registers to east outputs" [list -to $east_outputs] \
        "cfg_clk domain" [list -to [get_clocks cfg_clk]]]
    foreach {group arguments} $groups {
        set paths [worst_paths max 3 {*}$arguments]
        if {![llength $paths]} {
            fail "no setup path in the group '$group'"
        }
        puts "closure_paths: $group, worst setup slack [figure [dict get [lindex $paths 0] slack]] ns"
        heading $group ~
        if {$group eq "West inputs to registers" && [llength $west_others]} {
            paragraph "The group starts at the ``in_*`` ports and [join [lmap name $west_others { literal $name }] {, }]."
        } elseif {$group eq "Registers to east outputs" && [llength $east_others]} {
            paragraph "The group ends at the ``out_*`` ports and [join [lmap name $east_others { literal $name }] {, }]."
        }
        table "" $header [lmap path $paths { path_cells $path }]
    }

    # Time the read-data capture of each macro port
    set rows {}
    foreach pair $macros {
        lassign $pair name instance
        foreach side {A B} {
            if {![dict exists $arrivals $name/${side}_CLK] || ![dict exists $read_data $name,$side]} {
                fail "no clocked ${side}_CLK or no ${side}_DOUT pins on $name"
            }
            set macro_clock [lindex [dict get $arrivals $name/${side}_CLK] 1]
            if {![dict exists $read_data $name,$side,used]} {
                lappend rows [list [literal $name] $side "read data unused" [figure $macro_clock] n/a n/a n/a]
                continue
            }
            set paths [worst_paths max 10000 -through [dict get $read_data $name,$side,used]]
            if {![llength $paths]} {
                fail "no setup path from the read data of $name port $side"
            }
            set worst [lindex $paths 0]
            set captures [lsort -real [lmap path $paths { dict get $path capture }]]
            set lead [expr {[dict get $worst capture] - $macro_clock}]
            lappend rows [list [literal $name] $side [figure [dict get $worst slack]] [figure $macro_clock] \
                [figure [dict get $worst capture]] "[figure [lindex $captures 0]] to [figure [lindex $captures end]]" [figure $lead]]
            puts "closure_paths: $name port $side, read slack [figure [dict get $worst slack]] ns, lead [figure $lead] ns"
        }
    }
    heading "Macro read ports, $session" -
    paragraph "Each row gives the slack of the worst setup path from a port's read data and the late clock\
        arrival at the port's clock pin, from which that path starts. Capture is the clock arrival at the register\
        that ends the worst path, and the range covers every register that captures the port. The lead is the\
        worst path's capture arrival minus the macro clock arrival."
    table "" {Macro Port Slack "Macro clock" Capture "Capture range" Lead} $rows
} else {
    # Time the worst hold paths
    set paths [worst_paths min 3]
    if {![llength $paths]} {
        fail "no hold path"
    }
    puts "closure_paths: worst hold path [dict get [lindex $paths 0] start] to [dict get [lindex $paths 0] end]"
    heading "Hold paths, $session" -
    paragraph "Launch and capture are the clock arrivals at the start and end register as the hold check uses\
        them (early launch and late capture). The data path is split into the start delay and the rest."
    table "" {Start End Slack Launch Capture "Start delay" "Rest of path"} [lmap path $paths { path_cells $path 0 }]
}
close $fragment

# Check that the searches left the timer as it was
lassign [worst_slacks] setup_after hold_after
if {$setup_after != $worst_setup || $hold_after != $worst_hold} {
    fail "worst slacks changed during the searches, from $worst_setup and $worst_hold to $setup_after and $hold_after ns"
}

# Write the session figures
set handle [open $output.tsv w]
puts $handle "mode\t$mode"
puts $handle "corner\t$corner"
puts $handle "worst_setup\t$worst_setup"
puts $handle "worst_hold\t$worst_hold"
puts $handle "end"
close $handle
puts "closure_paths: wrote $output.rst and $output.tsv"

} message]} {
    fail "session stopped: $message"
}
