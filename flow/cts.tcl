# Condor-CE clock tree

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
set_thread_count $threads

read_db $build_dir/placed.odb
read_repair_corners
read_sdc [dict get $sdc_files func]
source $platform_rc
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

# Free the macro clock pins from core_clk
# The port may have an input buffer, so the trunk starts on whichever net the macros share, next to the port.
set core_port [$block findBTerm core_clk]
set macro_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        lappend macro_sinks [$inst findITerm $pin]
    }
}
set core_net [[lindex $macro_sinks 0] getNet]
foreach iterm $macro_sinks {
    if {[$iterm getNet] ne $core_net} {
        error "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$core_net getName]"
    }
}
if {$core_net ne [$core_port getNet]} {
    set buffered 0
    foreach iterm [$core_net getITerms] {
        set input [[$iterm getInst] findITerm A]
        if {[$iterm isOutputSignal] && $input ne "NULL" && [$input getNet] eq [$core_port getNet]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        error "Clock tree: the macros are neither on core_clk nor behind its port buffer"
    }
}
foreach iterm $macro_sinks {
    $iterm disconnect
}
puts "Clock tree: [llength $macro_sinks] macro clock pins taken off [$core_net getName]"

# Lay the trunk stops from the port to the core centre
set core [$block getCoreArea]
set port_box [$core_port getBBox]
set start_x [expr {[microns [$core xMin]] + 10.0}]
set start_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set end_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set end_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set hops [expr {int(ceil($trunk_length / $trunk_max_spacing))}]
set trunk_spacing [expr {$trunk_length / $hops}]
if {$trunk_spacing < $trunk_min_spacing} {
    error "Clock tree: trunk stops would stand [format %.0f $trunk_spacing] um apart"
}
puts [format "Clock tree: trunk of %d stops over %.0f um, %.0f um apart" [expr {$hops + 1}] $trunk_length $trunk_spacing]

# Place one clock buffer centred on a point, on the row and site grid
# The buffer is fixed where it lands, so legalization moves its neighbours instead of the trunk.
proc clock_buffer {name x y input output {cell ""}} {
    global block trunk_cell
    set master [[ord::get_db] findMaster [expr {$cell eq "" ? $trunk_cell : $cell}]]
    set inst [odb::dbInst_create $block $master $name]
    set left [um [expr {$x - [microns [$master getWidth]] / 2}]]
    set bottom [um $y]
    set row_found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$bottom >= [$box yMin] && $bottom < [$box yMax] && $left >= [$box xMin] && $left + [$master getWidth] <= [$box xMax]} {
            set row_found $row
            break
        }
    }
    if {$row_found eq ""} {
        error "Clock tree: no row takes $name at $x $y"
    }
    lassign [$row_found getOrigin] row_x row_y
    set site_width [[$row_found getSite] getWidth]
    $inst setOrient [$row_found getOrient]
    $inst setLocation [expr {$row_x + ($left - $row_x) / $site_width * $site_width}] $row_y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lassign [$inst getLocation] placed_x placed_y
    puts [format "Clock tree: %-18s at %7.1f %7.1f drives %s" $name [microns $placed_x] [microns $placed_y] [$output getName]]
    return $inst
}

# Build the trunk and move the register loads to its tap
set core_loads [$core_net getITerms]
set trunk_nets [list $core_net]
set trunk_buffers {}
for {set stop 0} {$stop <= $hops} {incr stop} {
    set x [expr {$start_x + ($end_x - $start_x) * $stop / $hops}]
    set y [expr {$start_y + ($end_y - $start_y) * $stop / $hops}]
    set output [odb::dbNet_create $block [expr {$stop == $hops ? "core_clk_tap" : "core_clk_trunk_$stop"}]]
    $output setSigType CLOCK
    lappend trunk_buffers [clock_buffer clock_trunk_$stop $x $y [lindex $trunk_nets end] $output]
    lappend trunk_nets $output
}
set tap_net [lindex $trunk_nets end]
foreach iterm $core_loads {
    $iterm disconnect
    $iterm connect $tap_net
}

