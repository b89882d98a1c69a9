# Condor-CE global placement

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
set_thread_count $threads

read_db $build_dir/pdn.odb
read_slow_libraries
read_sdc [dict get $sdc_files func]
set_placement_wire_rc
set_routing_layers -signal [join $signal_layers -]

# Spread the cells
set place_args [list -density $place_density]
if {$timing_driven} {
    lappend place_args -timing_driven
}
global_placement {*}$place_args

# Report timing on the placed wires, ideal clocks
estimate_parasitics -placement
print_corner_timing "Global placement" slow

finish_stage global_place
