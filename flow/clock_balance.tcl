# Condor-CE clock balance steps
# The register tree is taken as groups of flops: the flops under each clock gate, and each ungated flop on its own,
# since the tree's nets spread those over the core. A group is delayed by a chain of buffers (clkdelay_*) ahead of its
# gate clock pin or ahead of its flop.

# List the clock loads of a net, antenna diodes aside
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend loads $iterm
    }
    return $loads
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_flop_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [$master isSequential] && [$master findMTerm GCLK] eq "NULL" \
        && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc pin_arrival {iterm} {
    return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Walk the register tree from the tap
# Fills ::tree_flops (buffer -> flop clock pins below it), ::group_flops (a gate or an ungated flop -> pins) and
# ::group_anchor (group -> the pins to delay and the instance to place a chain at).
proc walk_register_tree {} {
    global tree_flops group_flops group_anchor buffer_depth
    set tree_flops [dict create]
    set group_flops [dict create]
    set group_anchor [dict create]
    set buffer_depth [dict create]
    walk_net [[ord::get_db_block] findNet core_clk_tap] {} 0
}

proc walk_net {net owners depth} {
    global tree_flops group_flops group_anchor buffer_depth
    set ungated {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[is_flop_clock $iterm]} {
            lappend ungated $iterm
            continue
        }
        if {[is_clock_gate $inst]} {
            set name [$inst getName]
            set pins [gated_flops [[$inst findITerm GCLK] getNet]]
            dict set group_flops gate:$name $pins
            dict set group_anchor gate:$name [list [list $iterm] $inst]
            foreach owner $owners { dict lappend tree_flops $owner {*}$pins }
            continue
        }
        set output [[$inst findITerm X] getNet]
        dict set buffer_depth [$inst getName] $depth
        walk_net $output [concat $owners [list [$inst getName]]] [expr {$depth + 1}]
    }
    foreach iterm $ungated {
        set group flops:[[$iterm getInst] getName]
        dict set group_flops $group [list $iterm]
        dict set group_anchor $group [list [list $iterm] [$iterm getInst]]
        foreach owner $owners { dict lappend tree_flops $owner $iterm }
    }
}

proc load_count_clock {net} {
    return [llength [clock_loads $net]]
}

proc gated_flops {net} {
    set pins {}
    foreach iterm [clock_loads $net] {
        if {[is_flop_clock $iterm]} {
            lappend pins $iterm
        } elseif {[[$iterm getInst] findITerm X] ne "NULL"} {
            lappend pins {*}[gated_flops [[[$iterm getInst] findITerm X] getNet]]
        }
    }
    return $pins
}

proc latest {pins} {
    return [tcl::mathfunc::max {*}[lmap iterm $pins {pin_arrival $iterm}]]
}

proc earliest {pins} {
    return [tcl::mathfunc::min {*}[lmap iterm $pins {pin_arrival $iterm}]]
}

proc print_balance {label} {
    global group_flops
    walk_register_tree
    set all {}
    dict for {group pins} $group_flops { lappend all {*}[lmap iterm $pins {pin_arrival $iterm}] }
    lassign [spread $all] low mean high
    puts [format "Clock balance: %-28s %4d groups, %4d flops, %.3f to %.3f ns, mean %.3f, spread %.3f ns" $label \
        [dict size $group_flops] [llength $all] $low $high $mean [expr {$high - $low}]]
}

# Take a buffer out of the tree, its loads moved to its input net
proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Put a balance buffer ahead of some loads of one net, beside an instance
proc insert_clock_buffer {loads near cell} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst clkdelay_$index] ne "NULL" || [$block findNet clknet_delay_$index] ne "NULL"} { incr index }
    set input [[lindex $loads 0] getNet]
    set output [odb::dbNet_create $block clknet_delay_$index]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdelay_$index]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    global_connect_inst $inst
    return $inst
}

proc global_connect_inst {inst} {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "VDD"} { $iterm connect [[ord::get_db_block] findNet VDD] }
        if {$name eq "VSS"} { $iterm connect [[ord::get_db_block] findNet VSS] }
    }
}

# The driver instance of a pin's net
proc net_driver {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} { return [$candidate getInst] }
    }
    return ""
}

