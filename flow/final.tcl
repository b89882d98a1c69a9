# Condor-CE fill and hand-off files

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
source flow/stream_layout.tcl
set_thread_count $threads

read_db $build_dir/eco.odb

# Fill the empty sites
# Plain fill only, because the kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

check_spares

# Write the database, DEF and netlist
finish_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
puts "Stage final: wrote $build_dir/final.def and $build_dir/final.v"

# Stream the GDS with the kit's layouts
stream_layout $build_dir/final.def $build_dir/final.gds
puts "Stage final: wrote $build_dir/final.gds"

# Draw a small picture of the layout
exec $::env(PYTHON_EXE) flow/layout_picture.py --gds $build_dir/final.gds --layer-properties $stream_layer_colours \
    --width $picture_width --out $build_dir/reports/layout.png >@ stdout 2>@ stderr
