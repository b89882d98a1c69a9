# Condor-CE endpoint count by group

proc fail {message} {
    puts "grade_trial: FAIL $message"
    exit 1
}

if {[catch {

# Check the session settings
foreach name {TRIAL_LAYOUT TRIAL_SPEF TRIAL_LIBRARIES TRIAL_SDC TRIAL_CHECK TRIAL_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(TRIAL_LAYOUT)
set spef $::env(TRIAL_SPEF)
set libraries $::env(TRIAL_LIBRARIES)
set sdc $::env(TRIAL_SDC)
set check $::env(TRIAL_CHECK)
set output $::env(TRIAL_OUTPUT)
set window [expr {[info exists ::env(TRIAL_WINDOW)] ? $::env(TRIAL_WINDOW) : 1.0}]
set side [dict get {setup max hold min} $check]
foreach file [concat [list $layout $spef $sdc] $libraries] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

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
read_parasitics $spef
set_cmd_units -time ns -capacitance fF -resistance kohm
puts "grade_trial: read $layout with $sdc, $check paths"
puts "grade_trial: worst $check slack [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e9}]] ns"

# Sort an endpoint into its group
proc is_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}
proc group_of {start end role start_clock end_clock} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[$start is_top_level_port]} {
        switch -glob $start_name {
            in_* { return "west inputs" }
            reg_* { return "register port inputs" }
            default { return "bounded inputs ($start_name)" }
        }
    }
    if {[$end is_top_level_port]} {
        switch -glob $end_name {
            out_* { return "east outputs" }
            reg_* { return "register port outputs" }
            default { return "bounded outputs" }
        }
    }
    if {$start_clock ne $end_clock} {
        return "crossings $start_clock to $end_clock"
    }
    if {$role in {recovery removal}} {
        return "resets ($role)"
    }
    if {[is_macro $start]} {
        return "macro read data"
    }
    if {[is_macro $end]} {
        set port [lindex [split $end_name /] end]
        switch -regexp $port {
            {_ADDR} { return "macro addresses" }
            {_DIN} { return "macro write data" }
            {_BM} { return "macro bit masks" }
            default { return "macro enables" }
        }
    }
    set unit [lindex [split $end_name ./] 0]
    set master [[[sta::sta_to_db_inst [$end instance]] getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
        return "clock-gate enables in $unit"
    }
    return "registers in $unit"
}

# Collect every endpoint inside the window
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
puts "grade_trial: [llength $ends] endpoints below [format %.3f $window] ns"
set rows {}
foreach end $ends {
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]
    set finish [get_property [lindex $points end] pin]
    set slack [get_property $end slack]
    set start_clock [get_name [get_property $end startpoint_clock]]
    set end_clock [get_name [get_property $end endpoint_clock]]
    set depth 0
    set buffers 0
    set seen {}
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            set instance [$pin instance]
            if {$instance ni $seen} {
                lappend seen $instance
                incr depth
                if {[[$instance liberty_cell] is_buffer]} {
                    incr buffers
                }
            }
        }
    }
    set group [group_of $start $finish [$end check_role] $start_clock $end_clock]
    lappend rows [list $group [get_full_name $start] [get_full_name $finish] $slack $depth $buffers]
}

# Write every endpoint
set handle [open $output.tsv w]
puts $handle "group\tstart\tend\tslack_ns\tdepth\tbuffers"
foreach row $rows {
    puts $handle [join [lreplace $row 3 3 [format %.3f [lindex $row 3]]] \t]
}
close $handle

# Count each group
set groups [dict create]
foreach row $rows {
    lassign $row group start finish slack depth buffers
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create failing 0 window 0 worst $slack start $start end $finish depth $depth buffers $buffers]
    }
    dict with groups $group {
        incr window
        if {$slack < 0} {
            incr failing
        }
    }
}
set handle [open $output.groups.tsv w]
puts $handle "group\tfailing\tbelow_window\tworst_ns\tworst_start\tworst_end\tdepth\tbuffers"
foreach group [lsort [dict keys $groups]] {
    dict with groups $group {
        puts $handle [join [list $group $failing $window [format %.3f $worst] $start $end $depth $buffers] \t]
        puts [format "grade_trial: %-40s %5d failing %5d below window, worst %7.3f ns, depth %d (%d buffers)" \
            $group $failing $window $worst $depth $buffers]
    }
}
close $handle

# Report the worst path of each group
proc pin_or_port {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    get_ports $name
}
set handle [open $output.paths.rpt w]
close $handle
foreach group [lsort [dict keys $groups]] {
    set handle [open $output.paths.rpt a]
    puts $handle "\n==== $group\n"
    close $handle
    dict with groups $group {
        report_checks -path_delay $side -from [pin_or_port $start] -to [pin_or_port $end] \
            -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $output.paths.rpt
    }
}
puts "grade_trial: wrote $output.tsv, $output.groups.tsv and $output.paths.rpt"

} message]} {
    puts "grade_trial: FAIL $message"
    exit 1
}
