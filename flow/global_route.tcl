# Condor-CE global routing

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
source flow/macro_diodes.tcl
set_thread_count $threads

read_db $build_dir/cts.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
source $platform_rc
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers
set_dont_use $repair_dont_use

# Keep routing between Metal2 and the top signal layer
# Metal1 carries the rails and the cell pins, so the detailed router enters it only for pin access.
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and keep the tool's congestion table
set usage_report $build_dir/reports/global_route.rpt
set congestion_report $build_dir/reports/congestion.rpt
file delete -force $congestion_report
utl::teeFileBegin $usage_report
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report \
    -allow_congestion -verbose
utl::teeFileEnd

# Read the total overflow from the final table
set overflow ""
set table 0
set handle [open $usage_report]
foreach line [split [read $handle] \n] {
    if {[string match "*Final congestion report*" $line]} { set table 1 }
    if {$table && [regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} { set overflow $total }
}
close $handle
if {$overflow eq ""} {
    error "Global route: no total overflow found in $usage_report"
}
puts "Global route: total overflow $overflow"

# List the twenty most congested regions
# Regions are 200 um squares, so a channel mouth or a macro edge shows as a few heavy squares.
if {$overflow > 0} {
    set regions [dict create]
    if {[file exists $congestion_report]} {
        set handle [open $congestion_report]
        set direction ""
        foreach line [split [read $handle] \n] {
            regexp {violation type: (\S+) congestion} $line -> direction
            if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
                set key [format "%s edges in the square at x %4d y %4d um" [string tolower $direction] \
                    [expr {int(($x1 + $x2) / 400) * 200}] [expr {int(($y1 + $y2) / 400) * 200}]]
                dict incr regions $key
            }
        }
        close $handle
    }
    foreach {region edges} [lrange [lsort -integer -decreasing -stride 2 -index 1 $regions] 0 39] {
        puts "Global route: $edges congested $region"
    }
    error "Global route: overflow $overflow, see $congestion_report"
}

# Estimate timing on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
print_corner_timing "Global route"

# Free scan_en while repairing, as after the clock tree
unset_case_analysis [get_ports scan_en]

# Repair slew and capacitance on the routes, then legalize and reroute the moved cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair setup and hold on the routes, then legalize and reroute again
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
read_sdc [dict get $sdc_files func]
estimate_parasitics -global_routing
print_corner_timing "Global route after repair"

# Put antenna diodes at the macros' pins (flow/macro_diodes.tcl), then legalize and reroute
protect_macro_nets
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
print_corner_timing "Global route after macro diodes"

# Protect long nets against antenna charge
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
estimate_parasitics -global_routing
print_corner_timing "Global route after antenna repair"

check_spares
finish_stage grt