# Hang the macros on a branch that leaves the trunk early
# The branch root sits at the tap but is fed from an earlier trunk stop, and skips the gate and leaf levels of the register tree.
# The macros then clock about 1 ns ahead of their registers, which port-A hold needs.
set macro_net [odb::dbNet_create $block core_clk_macro]
$macro_net setSigType CLOCK
set macro_input [lindex $trunk_nets end-$macro_tap_offset]
set delay_index 0
foreach cell $macro_root_delay {
    set output [odb::dbNet_create $block core_clk_macro_delay_$delay_index]
    $output setSigType CLOCK
    clock_buffer clock_macro_delay_$delay_index $end_x [expr {$end_y - 20.0 - 10.0 * $delay_index}] $macro_input $output $cell
    set macro_input $output
    incr delay_index
}
clock_buffer clock_macro_root $end_x [expr {$end_y - 10.0}] $macro_input $macro_net $macro_root_cell
foreach iterm $macro_sinks {
    $iterm connect $macro_net
}

# Build the register tree from the tap and the macro tree from their root
# The tree builder starts where a clock is defined, so core_clk is moved to the tap for this step and the trunk is left as placed.
# Gated and free branches are then balanced together, which a list of root nets would not do.
set core_period [get_property [get_clocks core_clk] period]
create_clock -name core_clk -period $core_period [get_pins clock_trunk_$hops/X]
create_clock -name core_clk_macro -period $core_period [get_pins clock_macro_root/X]
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
    -sink_clustering_buffer $clock_leaf_buffer -buf_list $clock_buffers {*}$clock_tree_options \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets
delete_clock [get_clocks core_clk_macro]

# Shrink the leaf buffers
# The tree builder gives every level below a net's root the root cell. A leaf that drives only flops takes the small
# leaf cell, unless its output slew at the slow corner would then exceed the leaf slew limit, so long leaf nets keep it.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne $clock_root_buffer} continue
    set flops_only 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} { set flops_only 0 }
    }
    if {$flops_only} { lappend leaves $inst }
}
set root_master [[ord::get_db] findMaster $clock_root_buffer]
foreach inst $leaves { $inst swapMaster $leaf_master }
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves_resized 0
foreach inst $leaves {
    set slew [get_property [get_pins [$inst getName]/X] slew_max]
    if {$slew > $leaf_slew_limit} {
        $inst swapMaster $root_master
    } else {
        incr leaves_resized
    }
}
puts "Clock tree: $leaves_resized of [llength $leaves] leaf buffers made $clock_leaf_buffer"

# Upsize slow buffers
# The builder's own leaves under the tap drive clusters of gates up to 1,391 um across, and the macro branch's last
# level drives the macro pins, so any tree buffer above the slew limit takes the next larger cell. A buffer that drives
# clock gates has a lower limit: the gates' clock pins are held to 125 ps at the typical corner when routed, and four
# gates behind an sg13g2_buf_4 estimated at 149.9 ps here read 181 ps routed, while three behind one estimated at
# 128.6 ps read under 110 ps (125 MHz grade, cc64719).
set gate_driver_slew_limit 0.14
set next_cell [dict create $clock_leaf_buffer $clock_root_buffer $clock_root_buffer sg13g2_buf_16]
estimate_parasitics -placement
set upsized 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![dict exists $next_cell $cell]} continue
    set limit $leaf_slew_limit
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
            set limit [expr {min($limit, $gate_driver_slew_limit)}]
        }
    }
    if {[get_property [get_pins [$inst getName]/X] slew_max] <= $limit} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $next_cell $cell]]
    incr upsized
}
puts "Clock tree: $upsized buffers above the slew limit upsized"

# Drive the macro clock pins with the largest buffer
# The branch's last level drives the clock pins of two macros over up to 280 um of wire.
set macro_drivers 0
foreach iterm $macro_sinks {
    foreach candidate [[$iterm getNet] getITerms] {
        if {![$candidate isOutputSignal]} continue
        set driver [$candidate getInst]
        if {[string match clkbuf_* [$driver getName]] && [[$driver getMaster] getName] ne $macro_leaf_buffer} {
            $driver swapMaster [[ord::get_db] findMaster $macro_leaf_buffer]
            incr macro_drivers
        }
    }
}
puts "Clock tree: $macro_drivers macro branch leaves made $macro_leaf_buffer"

# Balance the register tree
# The builder balanced the tree with its root cell at every leaf, so resizing the leaves slowed each gate's subtree by
# its own amount, and its delay buffers now hold back subtrees that have become late. Each round below times the flops
# at the slow corner on placement parasitics. Delay buffers with a flop above the ceiling below them are removed from
# the top down and leaves of flops still above it are upsized. Every group of flops whose routed arrival, the estimate
# plus the group's routed offset, starts more than the window under the latest group then gets a chain of small
# buffers ahead of its gate, or ahead of the flop where the register tree clocks it with no gate, and a fine trim.
source flow/clock_balance.tcl

