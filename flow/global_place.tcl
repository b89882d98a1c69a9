# Condor-CE global placement

source flow/settings.tcl
source flow/views.tcl
set_thread_count $threads

read_db $build_dir/pdn.odb
read_slow_libraries
read_sdc [dict get $sdc_files func]
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers
set_routing_layers -signal [join $signal_layers -]

# Spread the cells
set place_args [list -density $place_density]
if {$timing_driven} {
    lappend place_args -timing_driven
}
global_placement {*}$place_args

finish_stage global_place
