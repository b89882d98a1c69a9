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

# Read the RTL with the grade's defines
set defines [list -D SYNTHESIS]
foreach name [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    lappend defines -D $name
}
yosys read_slang {*}$defines --top $design {*}$::env(RTL_FILES)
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

# Count cells by kind from the statistics
set file [open $report_dir/synth_stat.rpt r]
set stat [read $file]
close $file
set counts [dict create cells 0 buffers 0 flops 0 clock_gates 0 macros 0]
foreach line [split $stat \n] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$} $line -> count cell]} continue
    dict incr counts cells $count
    switch -glob $cell {
        sg13g2_buf_* { dict incr counts buffers $count }
        sg13g2_*df* { dict incr counts flops $count }
        sg13g2_slgcp_* { dict incr counts clock_gates $count }
        RM_IHPSG13_* { dict incr counts macros $count }
    }
}
dict set counts cells_without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers]}]
set file [open $report_dir/synth_cells.rpt w]
foreach key {cells cells_without_buffers buffers flops clock_gates macros} {
    puts $file [format "%-22s %7d" $key [dict get $counts $key]]
}
close $file
puts "Synthesis: [dict get $counts cells] cells, [dict get $counts cells_without_buffers] without buffers, [dict get $counts flops] flops"

# Write the netlist
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