# The cells that the fine trim may swap for a group: its last chain stage and the one buffer that its gate drives
proc trim_cells {group} {
    global group_anchor
    lassign [dict get $group_anchor $group] loads near
    set last [net_driver [lindex $loads 0]]
    if {$last eq "" || ![string match clkdelay_* [$last getName]]} { set last "" }
    set root ""
    if {[is_clock_gate $near]} {
        set below [clock_loads [[$near findITerm GCLK] getNet]]
        if {[llength $below] == 1 && [[[lindex $below 0] getInst] findITerm X] ne "NULL"} {
            set root [[lindex $below 0] getInst]
        }
    }
    return [list $last $root]
}

# Apply a trim option {stage last_cell root_cell} to a group
# Returns the steps that undo it, or "none" if the group lacks a cell that the option swaps. A stage is one more
# chain buffer at the head of the group's chain.
proc apply_trim {group option} {
    global group_anchor chains clock_balance_cell
    lassign $option stage last_cell root_cell
    lassign [trim_cells $group] last root
    if {($root_cell ne "" && $root eq "") || ($last_cell ne "" && !$stage && $last eq "")} { return none }
    set steps {}
    if {$stage} {
        lassign [dict get $group_anchor $group] loads near
        set chain [expr {[dict exists $chains $group] ? [dict get $chains $group] : {}}]
        if {[llength $chain]} { set loads [list [[lindex $chain end] findITerm A]] }
        lappend steps [list stage [insert_clock_buffer $loads $near $clock_balance_cell] {}]
        lassign [trim_cells $group] last root
    }
    foreach inst [list $last $root] cell [list $last_cell $root_cell] {
        if {$cell eq ""} continue
        lappend steps [list swap $inst [[$inst getMaster] getName]]
        $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    return $steps
}

proc undo_trim {steps} {
    foreach step [lreverse $steps] {
        lassign $step kind inst cell
        if {$kind eq "stage"} {
            remove_clock_buffer $inst
        } else {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
    }
}

# The cell area that a trim's steps add, in um2
proc trim_area {steps} {
    set area 0.0
    foreach step $steps {
        lassign $step kind inst cell
        set master [$inst getMaster]
        set added [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {$kind eq "swap"} {
            set old [[ord::get_db] findMaster $cell]
            set added [expr {$added - [$old getWidth] * [$old getHeight] / 1e6}]
        }
        set area [expr {$area + $added}]
    }
    return $area
}

# Read a table of routed clock offsets (scripts/clock_offsets.py): a group and its offset in ns on each line
# A group missing from the table takes the table's mean offset.
proc read_clock_offsets {path} {
    global clock_offset_default
    if {![file readable $path]} { error "Clock balance: cannot read the clock offsets $path" }
    set handle [open $path]
    set offsets [dict create]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            error "Clock balance: unparsed line in $path: $line"
        }
        dict set offsets [lindex $fields 0] [lindex $fields 1]
    }
    close $handle
    if {![dict size $offsets]} { error "Clock balance: no offsets in $path" }
    set clock_offset_default [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
    puts [format "Clock balance: %d routed offsets from %s, mean %.3f ns" [dict size $offsets] $path $clock_offset_default]
    return $offsets
}

proc group_offset {group} {
    global clock_offsets clock_offset_default
    if {[dict exists $clock_offsets $group]} { return [dict get $clock_offsets $group] }
    return $clock_offset_default
}

proc routed_latest {group} {
    global group_flops
    return [expr {[latest [dict get $group_flops $group]] + [group_offset $group]}]
}

proc routed_earliest {group} {
    global group_flops
    return [expr {[earliest [dict get $group_flops $group]] + [group_offset $group]}]
}

proc print_routed_balance {label} {
    global group_flops clock_offsets
    walk_register_tree
    set low {}
    set high {}
    set missing 0
    dict for {group pins} $group_flops {
        lappend low [routed_earliest $group]
        lappend high [routed_latest $group]
        if {![dict exists $clock_offsets $group]} { incr missing }
    }
    set low [tcl::mathfunc::min {*}$low]
    set high [tcl::mathfunc::max {*}$high]
    puts [format "Clock balance: routed estimate %-20s %.3f to %.3f ns, spread %.3f ns, %d groups without an offset" \
        $label $low $high [expr {$high - $low}] $missing]
}
