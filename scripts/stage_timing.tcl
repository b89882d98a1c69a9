# Condor-CE stage timing: func mode, slow corner, one stage database at a time
# Reads DATABASE and prints the stage's setup WNS, TNS and worst endpoint as the flow's stages print them.
# CLOCKS is ideal (before the tree) or propagated; RC is platform or lef for placement estimates;
# SPEF, when given, replaces the estimate by that extraction. LABEL names the row.

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
set_thread_count $threads

foreach name {DATABASE CLOCKS LABEL} {
    if {![info exists ::env($name)]} {
        puts "Stage timing: FAIL $name is not set"
        exit 1
    }
}
set database $::env(DATABASE)
if {![file readable $database]} {
    puts "Stage timing: FAIL cannot read $database"
    exit 1
}
read_db $database
read_slow_libraries
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
} elseif {$::env(CLOCKS) ne "ideal"} {
    puts "Stage timing: FAIL CLOCKS must be ideal or propagated"
    exit 1
}
read_sdc [dict get $sdc_files func]
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        puts "Stage timing: FAIL cannot read $::env(SPEF)"
        exit 1
    }
    read_spef -corner slow $::env(SPEF)
} else {
    set placement_rc [expr {[info exists ::env(RC)] ? $::env(RC) : "platform"}]
    set_placement_wire_rc
    estimate_parasitics -placement
}
print_corner_timing "Stage timing, $::env(LABEL)" slow
