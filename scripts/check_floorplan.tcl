# Condor-CE floorplan and scan target check

# The spare-cell prefix, to keep the spares out of the design's counts
source flow/settings.tcl
source flow/layout_settings.tcl
source scripts/used_spares.tcl
source $::env(SETTINGS)
if {[catch {read_used_spares} used_spares]} {
    puts "Floorplan check: FAIL $used_spares"
    exit 1
}
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/placed.odb"}]
puts "Floorplan check: $database against $::env(SETTINGS)"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures 0
proc verdict {item problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        foreach problem [lrange $problems 0 9] {
            puts "Floorplan check: FAIL $item: $problem"
        }
        if {[llength $problems] > 10} { puts "Floorplan check: FAIL $item: [expr {[llength $problems] - 10}] more" }
    } else {
        puts "Floorplan check: PASS $item"
    }
}
proc um {value} { return [expr {$value / double($::dbu)}] }

# Targets of the block, independent of the flow's settings
set target_utilization 46
set utilization_window {-8 4}
set target_top_signal_layer Metal5
set target_supply_pin_layer TopMetal1
set target_pin_sides {
    west {core_clk core_rst_n in_*}
    east {out_*}
    north {cfg_clk cfg_rst_n reg_*}
    south {test_mode scan_en scan_in* scan_out*}
}
set target_chains {core_clk 7 cfg_clk 1}
set target_rows {north 3 south 3 east 1}

# Utilization near the stated start
set problems {}
if {$start_utilization != $target_utilization} {
    lappend problems "settings start at $start_utilization%, the plan at $target_utilization%"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Floorplan check: core %.0f x %.0f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [um [$core dx]] [um [$core dy]] $cell_area $macro_area $utilization]
lassign $utilization_window below above
if {$utilization < $target_utilization + $below || $utilization > $target_utilization + $above} {
    lappend problems [format "utilization %.1f%% lies outside %d%% to %d%%" $utilization \
        [expr {$target_utilization + $below}] [expr {$target_utilization + $above}]]
}
if {abs([um [$core dx]] - $core_width) > 1.0 || abs([um [$core dy]] - $core_height) > 4.0} {
    lappend problems [format "core is %.2f x %.2f um, settings say %s x %s" [um [$core dx]] [um [$core dy]] $core_width $core_height]
}
verdict utilization $problems

# Find each macro's pin edge in the layout
proc facing {inst} {
    set box [$inst getBBox]
    set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x1 [expr {min($x1, [$pin xMin])}]; set y1 [expr {min($y1, [$pin yMin])}]
        set x2 [expr {max($x2, [$pin xMax])}]; set y2 [expr {max($y2, [$pin yMax])}]
    }
    if {$y1 == [$box yMin] && $y2 - $y1 < [$box getDY] / 10} { return south }
    if {$y2 == [$box yMax] && $y2 - $y1 < [$box getDY] / 10} { return north }
    if {$x1 == [$box xMin] && $x2 - $x1 < [$box getDX] / 10} { return west }
    if {$x2 == [$box xMax] && $x2 - $x1 < [$box getDX] / 10} { return east }
    return mixed
}

# Macro positions and orientations
set problems {}
set placed [dict create]
set macros {}
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set side [facing $inst]
    set wide [expr {[$box getDX] > [$box getDY]}]
    if {$master eq $coefficient_macro && $wide && [$box yMin] > $core_mid_y} {
        set position north; set wanted south
    } elseif {$master eq $coefficient_macro && $wide} {
        set position south; set wanted north
    } elseif {$master eq $coefficient_macro && [$box xMin] > $core_mid_x} {
        set position east; set wanted west
    } elseif {$master eq $decision_macro && !$wide && [$box xMax] < $core_mid_x && [$box yMax] <= $core_mid_y} {
        set position west; set wanted east
    } else {
        lappend problems "[$inst getName] ([$inst getOrient]) sits where the plan has no $master"
        continue
    }
    dict lappend placed $position $inst
    if {$side ne $wanted} {
        lappend problems "[$inst getName] in the $position position has its pins facing $side, not $wanted"
    }
    if {$position in {north south east} && [regexp $bank_pattern [$inst getName] -> bank]} {
        set listed [set ${position}_banks]
        if {$bank ni $listed} {
            lappend problems "bank $bank is in the $position position, settings put it elsewhere"
        }
    }
}
dict for {position count} $target_rows {
    set found [expr {[dict exists $placed $position] ? [llength [dict get $placed $position]] : 0}]
    if {$found != $count} {
        lappend problems "$found coefficient macros in the $position position, the plan has $count"
    }
}
if {![dict exists $placed west] || [llength [dict get $placed west]] != 1} {
    lappend problems "the decision macro is not in the lower half of the west column"
}
verdict macros $problems

