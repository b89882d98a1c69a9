# Condor-CE detailed routing

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
set_thread_count $threads

read_db $build_dir/grt.odb
if {![grt::have_routes]} {
    error "Route: $build_dir/grt.odb holds no global routes"
}
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set route_args [list -droute_end_iter $route_end_iteration -verbose 1]

# Count the markers in a router report
proc violation_count {report} {
    set count 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $handle
    return $count
}

# Route every net
set drc_report $build_dir/reports/route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report {*}$route_args
puts [format "Route: detailed routing took %.1f min, %d violations" \
    [expr {([clock seconds] - $start) / 60.0}] [violation_count $drc_report]]

# Repair antennas that the routed wires still break
set antenna_report $build_dir/reports/route_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    puts "Route: $antenna_nets nets break antenna rules, repair round $round"
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    set start [clock seconds]
    detailed_route -output_drc $drc_report {*}$route_args
    puts [format "Route: detailed routing took %.1f min, %d violations" \
        [expr {([clock seconds] - $start) / 60.0}] [violation_count $drc_report]]
    set antenna_nets [check_antennas -report_file $antenna_report]
}
puts "Route: $antenna_nets nets break antenna rules"

# Stop on an open net
if {![design_is_routed -verbose]} {
    error "Route: some nets are not routed"
}

check_spares
finish_stage routed

# Time the routed block on extracted parasitics
# Extraction drops the router's patches from the database, so it runs only after the checkpoint is written.
read_repair_corners
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_corners routed
print_corner_timing "Route, extracted"
