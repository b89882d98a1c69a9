# Condor-CE metal-only ECO stage
#
# Applies a patch of edits by name to a grade's final database with the spare cells that its base layers already
# hold, and routes the changed nets alone. No cell is added, removed, moved or resized. Three sessions, chosen by
# ECO_STEP:
#   edit   reads the base database (BUILD) and sign-off's parasitics (SIGNOFF_PARASITICS), applies the patch (PATCH),
#          and removes the wiring of every net whose pins changed
#   route  reads what edit wrote, holds every other net as special wiring, routes the changed nets, repairs
#          antennas by moving segments to a higher layer, and puts the held wiring back
#   final  writes the ECO database, DEF, netlist and GDS to ECO_DIR and times them on the flow's own extraction
#
# Patch syntax, one edit a line, '#' starts a comment:
#   take ALIAS MASTER near INSTANCE     the free spare of MASTER nearest to INSTANCE's centre, called ALIAS below
#   take ALIAS MASTER near X Y          the same, nearest to a point in um
#   net NAME                            a new net
#   connect PIN NET                     PIN (ALIAS/PIN, INSTANCE/PIN or a port) leaves its net, a spare's tie
#                                       included, and joins NET; a clock net takes only a taken spare
#                                       flip-flop's clock pin
#   reroute NET                         NET keeps its pins, but its wiring is removed and routed again with the
#                                       changed nets, to free a pin that its held wiring leaves no access to
# A spare is free when each input is on a tie net and its outputs are open. The names are those of the database.

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
source flow/stream_layout.tcl
set_thread_count $threads

foreach variable {ECO_DIR ECO_STEP} {
    if {![info exists ::env($variable)]} {
        error "ECO metal: $variable is not set"
    }
}
set base_dir $build_dir
set eco_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)
set build_dir $eco_dir
file mkdir $eco_dir $eco_dir/reports

# Layers that the patch routes on
# Cell pins are on Metal1; wires go on Metal2 to Metal4, so Metal5, Via4 and the grid above stay as in the base.
set eco_route_layers {Metal2 Metal4}
set eco_allowed_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}

# Clock insertion that a spare flip-flop's leaf may reach before routing, the specification's cap at the slow corner
set eco_insertion_limit 2.60

# Sign-off's parasitics of the base, by flow corner
set signoff_spef_names [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]

# Self-test edits: "no_room" takes spares without the room check at their pins, "held" changes one held net's
# wiring before the check that the held wiring came back unchanged
set eco_test [expr {[info exists ::env(ECO_TEST)] ? $::env(ECO_TEST) : ""}]
if {$eco_test ni {"" no_room held}} {
    error "ECO metal: ECO_TEST must be no_room or held, not $eco_test"
}

proc eco_fail {message} {
    error "ECO metal: FAIL $message"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Every wire shape of a net: {layer x0 y0 x1 y1} for a segment, {via NAME x y} for a via
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set kind tech
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                    set kind block
                }
                lappend shapes [list via $kind $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}

# Layers that a net's wiring uses, cut layers included
proc wire_layers {net} {
    set layers [dict create]
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - kind via
            if {$kind eq "tech"} {
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    dict set layers [$layer getName] 1
                }
                foreach box [$via getBoxes] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            } else {
                foreach box [$via getBoxes] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        } else {
            dict set layers [[lindex $shape 0] getName] 1
        }
    }
    return [dict keys $layers]
}

# Connections of a net: its instance pins and ports
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc tie_net {net} {
    global tie_low tie_high
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
            return 1
        }
    }
    return 0
}

# A spare is free when every input is on a tie net and no output drives a load
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            if {![tie_net $net]} { return 0 }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Worst setup and hold slack of the paths through a net, at each corner
proc net_slacks {name} {
    set figures {}
    foreach corner $::repair_corners {
        foreach side {max min} {
            set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $side -scenes $corner] 0]
            lappend figures [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        }
    }
    return $figures
}

# Extra spacing of a net's non-default rule over the layer's own, by routing layer, in database units
proc rule_extras {net} {
    set extras [dict create]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return $extras
    }
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        dict set extras [$layer getName] [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    return $extras
}

