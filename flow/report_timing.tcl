# Condor-CE placed timing at the slow corner

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
set_thread_count $threads

set mode $::env(MODE)
read_db $build_dir/placed.odb
read_slow_libraries
read_sdc [dict get $sdc_files $mode]
set_placement_wire_rc
estimate_parasitics -placement

# Report the worst paths
set report $build_dir/reports/timing_${mode}_slow.rpt
utl::teeFileBegin $report
puts "Placed timing, mode $mode, slow corner, placement parasitics, ideal clocks"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
puts "Timing: wrote $report"
