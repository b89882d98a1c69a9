# Condor-CE synthesis

source flow/settings.tcl
set slow_lib [dict get $cell_libs slow]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read kit cells and macros as black boxes
yosys read_liberty -lib $slow_lib
foreach lib [dict get $macro_libs slow] {
    yosys read_liberty -lib $lib
}

# Read the RTL
yosys read_slang -D SYNTHESIS --top $design {*}$::env(RTL_FILES)
yosys setattr -unset init
yosys hierarchy -check -top $design

# Elaborate and flatten
yosys synth -top $design -flatten -run :fine
yosys synth -top $design -run fine:check
yosys chformal -remove
yosys delete t:\$print

# Name flops after their registers
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt -purge

# Map flops and logic
set dont_use {}
foreach cell $synth_dont_use {
    lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty $slow_lib {*}$dont_use
yosys opt

set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver_cell"
puts $file "set_load $synth_load_ff"
close $file
set file [open flow/abc.script r]
set script [string map [list {{D}} $synth_period_ps] [read $file]]
close $file
set file [open $build_dir/abc.script w]
puts -nonewline $file $script
close $file

yosys setundef -zero
yosys abc -script $build_dir/abc.script -liberty $slow_lib {*}$dont_use -constr $constraints

# Clean up the netlist
# Drop keep from wires once mapping has honoured it, so that aliased names merge instead of each becoming a buffer.
yosys splitnets
yosys setattr -unset keep w:*
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf sg13g2_buf_1 A X
yosys check -assert -mapped

# Report cells
set liberty_args [list -liberty $slow_lib]
foreach lib [dict get $macro_libs slow] {
    lappend liberty_args -liberty $lib
}
yosys tee -o $report_dir/synth_stat.rpt stat {*}$liberty_args

set total 0
set buffers 0
set flops 0
set by_type [dict create]
set file [open $report_dir/synth_stat.rpt r]
set stat [read $file]
close $file
foreach line [split $stat \n] {
    if {[regexp {^\s+(\d+)\s+[\d.E+-]*\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s*$} $line -> count cell]} {
        dict set by_type $cell $count
    }
}
dict for {cell count} $by_type {
    incr total $count
    if {[string match sg13g2_buf_* $cell]} { incr buffers $count }
    if {[string match sg13g2_df* $cell] || [string match sg13g2_sdf* $cell]} { incr flops $count }
}
set file [open $report_dir/synth_cells.rpt w]
puts $file "cells                [format %7d $total]"
puts $file "cells_without_buffers [format %6d [expr {$total - $buffers}]]"
puts $file "buffers              [format %7d $buffers]"
puts $file "flops                [format %7d $flops]"
close $file
puts "Synthesis: $total cells, [expr {$total - $buffers}] without buffers, $flops flops"

# Write the netlist
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