# Time the tree from the port, as the insertion limits are given
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
print_balance "after leaf resizing"

# Remove late delay buffers, the topmost first
set removed 0
for {set round 0} {$round < 10} {incr round} {
    walk_register_tree
    set late {}
    dict for {name pins} $tree_flops {
        if {![string match delaybuf_* $name]} continue
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {[load_count_clock $input] - 1 + [load_count_clock $output] > $cluster_size} continue
        if {[latest $pins] > $clock_balance_ceiling} { lappend late $name }
    }
    set topmost [lsort -integer -index 1 [lmap name $late {list $name [dict get $buffer_depth $name]}]]
    if {![llength $topmost]} break
    set depth [lindex $topmost 0 1]
    foreach entry $topmost {
        lassign $entry name level
        if {$level != $depth} break
        remove_clock_buffer [$block findInst $name]
        incr removed
    }
    estimate_parasitics -placement
}
puts "Clock balance: $removed delay buffers above flops later than $clock_balance_ceiling ns removed"
print_balance "after delay removal"

# Upsize the leaves of flops still above the ceiling
set upsized_leaves 0
walk_register_tree
dict for {group pins} $group_flops {
    foreach iterm $pins {
        if {[pin_arrival $iterm] <= $clock_balance_ceiling} continue
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $clock_leaf_buffer} continue
        $driver swapMaster $root_master
        incr upsized_leaves
    }
}
estimate_parasitics -placement
puts "Clock balance: $upsized_leaves leaves of flops later than $clock_balance_ceiling ns upsized"
print_balance "after leaf upsizing"

# Set the window of routed arrival
# Each group's arrival is read as the routed layout will give it: the placement estimate plus the group's routed offset
# from the grade's table (clock_offsets_file). The latest group, which removal and upsizing could bring no lower,
# sets the top of the window, and the groups whose earliest flop lies under its floor are delayed.
set clock_offsets [read_clock_offsets $clock_offsets_file]
walk_register_tree
set chain_ceiling 0.0
dict for {group pins} $group_flops {
    set chain_ceiling [expr {max($chain_ceiling, [routed_latest $group])}]
}
set chain_floor [expr {$chain_ceiling - $clock_balance_window}]
puts [format "Clock balance: routed window %.3f to %.3f ns" $chain_floor $chain_ceiling]
print_routed_balance "before the chains"

# Delay the early groups
# A chain of small buffers goes ahead of each gate clock pin or ungated flop, beside it. Each round adds one buffer to
# every group whose earliest flop lies under the floor, if a step more leaves its latest flop under the ceiling, and
# takes one out of every group above the ceiling. A group's step is what its last buffer added when timed, and the
# last round only takes buffers out.
set chains [dict create]
set last_step [dict create]
set before_step [dict create]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    walk_register_tree
    set added 0
    set taken 0
    set last_round [expr {$round == $clock_balance_rounds - 1}]
    dict for {group pins} $group_flops {
        set late [routed_latest $group]
        set chain [expr {[dict exists $chains $group] ? [dict get $chains $group] : {}}]
        if {[dict exists $before_step $group]} {
            dict set last_step $group [expr {$late - [dict get $before_step $group]}]
            dict unset before_step $group
        }
        if {$late > $chain_ceiling} {
            if {[llength $chain]} {
                remove_clock_buffer [lindex $chain end]
                dict set chains $group [lrange $chain 0 end-1]
                incr taken
            }
            continue
        }
        if {$last_round || [routed_earliest $group] >= $chain_floor} continue
        set step $clock_balance_step
        lassign [dict get $group_anchor $group] loads near
        if {[llength $chain]} {
            set loads [list [[lindex $chain end] findITerm A]]
        }
        if {[dict exists $last_step $group] && [dict get $last_step $group] > 0.0} {
            set step [dict get $last_step $group]
        }
        if {$late + $step > $chain_ceiling} continue
        dict set before_step $group $late
        dict lappend chains $group [insert_clock_buffer $loads $near $clock_balance_cell]
        incr added
    }
    estimate_parasitics -placement
    puts "Clock balance: round $round, $added chain buffers added, $taken taken out"
    if {!$added && !$taken && !$last_round} { set round [expr {$clock_balance_rounds - 2}] }
}
set chain_cells 0
dict for {group chain} $chains { incr chain_cells [llength $chain] }
puts "Clock balance: $chain_cells buffers in chains ahead of [llength [lsearch -all -not [lmap chain [dict values $chains] {llength $chain}] 0]] groups"
print_routed_balance "after the chains"
print_balance "after delay chains"