# Metal1 and Metal2 wiring of every net but the tie nets, in 20 um bins
# A net with a non-default rule counts with its shapes widened by the rule's extra spacing.
# A spare pin that another net's wiring passes over or beside has no room for a via, and only moving that wiring
# would free it, so such a spare is passed over. The tie nets are rerouted with the spares' inputs, so they do not
# count.
proc pin_layer_bins {block patches} {
    set bins [dict create]
    set pin_layers {Metal1 Metal2}
    set tech [[ord::get_db] getTech]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [tie_net $net]} continue
        set extras [rule_extras $net]
        set shapes [wire_shapes $net]
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x0 y0 x1 y1
                lappend shapes [list [$tech findLayer $layer] $x0 $y0 $x1 $y1]
            }
        }
        foreach shape $shapes {
            set boxes {}
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - kind via x y
                if {$kind ne "tech"} continue
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ni $pin_layers} continue
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {[[lindex $shape 0] getName] in $pin_layers} {
                lappend boxes [lrange $shape 1 4]
            }
            set layer [expr {[lindex $shape 0] eq "via" ? "Metal2" : [[lindex $shape 0] getName]}]
            set extra [expr {[dict exists $extras $layer] ? [dict get $extras $layer] : 0}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set x0 [expr {$x0 - $extra}]
                set y0 [expr {$y0 - $extra}]
                set x1 [expr {$x1 + $extra}]
                set y1 [expr {$y1 + $extra}]
                for {set i [expr {$x0 / 20000}]} {$i <= $x1 / 20000} {incr i} {
                    for {set j [expr {$y0 / 20000}]} {$j <= $y1 / 20000} {incr j} {
                        dict lappend bins "$i $j" [list $x0 $y0 $x1 $y1 [$net getName]]
                    }
                }
            }
        }
    }
    return $bins
}

# Nets whose Metal1 or Metal2 wiring lies within 0.2 um of a signal pin of the cell
proc pins_blocked_by {inst bins} {
    set blockers {}
    set margin [expr {round(0.2 * $::dbu)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set x0 [expr {[$pin xMin] - $margin}]
        set y0 [expr {[$pin yMin] - $margin}]
        set x1 [expr {[$pin xMax] + $margin}]
        set y1 [expr {[$pin yMax] + $margin}]
        for {set i [expr {$x0 / 20000}]} {$i <= $x1 / 20000} {incr i} {
            for {set j [expr {$y0 / 20000}]} {$j <= $y1 / 20000} {incr j} {
                if {![dict exists $bins "$i $j"]} continue
                foreach box [dict get $bins "$i $j"] {
                    lassign $box a b c d name
                    if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
                        lappend blockers "[[$iterm getMTerm] getName] under $name"
                    }
                }
            }
        }
    }
    return [lsort -unique $blockers]
}

