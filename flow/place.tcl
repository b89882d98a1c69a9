# Condor-CE scan stitching and detailed placement

source flow/settings.tcl
source flow/views.tcl
set_thread_count $threads

read_db $build_dir/global_place.odb
read_slow_libraries
read_sdc [dict get $sdc_files func]
set block [ord::get_db_block]

# Stitch the chains by placement
source flow/stitch.tcl

# Split constant drivers so that each tie cell sits by its loads
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new cells
global_connect

finish_stage placed
write_def $build_dir/placed.def
puts "Stage placed: wrote $build_dir/placed.def"