# Halos and channel-mouth blockages
set problems {}
if {$macro_halo <= 0 || $mouth_depth <= 0} {
    lappend problems "settings give a halo of $macro_halo um and a mouth depth of $mouth_depth um"
}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo} {
        lappend problems "[$inst getName] has no halo of $macro_halo um"
    }
    set box [$inst getBBox]
    set reach [expr {round($macro_halo * $dbu) - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach &&
            [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
            lappend problems "row [$row getName] reaches into the halo of [$inst getName]"
            break
        }
    }
}
foreach position {north south} {
    if {![dict exists $placed $position]} continue
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $placed $position]]
    for {set index 1} {$index < [llength $row]} {incr index} {
        set left [[lindex $row [expr {$index - 1}]] getBBox]
        set right [[lindex $row $index] getBBox]
        set mouth_x [expr {([$left xMax] + [$right xMin]) / 2}]
        set mouth_y [expr {$position eq "north" ? [$left yMin] - 1 : [$left yMax] + 1}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage isSoft] && [$area xMin] <= $mouth_x && [$area xMax] >= $mouth_x &&
                [$area yMin] <= $mouth_y && [$area yMax] >= $mouth_y} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend problems [format "no soft blockage at the %s channel mouth x %.1f um" $position [um $mouth_x]]
        }
    }
}
verdict keepouts $problems

# Pin sides by interface
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set problems {}
dict for {side patterns} $target_pin_sides {
    if {![dict exists $pin_sides $side] || [lsort [dict get $pin_sides $side]] ne [lsort $patterns]} {
        lappend problems "settings put [expr {[dict exists $pin_sides $side] ? [dict get $pin_sides $side] : "nothing"}] on the $side edge, the plan $patterns"
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {side patterns} $target_pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
        }
    }
    set side [side_of $bterm]
    if {$wanted eq ""} {
        lappend problems "port $name belongs to no interface"
    } elseif {$side ne $wanted} {
        lappend problems "port $name is on the $side edge, not $wanted"
    }
}
set corners [dict create]
foreach position {north south} {
    if {[dict exists $placed $position]} {
        set row_start Inf
        foreach inst [dict get $placed $position] { set row_start [expr {min($row_start, [[$inst getBBox] xMin])}] }
        dict set corners $position $row_start
    }
}
foreach bterm [$block getBTerms] {
    set side [side_of $bterm]
    if {$side in {north south} && [dict exists $corners $side] && [[$bterm getBBox] xMax] > [dict get $corners $side]} {
        lappend problems "port [$bterm getName] is not in the corner left of the $side row"
    }
}
verdict pin_sides $problems