# Trim the groups still under the floor in fine steps
# The chain cells are legalized first, since their moves changed the arrivals by up to 0.03 ns. Every option, a
# combination of one more chain stage and the listed cells, is timed on every such group at once, since a group's cells
# load only its own branch. An option counts only if it leaves the group's latest flop within the allowance of the
# ceiling. A group keeps the option that brings its earliest flop over the floor with the least added cell area, which
# stands for the power of its clock pins and cells, or, where none does, the one that raises its earliest flop most,
# the least area again deciding among those within the tolerance.
detailed_placement
estimate_parasitics -placement
walk_register_tree
set trim_limit [expr {$chain_ceiling + $clock_trim_allowance}]
set trim_groups {}
set trim_results [dict create]
dict for {group pins} $group_flops {
    if {[routed_earliest $group] >= $chain_floor} continue
    lappend trim_groups $group
    dict set trim_results $group [list [list {} [routed_earliest $group] 0.0]]
}
set trim_options {}
foreach stage {0 1} {
    foreach last_cell [concat {{}} $clock_trim_last_cells] {
        foreach root_cell [concat {{}} $clock_trim_root_cells] {
            if {$stage || $last_cell ne "" || $root_cell ne ""} {
                lappend trim_options [list $stage $last_cell $root_cell]
            }
        }
    }
}
foreach option $trim_options {
    set undo {}
    set applied {}
    foreach group $trim_groups {
        set steps [apply_trim $group $option]
        if {$steps eq "none"} continue
        lappend applied $group
        lappend undo $steps
    }
    estimate_parasitics -placement
    foreach group $applied steps $undo {
        if {[routed_latest $group] > $trim_limit} continue
        dict lappend trim_results $group [list $option [routed_earliest $group] [trim_area $steps]]
    }
    foreach steps [lreverse $undo] { undo_trim $steps }
    puts [format "Clock balance: trim option %-40s timed on %d groups" [join $option /] [llength $applied]]
}
set trimmed [dict create]
dict for {group results} $trim_results {
    set reaching {}
    foreach result $results {
        if {[lindex $result 1] >= $chain_floor} { lappend reaching $result }
    }
    if {![llength $reaching]} {
        set best [tcl::mathfunc::max {*}[lmap result $results {lindex $result 1}]]
        foreach result $results {
            if {[lindex $result 1] >= $best - $clock_trim_tolerance} { lappend reaching $result }
        }
    }
    set option [lindex [lsort -real -index 2 $reaching] 0 0]
    if {![llength $option]} continue
    foreach step [apply_trim $group $option] {
        lassign $step kind inst cell
        if {$kind eq "stage"} {
            dict lappend chains $group $inst
            dict incr trimmed stage
        } else {
            dict incr trimmed [[$inst getMaster] getName]
        }
    }
}
estimate_parasitics -placement
puts [format "Clock balance: fine trim of %d groups under %.3f ns; %s" [llength $trim_groups] $chain_floor \
    [expr {[dict size $trimmed] ? $trimmed : "nothing changed"}]]
print_routed_balance "after the trim"
print_balance "after fine trim"

# Legalize the trunk and the tree
global_connect
detailed_placement
check_placement -verbose

# Measure the tree with core_clk back at its port
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach name [concat [lmap inst $trunk_buffers {$inst getName}] clock_macro_root] {
    puts [format "Clock tree: %-18s output at %.3f ns" $name [get_property [get_pins $name/X] arrival_max_rise]]
}
print_insertion "Clock tree" [measure_insertion]

# Read the constraints again so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
estimate_parasitics -placement
print_corner_timing "Clock tree before repair"

# Free scan_en while repairing
# Case analysis holds it in every mode, so repair would neither buffer its net nor fix hold on the chains.
unset_case_analysis [get_ports scan_en]

# Repair slew, capacitance and fanout, then setup, then hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree under the mode's own constraints
estimate_parasitics -placement
read_sdc [dict get $sdc_files func]
print_corner_timing "Clock tree after repair"
set report $build_dir/reports/cts.rpt
utl::teeFileBegin $report
puts "Clock tree, both corners, placement parasitics, propagated clocks"
print_insertion "Clock tree" [measure_insertion]
report_clock_skew
foreach scene $repair_corners {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area
utl::teeFileEnd
puts "Clock tree: wrote $report"

check_spares
finish_stage cts