# Late slew at a timer pin, worse of rise and fall, at the slow corner, in ns
proc slow_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [list [sta::find_scene slow]] max 0 6]
        if {![string is double -strict $value]} {
            eco_fail "unparsed slew '$value' at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Patch rectangles of the base's regular wiring, by net: {layer x0 y0 x1 y1} in database units
# The wire path iterator leaves out the router's patches (RECT in the DEF), so they are read from the base's DEF.
proc base_patches {} {
    set patch_file $::eco_dir/base_patches.txt
    if {[catch {exec python3 flow/def_patches.py $::base_dir/final.def $patch_file} message]} {
        eco_fail "cannot read the patches of $::base_dir/final.def: $message"
    }
    puts "ECO metal: $message"
    set patches [dict create]
    foreach line [read_list $patch_file] {
        # Split on blanks, not as a Tcl list, which would drop the backslashes of escaped names
        lassign [regexp -all -inline {\S+} $line] name layer x0 y0 x1 y1
        dict lappend patches $name [list $layer $x0 $y0 $x1 $y1]
    }
    return $patches
}

proc read_func_timing {} {
    read_repair_corners
    set ::clock_tree_built 1
    read_sdc [dict get $::sdc_files func]
    set_propagated_clock [all_clocks]
}

proc read_list {file} {
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

set start [clock seconds]
switch -- $step {
    edit {
        foreach variable {PATCH SIGNOFF_PARASITICS} {
            if {![info exists ::env($variable)]} {
                eco_fail "$variable is not set"
            }
        }
        set patch $::env(PATCH)
        read_db $base_dir/final.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        read_func_timing
        foreach corner $repair_corners {
            set spef $::env(SIGNOFF_PARASITICS)/[dict get $signoff_spef_names $corner]
            if {![file exists $spef]} {
                eco_fail "sign-off's parasitics $spef are missing"
            }
            read_spef -corner $corner $spef
        }
        print_corner_timing "ECO metal, base on sign-off's parasitics"

        # Record every net's pins and every cell's place and master
        set pins_before [dict create]
        foreach net [$block getNets] {
            dict set pins_before [$net getName] [net_pins $net]
        }
        set places [dict create]
        foreach inst [$block getInsts] {
            dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }

        # Read the patch
        if {![file exists $patch]} {
            eco_fail "patch $patch is missing"
        }
        set edits {}
        set line_number 0
        foreach line [read_list $patch] {
            incr line_number
            set line [string trim [regsub {#.*$} $line ""]]
            if {$line eq ""} continue
            set words [regexp -all -inline {\S+} $line]
            set where "$patch:$line_number"
            switch -- [lindex $words 0] {
                take {
                    if {[llength $words] ni {5 6} || [lindex $words 3] ne "near"} {
                        eco_fail "$where: take ALIAS MASTER near INSTANCE|X Y, not '$line'"
                    }
                }
                net {
                    if {[llength $words] != 2} { eco_fail "$where: net NAME, not '$line'" }
                }
                reroute {
                    if {[llength $words] != 2} { eco_fail "$where: reroute NET, not '$line'" }
                }
                connect {
                    if {[llength $words] != 3} { eco_fail "$where: connect PIN NET, not '$line'" }
                }
                default {
                    eco_fail "$where: unknown edit '[lindex $words 0]'"
                }
            }
            lappend edits $where $words
        }
        if {![llength $edits]} {
            eco_fail "patch $patch holds no edit"
        }

        # Slack through the patch's existing nets before any edit
        set patch_nets {}
        foreach {where words} $edits {
            if {[lindex $words 0] eq "connect" && [$block findNet [lindex $words 2]] ne "NULL"} {
                lappend patch_nets [lindex $words 2]
            }
        }
        set patch_nets [lsort -unique $patch_nets]
        foreach name $patch_nets {
            puts [format "ECO metal: base net %s setup/hold slow %s %s, fast %s %s ns" $name {*}[net_slacks $name]]
        }

        # Latest insertion and slew of the sinks of each clock leaf that the patch names, before any edit
        set leaf_before [dict create]
        set sink_pins [lindex [clock_sinks] 0]
        foreach name $patch_nets {
            set net [$block findNet $name]
            if {[$net getSigType] ne "CLOCK"} continue
            set arrivals {}
            set slews {}
            foreach iterm [$net getITerms] {
                set sink_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[$iterm isOutputSignal] || ![dict exists $sink_pins $sink_name]} continue
                set sink [dict get $sink_pins $sink_name]
                lappend arrivals [get_property $sink arrival_max_rise]
                lappend slews [slow_slew $sink]
            }
            dict set leaf_before $name [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
            lassign [dict get $leaf_before $name] before_arrival before_slew
            puts [format "ECO metal: clock leaf %s before the edit, %d sinks, insertion up to %.3f ns, slew up to %.1f ps (slow corner)" \
                $name [llength $arrivals] $before_arrival [expr {$before_slew * 1000.0}]]
        }

        # Apply the edits in order
        set bins [pin_layer_bins $block [base_patches]]
        set aliases [dict create]
        set clocked_spares [dict create]
        set reroutes [dict create]
        set taken {}
        set edit_report {}
        foreach {where words} $edits {
            switch -- [lindex $words 0] {
                take {
                    lassign $words - alias master_name - reference y_reference
                    if {[dict exists $aliases $alias]} {
                        eco_fail "$where: alias $alias is taken twice"
                    }
                    if {[llength $words] == 6} {
                        if {![string is double -strict $reference] || ![string is double -strict $y_reference]} {
                            eco_fail "$where: '$reference $y_reference' is not a point in um"
                        }
                        set x [expr {$reference * $dbu}]
                        set y [expr {$y_reference * $dbu}]
                    } else {
                        set near [$block findInst $reference]
                        if {$near eq "NULL"} {
                            eco_fail "$where: no instance $reference"
                        }
                        set box [$near getBBox]
                        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    }
                    set candidates {}
                    foreach inst [$block getInsts] {
                        if {![string match ${spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} continue
                        if {$inst in $taken || ![spare_is_free $inst]} continue
                        set box [$inst getBBox]
                        lappend candidates [list $inst [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + \
                            abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]]
                    }
                    set best ""
                    foreach candidate [lsort -real -index 1 $candidates] {
                        lassign $candidate inst distance
                        set blockers [expr {$eco_test eq "no_room" ? {} : [pins_blocked_by $inst $bins]}]
                        if {![llength $blockers]} {
                            set best $inst
                            set best_distance $distance
                            break
                        }
                        set line [format "take %s: passed over %s, %.1f um away: %s" $alias [$inst getName] \
                            [um $distance] [join $blockers {, }]]
                        puts "ECO metal: $line"
                        lappend edit_report $line
                    }
                    if {$best eq ""} {
                        eco_fail "$where: no free spare $master_name with room at its pins"
                    }
                    $best setDoNotTouch 0
                    dict set aliases $alias $best
                    lappend taken $best
                    set line [format "take %s: %s (%s) at %.2f %.2f um, %.1f um from the reference (Manhattan)" $alias \
                        [$best getName] $master_name {*}[lmap value [$best getLocation] {um $value}] [um $best_distance]]
                    puts "ECO metal: $line"
                    lappend edit_report $line
                }
                reroute {
                    set name [lindex $words 1]
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        eco_fail "$where: no net $name"
                    }
                    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                        eco_fail "$where: $name is not a signal net"
                    }
                    dict set reroutes $name 1
                    lappend edit_report "reroute $name: its wiring is routed again"
                }
                net {
                    set name [lindex $words 1]
                    if {[$block findNet $name] ne "NULL"} {
                        eco_fail "$where: net $name exists already"
                    }
                    odb::dbNet_create $block $name
                    lappend edit_report "net $name: created"
                }
                connect {
                    lassign $words - pin net_name
                    set net [$block findNet $net_name]
                    if {$net eq "NULL"} {
                        eco_fail "$where: no net $net_name"
                    }
                    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
                        eco_fail "$where: $net_name is a supply or special net"
                    }
                    if {[$net isDoNotTouch]} {
                        eco_fail "$where: $net_name is dont_touch"
                    }
                    set slash [string last / $pin]
                    if {$slash < 0} {
                        set term [$block findBTerm $pin]
                        if {$term eq "NULL"} {
                            eco_fail "$where: no port $pin"
                        }
                    } else {
                        set inst_name [string range $pin 0 [expr {$slash - 1}]]
                        set term_name [string range $pin [expr {$slash + 1}] end]
                        if {[dict exists $aliases $inst_name]} {
                            set inst [dict get $aliases $inst_name]
                        } else {
                            set inst [$block findInst $inst_name]
                            if {$inst eq "NULL"} {
                                eco_fail "$where: no instance $inst_name"
                            }
                            if {[string match ${spare_prefix}* $inst_name] && $inst ni $taken} {
                                eco_fail "$where: spare $inst_name was not taken by this patch"
                            }
                            if {[$inst isDoNotTouch]} {
                                eco_fail "$where: $inst_name is dont_touch"
                            }
                        }
                        set term [$inst findITerm $term_name]
                        if {$term eq "NULL"} {
                            eco_fail "$where: [$inst getName] has no pin $term_name"
                        }
                        if {[$term getSigType] ni {SIGNAL CLOCK}} {
                            eco_fail "$where: [$inst getName]/$term_name is a supply pin"
                        }
                    }

                    # A clock net takes a taken spare flip-flop's clock pin and nothing else
                    set clock_pin [expr {$slash >= 0 && $inst in $taken && [[$inst getMaster] isSequential] && \
                        [$term isClocked]}]
                    if {[$net getSigType] eq "CLOCK" && !$clock_pin} {
                        eco_fail "$where: $net_name is a clock net, which takes only a taken spare flip-flop's clock pin"
                    }
                    if {$clock_pin && [$net getSigType] ne "CLOCK"} {
                        eco_fail "$where: the clock pin $pin must join a clock net, not $net_name"
                    }
                    if {$clock_pin} {
                        dict set clocked_spares [$inst getName] [list $net_name $term_name]
                    }
                    set old [$term getNet]
                    set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
                    if {$old ne "NULL"} {
                        $term disconnect
                    }
                    $term connect $net
                    set line "connect $pin: from $old_name to $net_name"
                    puts "ECO metal: $line"
                    lappend edit_report $line
                }
            }
        }

        # Check the edited netlist
        # Each taken spare drives a load and takes a signal; each changed net has one driver and a load; no cell moved.
        foreach inst $taken {
            set drives 0
            set signal_inputs 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr drives }
                } elseif {![tie_net $net]} {
                    incr signal_inputs
                }
            }
            if {!$drives || !$signal_inputs} {
                eco_fail "taken spare [$inst getName] drives $drives nets from $signal_inputs signal inputs"
            }
        }
        # Tie nets of every cluster that lost a spare are rerouted with the changed nets
        # A tie net that loses a pin is rerouted, and alone it cannot reach its remaining pins in the crowded cluster
        # past its neighbours' held tie wiring, so every tie net of such a cluster moves with it.
        set clusters [dict create]
        foreach inst $taken {
            if {[regexp "^(${spare_prefix}c\\d+)_" [$inst getName] - cluster]} {
                dict set clusters $cluster 1
            }
        }
        set cluster_ties [dict create]
        foreach inst [$block getInsts] {
            if {![regexp "^(${spare_prefix}c\\d+)_" [$inst getName] - cluster] || ![dict exists $clusters $cluster]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [tie_net $net]} {
                    dict set cluster_ties [$net getName] 1
                }
            }
        }
        set changed {}
        foreach net [$block getNets] {
            set name [$net getName]
            set pins [net_pins $net]
            if {[dict exists $reroutes $name]} {
                lappend changed $net
                continue
            }
            if {[dict exists $cluster_ties $name] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
                if {![llength [lmap layer [wire_layers $net] {expr {$layer in $eco_allowed_layers ? [continue] : $layer}}]]} {
                    lappend changed $net
                }
                continue
            }
            if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
            lappend changed $net
            set drivers 0
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
            }
            if {$drivers != 1 || $loads < 1} {
                eco_fail "net $name has $drivers drivers and $loads loads after the patch"
            }
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $places $name] ||
                [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
                eco_fail "cell $name was added, moved or resized"
            }
        }
        if {[dict size $places] != [llength [$block getInsts]]} {
            eco_fail "the patch changed the number of cells"
        }

        # Remove the changed nets' wiring
        # Wiring on a layer above the patch's would leave that layer changed, so such a net stops the stage.
        set handle [open $eco_dir/eco_nets.txt w]
        foreach net $changed {
            set layers [wire_layers $net]
            foreach layer $layers {
                if {$layer ni $eco_allowed_layers} {
                    eco_fail "net [$net getName] has wiring on $layer, which a patch routed on [join $eco_route_layers -] would change"
                }
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            $net clearGuides
            puts $handle [$net getName]
            set line "rerouted [$net getName]: [llength [net_pins $net]] pins, base wiring on [expr {[llength $layers] ? [join [lsort $layers] {, }] : {no layer}}]"
            puts "ECO metal: $line"
            lappend edit_report $line
        }
        close $handle
        set handle [open $eco_dir/reports/eco_edits.rpt w]
        puts $handle [join $edit_report \n]
        close $handle

        foreach name $patch_nets {
            puts [format "ECO metal: edited net %s setup/hold slow %s %s, fast %s %s ns (changed nets without wire)" \
                $name {*}[net_slacks $name]]
        }
        print_corner_timing "ECO metal, edited (changed nets without wire)"

        # List the spares that the patch uses, for the reports that follow the stage
        set handle [open $eco_dir/used_spares.txt w]
        puts $handle "# Spares taken by $patch: alias, instance, master"
        dict for {alias inst} $aliases {
            puts $handle "$alias [$inst getName] [[$inst getMaster] getName]"
        }
        close $handle

        # Measure each clock leaf that took a spare flip-flop
        # The leaf has no wire until the route step, so the design is estimated from placement here and the figures
        # are estimates for the choice of leaf. The last column gives the same leaf on sign-off's parasitics before
        # the edit.
        if {[dict size $clocked_spares]} {
            source $platform_rc
            set_wire_rc -signal -layers $signal_rc_layers
            set_wire_rc -clock -layers $clock_rc_layers
            estimate_parasitics -placement
            set handle [open $eco_dir/reports/eco_clock_leaves.rpt w]
            set sink_pins [lindex [clock_sinks] 0]
            dict for {spare entry} $clocked_spares {
                lassign $entry net_name pin
                set net [$block findNet $net_name]
                set spare_pin [dict get $sink_pins $spare/$pin]
                set others {}
                set driver none
                foreach iterm [$net getITerms] {
                    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    if {[$iterm isOutputSignal]} {
                        set driver $name
                    } elseif {[$iterm getInst] ne [$block findInst $spare] && [dict exists $sink_pins $name]} {
                        lappend others [dict get $sink_pins $name]
                    }
                }
                set arrival [get_property $spare_pin arrival_max_rise]
                set slew [slow_slew $spare_pin]
                set other_arrivals [lmap other $others {get_property $other arrival_max_rise}]
                set other_slews [lmap other $others {slow_slew $other}]
                lassign [dict get $leaf_before $net_name] before_arrival before_slew
                set line [format "leaf %s from %s, %d sinks: %s clock pin insertion %.3f ns, slew %.1f ps; other sinks insertion up to %.3f ns, slew up to %.1f ps (slow corner, placement estimate); before the edit %.3f ns, %.1f ps (sign-off parasitics)" \
                    $net_name $driver [expr {[llength $others] + 1}] $spare $arrival [expr {$slew * 1000.0}] \
                    [tcl::mathfunc::max {*}$other_arrivals] [expr {[tcl::mathfunc::max {*}$other_slews] * 1000.0}] \
                    $before_arrival [expr {$before_slew * 1000.0}]]
                puts "ECO metal: $line"
                puts $handle $line
                if {$arrival > $eco_insertion_limit} {
                    eco_fail [format "spare %s on leaf %s has an estimated insertion of %.3f ns, over %.3f" $spare $net_name $arrival $eco_insertion_limit]
                }
            }
            close $handle
        }
        puts "ECO metal: [llength $taken] spares taken, [llength $changed] nets to reroute"
        finish_stage eco_edit
    }

    route {
        read_db $eco_dir/eco_edit.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set changed [read_list $eco_dir/eco_nets.txt]

        # Hold every other routed net as fixed wiring
        # The detailed router rips up and moves regular wires near its work, clock trunks with non-default rules
        # included; special wiring it only avoids. Each held net's wire is detached and kept, its shapes are copied
        # to one special net, and its cell pins leave it while the changed nets are routed (ports stay). Held nets themselves are not
        # made special: this OpenROAD build then crashed as the router wrote its pin access back
        # (dbITerm::setAccessPoint). A net with a non-default rule is copied with its shapes widened by the rule's
        # extra spacing, so that the new wires keep the rule's spacing from it. Afterwards the copy goes, the pins
        # join their nets again and each wire is put back.
        set tech [[ord::get_db] getTech]
        set held [dict create]
        set fingerprints [dict create]
        set untouched_insts {}
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend untouched_insts $inst
            }
        }
        set untouched_nets {}
        foreach net [$block getNets] {
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend untouched_nets $net
            }
        }
        set holder [odb::dbNet_create $block eco_held_wiring]
        $holder setSpecial
        set swire [odb::dbSWire_create $holder ROUTED]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getName] in $changed} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set extras [rule_extras $net]
            set shapes [wire_shapes $net]
            dict set fingerprints [$net getName] $shapes
            foreach shape $shapes {
                if {[lindex $shape 0] eq "via"} {
                    lassign $shape - kind via x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    lassign $shape layer x0 y0 x1 y1
                    set extra [expr {[dict exists $extras [$layer getName]] ? [dict get $extras [$layer getName]] : 0}]
                    odb::dbSBox_create $swire $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
                        [expr {$x1 + $extra}] [expr {$y1 + $extra}] NONE
                }
            }
            set iterms [$net getITerms]
            foreach iterm $iterms {
                $iterm disconnect
            }
            $wire detach
            $net clearGuides
            dict set held [$net getName] [list $net $wire $iterms]
        }
        set patch_count 0
        dict for {name patches} [base_patches] {
            if {![dict exists $held $name]} continue
            set extras [rule_extras [lindex [dict get $held $name] 0]]
            foreach patch $patches {
                lassign $patch layer_name x0 y0 x1 y1
                set layer [$tech findLayer $layer_name]
                set extra [expr {[dict exists $extras $layer_name] ? [dict get $extras $layer_name] : 0}]
                odb::dbSBox_create $swire $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
                    [expr {$x1 + $extra}] [expr {$y1 + $extra}] NONE
                incr patch_count
            }
        }
        puts "ECO metal: [dict size $held] nets held as fixed wiring with $patch_count patches, [llength $changed] nets to route"

        # Route the changed nets
        set_routing_layers -signal [join $eco_route_layers -] -clock [join $eco_route_layers -]
        dict for {layer adjustment} $routing_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -verbose

        # Repair antennas with jumpers to a higher layer alone; a diode would be a new base-layer cell
        set antenna_report $eco_dir/reports/eco_metal_antennas.rpt
        repair_antennas $antenna_diode -jumper_only -iterations $antenna_iterations -ratio_margin $antenna_margin
        set drc_report $eco_dir/reports/eco_metal_drc.rpt
        detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
        set violations 0
        set handle [open $drc_report]
        foreach line [split [read $handle] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr violations }
        }
        close $handle
        if {$violations} {
            eco_fail "$violations routing violations, see $drc_report"
        }
        set antenna_nets [check_antennas -report_file $antenna_report]
        if {$antenna_nets} {
            eco_fail "$antenna_nets nets break antenna rules, see $antenna_report"
        }
        foreach name $changed {
            set net [$block findNet $name]
            foreach layer [wire_layers $net] {
                if {$layer ni $eco_allowed_layers} {
                    eco_fail "net $name was routed on $layer"
                }
            }
        }

        # Put the held wiring back and check that it is unchanged
        odb::dbNet_destroy $holder
        dict for {name entry} $held {
            lassign $entry net wire iterms
            foreach iterm $iterms {
                $iterm connect $net
            }
            $wire attach $net
            if {$eco_test eq "held" && $name eq [lindex [lsort [dict keys $held]] 0]} {
                odb::dbWire_destroy $wire
                puts "ECO metal: self-test, wiring of held net $name removed"
            }
            if {[wire_shapes $net] ne [dict get $fingerprints $name]} {
                eco_fail "held net $name came back with other wiring"
            }
        }
        foreach object [concat $untouched_insts $untouched_nets] {
            $object setDoNotTouch 1
        }
        if {![design_is_routed -verbose]} {
            eco_fail "some nets are not routed"
        }
        puts "ECO metal: 0 routing violations, 0 antenna faults, [dict size $held] held nets unchanged"
        finish_stage eco_routed
    }

    final {
        read_db $eco_dir/eco_routed.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        finish_stage eco
        write_def $eco_dir/eco.def
        write_verilog -remove_cells $fill_cells $eco_dir/eco.v
        puts "ECO metal: wrote $eco_dir/eco.def and $eco_dir/eco.v"

        # Stream the GDS with the kit's layouts, as the final stage does
        stream_layout $eco_dir/eco.def $eco_dir/eco.gds
        puts "ECO metal: wrote $eco_dir/eco.gds"

        # Time the ECO layout on the flow's extraction
        read_func_timing
        define_process_corner -ext_model_index 0 X
        extract_corners eco
        print_corner_timing "ECO metal, extracted"
        set changed_layers [dict create]
        foreach name [read_list $eco_dir/eco_nets.txt] {
            set layers [lsort [wire_layers [$block findNet $name]]]
            foreach layer $layers {
                dict set changed_layers $layer 1
            }
            puts [format "ECO metal: rerouted net %s on %s, setup/hold slow %s %s, fast %s %s ns (extracted)" \
                $name [join $layers {, }] {*}[net_slacks $name]]
        }
        puts "ECO metal: rerouted nets' wiring on [join [lsort [dict keys $changed_layers]] {, }]"
    }

    default {
        eco_fail "ECO_STEP must be edit, route or final, not $step"
    }
}
puts [format "ECO metal: step %s took %d s" $step [expr {[clock seconds] - $start}]]
