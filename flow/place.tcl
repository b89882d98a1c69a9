# Condor-CE scan stitching and detailed placement

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
set_thread_count $threads

read_db $build_dir/global_place.odb
read_slow_libraries
read_sdc [dict get $sdc_files func]
set block [ord::get_db_block]

# Stitch the chains by placement
source flow/stitch.tcl

# Insert the spare clusters on their grid
source flow/spares.tcl

# Share the constant drivers among nearby loads
source flow/share_ties.tcl

# Buffer every port
# buffer_ports skips the inputs held by case analysis, so the test controls get theirs by name.
# insert_buffer crashes without -buffer_name and -net_name.
buffer_ports
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Buffer the scan enable, the chain ends and other long nets
# Free the test controls first, because repair skips nets that case analysis holds constant.
unset_case_analysis [get_ports {test_mode scan_en}]
set_placement_wire_rc
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new cells
global_connect

# Fix the spares where they were legalized
# The gates are kept from every repair step. The flops stay free of dont_touch, which stops the clock tree builder,
# and every later stage checks them against this record instead.
set spare_record [open $build_dir/reports/spares_placed.rpt w]
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
    puts $spare_record "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
close $spare_record
check_spares

# Report timing on the legal placement, ideal clocks, under the mode's own constraints
read_sdc [dict get $sdc_files func]
estimate_parasitics -placement
print_corner_timing "Detailed placement" slow

finish_stage placed
write_def $build_dir/placed.def
puts "Stage placed: wrote $build_dir/placed.def"