# Routing and supply layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_top_signal_layer] getRoutingLevel]
set problems {}
lassign $signal_layers bottom top
foreach layer [list $bottom $top $pin_layer_horizontal $pin_layer_vertical] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] < 1 || [$found getRoutingLevel] > $top_level} {
        lappend problems "settings use $layer for signals, above $target_top_signal_layer"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $target_supply_pin_layer} {
                    lappend problems "supply pin [$bterm getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend problems "signal pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {(!$supply && $level > $top_level) || [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend problems "net [$net getName] has a wire on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
verdict routing_layers $problems

# Trace the scan chains
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
# Follow a net through buffers to the pins and ports that it reaches
proc sinks {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend found {*}[sinks [[$inst findITerm X] getNet]]
        } else {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

# Synchronizer first stages, by the name that the synchronizer wrapper gives them
proc is_first_stage {inst} {
    global synchronizer_first_stage
    return [regexp $synchronizer_first_stage [$inst getName]]
}

set problems {}
set total_chains 0
dict for {clock count} $scan_chains { incr total_chains $count }
if {$scan_chains ne $target_chains} {
    lappend problems "settings ask for chains $scan_chains, the plan for $target_chains"
}
set problems [concat $problems [check_used_spares $block $used_spares]]
set scan_flops 0
set spare_flops 0
set used_flops 0
set first_stages 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    # A used spare flop keeps its scan pins tied low and is on no chain
    if {[dict exists $used_spares [$inst getName]]} {
        incr used_flops
        foreach pin [untied_scan_pins $inst] {
            lappend problems "used spare flop [$inst getName] has $pin, not a tie low"
        }
        continue
    }
    # Spare flip-flops are on no chain and are counted on their own.
    if {[string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr scan_flops
    if {[is_first_stage $inst]} {
        incr first_stages
        set data_loads 0
        foreach sink [sinks [[$inst findITerm Q] getNet]] {
            lassign $sink kind object
            if {$kind eq "port" || [[$object getMTerm] getName] eq "D"} { incr data_loads }
        }
        if {$data_loads != 1} {
            lappend problems "synchronizer stage [$inst getName] feeds $data_loads data pins, not one second stage"
        }
    }
}
if {$first_stages == 0} {
    lappend problems "no flop matches the synchronizer pattern $synchronizer_first_stage"
}
puts "Floorplan check: $first_stages synchronizer first stages"
set stitched 0
set lengths [dict create]
set chain 0
dict for {clock count} $target_chains {
    for {set index 0} {$index < $count} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
        set length 0
        set last ""
        set clocks {}
        while {$net ne "NULL"} {
            set next ""
            set ports {}
            foreach sink [sinks $net] {
                lassign $sink kind object
                if {$kind eq "port"} { lappend ports [$object getName] }
                if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} { set next [$object getInst] }
            }
            if {$next eq ""} break
            if {$last ne "" && [is_first_stage $last]} {
                set follows 0
                foreach sink [sinks [[$last findITerm Q] getNet]] {
                    lassign $sink kind object
                    if {$kind eq "pin" && [$object getInst] eq $next && [[$object getMTerm] getName] eq "D"} { set follows 1 }
                }
                if {!$follows} {
                    lappend problems "chain $chain: synchronizer stage [$last getName] is not followed by its second stage"
                }
            }
            incr length
            set last $next
            dict set clocks [clock_source [$next findITerm CLK]] 1
            set net [[$next findITerm Q] getNet]
            if {$length > $scan_flops} break
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$length == 0 || "scan_out\[$chain\]" ni $ports} {
            lappend problems "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        } else {
            if {[dict keys $clocks] ne [list $clock]} {
                lappend problems "chain $chain runs on [dict keys $clocks], not $clock alone"
            }
            if {[is_first_stage $last]} {
                lappend problems "chain $chain ends on synchronizer stage [$last getName]"
            }
            puts [format "Floorplan check: chain %d on %s, %d flops" $chain $clock $length]
        }
        dict lappend lengths $clock $length
        incr stitched $length
        incr chain
    }
}
if {$stitched != $scan_flops} {
    lappend problems "$stitched of $scan_flops scan flops are on a chain"
}
foreach {clock values} $lengths {
    set sorted [lsort -integer $values]
    if {[lindex $sorted end] - [lindex $sorted 0] > 2} {
        lappend problems "$clock chains are unbalanced ($values)"
    }
}
puts "Floorplan check: $scan_flops scan flops of the design, $spare_flops spare flip-flops on no chain"
if {[dict size $used_spares]} {
    puts "Floorplan check: $used_flops used spare flip-flops on no chain, from $::env(USED_SPARES)"
}
verdict scan_chains $problems

if {$failures} {
    puts "Floorplan check: FAIL ($failures items)"
    exit 1
}
puts "Floorplan check: PASS"
