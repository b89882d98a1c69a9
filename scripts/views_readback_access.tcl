# Supply feed and pin access of the abstract

source flow/settings.tcl
set views $::env(VIEWS)
set work $::env(READBACK_WORK)
set abstract $views/$design.lef
set sources [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/$design.sources.toml"}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "none"}]
set label [expr {$fault eq "none" ? "access" : "access $fault"}]
set run [string map {" " _} $label]
set_thread_count $threads
set failures {}

# Silence the warnings of a session without timing
# The block has no timing model here, so neither the block nor the global router has timing. The detailed router
# skips the kit's cut enclosure rules without a cut class, as it does in the flow's own routing.
suppress_message ORD 2011
suppress_message GRT 300
suppress_message GRT 301
suppress_message DRT 349

# Read the feed points of each supply net
set file [open $sources]
set text [read $file]
close $file
set feed_points [dict create]
foreach net {VDD VSS} {
    if {![regexp -line "^$net\\s*=\\s*\\\[(.*)\\\]\\s*\$" $text -> body]} {
        error "$sources has no feed points for $net"
    }
    set points {}
    foreach {entry layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        if {$layer ne "TopMetal1"} {
            error "$sources: $net feed point $entry is not on TopMetal1"
        }
        lappend points [list $x $y]
    }
    set rest [string trim [regsub -all {\[\s*"\w+"\s*,\s*[-0-9.]+\s*,\s*[-0-9.]+\s*\]|[\s,]} $body ""]]
    if {$rest ne "" || ![llength $points]} {
        error "$sources: unparsed $net feed points near '[string range $rest 0 40]'"
    }
    dict set feed_points $net $points
}

# Derive the chip straps from the feed points
# The sources file gives the strap centres only. The straps are drawn as wide as the block's own TopMetal1 straps,
# which leaves room for a TopVia2 and its enclosure at each crossing.
set strap_width $top_strap_width
set straps [dict create]
foreach net {VDD VSS} {
    set rows [lsort -real -unique [lmap point [dict get $feed_points $net] {lindex $point 1}]]
    set pitch [expr {[llength $rows] > 1 ? [lindex $rows 1] - [lindex $rows 0] : 0}]
    for {set index 1} {$index < [llength $rows]} {incr index} {
        set step [expr {[lindex $rows $index] - [lindex $rows [expr {$index - 1}]]}]
        if {abs($step - $pitch) > 0.01} {
            error "$sources: $net straps are not evenly spaced, $step um after [lindex $rows [expr {$index - 1}]]"
        }
    }
    dict set straps $net [list [llength $rows] [lindex $rows 0] [lindex $rows end] $pitch]
    puts [format "Read-back: %s feed %s %d straps y %.2f to %.2f pitch %.2f, %d feed points in %s" $label $net \
        {*}[dict get $straps $net] [llength [dict get $feed_points $net]] $sources]
}
set vdd_first [lindex [dict get $straps VDD] 1]
set vss_first [lindex [dict get $straps VSS] 1]
set strap_pitch [lindex [dict get $straps VDD] 3]
if {$strap_pitch != [lindex [dict get $straps VSS] 3]} {
    error "$sources: VDD and VSS straps have different pitches"
}

# Move the straps for the self-test faults
set faults {none shifted sparse buried covered walled unrouted}
if {$fault ni $faults} {
    error "FAULT must be one of [join $faults {, }], not $fault"
}
if {$fault eq "shifted"} {
    set vdd_first [expr {$vdd_first + $strap_pitch / 4}]
    set vss_first [expr {$vss_first + $strap_pitch / 4}]
} elseif {$fault eq "sparse"} {
    set strap_pitch [expr {$strap_pitch * 2}]
}

# Add an obstruction to a copy of the abstract for the self-test faults
# buried covers one signal pin on its own layer, covered blocks TopMetal1 whole over the supply pins.
set fault_pin core_clk
if {$fault in {buried covered}} {
    set file [open $abstract]
    set text [read $file]
    close $file
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "$abstract has no SIZE"
    }
    if {$fault eq "buried"} {
        if {![regexp "\n  PIN $fault_pin\n.*?LAYER (\\S+) ;\\s+RECT\\s+(\[-0-9. \]+) ;.*?\n  END $fault_pin\n" $text -> layer rect]} {
            error "$abstract has no pin $fault_pin"
        }
        lassign $rect x0 y0 x1 y1
        set cover [list [expr {max($x0 - 1, 0)}] [expr {max($y0 - 1, 0)}] [expr {min($x1 + 1, $width)}] [expr {min($y1 + 1, $height)}]]
    } else {
        set layer TopMetal1
        set cover [list 0 0 $width $height]
    }
    set statement [format "    LAYER %s ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" $layer {*}$cover]
    if {![regsub "\n  OBS\n" $text "\n  OBS\n$statement" text]} {
        error "$abstract has no OBS section"
    }
    set abstract $work/${design}_$fault.lef
    set file [open $abstract w]
    puts -nonewline $file $text
    close $file
    puts "Read-back: $label abstract $abstract with a $layer obstruction over [join [lmap value $cover {format %.2f $value}] { }]"
}

# Place the block in a top
# The margin is a whole number of rows and of Metal1 to Metal5 tracks, so the block's pins stay on the top's tracks.
read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
read_verilog $work/${design}_top.v
link_design ${design}_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set margin 30.24
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
place_inst -name u_block -origin [list $margin $margin] -orientation R0 -status FIRM
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set offset [expr {round($margin * $dbu)}]
puts [format "Read-back: %s top %.2f x %.2f um, block at %.2f %.2f" $label \
    [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}] $margin $margin]

# Build the chip straps and their vias
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$margin + $vdd_first - $core_bottom}] -spacing [expr {$vss_first - $vdd_first - $strap_width}] \
    -starts_with POWER
define_pdn_grid -name feed -macro -instances u_block -grid_over_boundary
add_pdn_connect -grid feed -layers {TopMetal1 TopMetal2}
pdngen

# Collect the block's obstructions in top coordinates
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [expr {[$box xMin] + $offset}] \
        [expr {[$box yMin] + $offset}] [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
}

proc overlaps {rect rects} {
    lassign $rect x0 y0 x1 y1
    foreach other $rects {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            return 1
        }
    }
    return 0
}

# Count the vias of each net, the feed points they land on and those clear of the obstructions
# A via whose TopMetal1 enclosure overlaps a TopMetal1 obstruction of the block is a short to the abstract, even
# where pdngen places it.
set tolerance 0.5
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    set strap_rows {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend strap_rows [expr {[$box yMin] + [$box yMax]}]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
            lassign [$box getViaXY] via_x via_y
            set clear 1
            foreach shape [$via getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ne "TopMetal1" || ![dict exists $obstructions $layer]} continue
                set rect [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
                    [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
                if {[overlaps $rect [dict get $obstructions $layer]]} {
                    set clear 0
                }
            }
            lappend vias [list [expr {$via_x / double($dbu) - $margin}] [expr {$via_y / double($dbu) - $margin}] $clear]
        }
    }
    set fed 0
    set fed_clear 0
    foreach point [dict get $feed_points $net_name] {
        lassign $point x y
        foreach via $vias {
            if {abs([lindex $via 0] - $x) < $tolerance && abs([lindex $via 1] - $y) < $tolerance} {
                incr fed
                incr fed_clear [lindex $via 2]
                break
            }
        }
    }
    set expected [llength [dict get $feed_points $net_name]]
    puts [format "Read-back: %s feed %s %d TopMetal2 straps, %d TopVia2 vias, %d of %d feed points fed, %d of them clear of obstructions" \
        $label $net_name [llength [lsort -unique $strap_rows]] [llength $vias] $fed $expected $fed_clear]
    if {$fed < $expected} {
        lappend failures "$net_name has [expr {$expected - $fed}] of $expected feed points without a via"
    }
    if {$fed_clear < $fed} {
        lappend failures "$net_name has [expr {$fed - $fed_clear}] feed vias over a TopMetal1 obstruction"
    }
}

# Bring every signal pin of the block out to a top port on the die edge beside it
set top_width [expr {$block_width + 2 * $margin}]
set top_height [expr {$block_height + 2 * $margin}]
set block_pins {}
set buried {}
set sides [dict create]
foreach iterm [[$block findInst u_block] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $bterms] != 1} {
        error "block pin [[$iterm getMTerm] getName] has [llength $bterms] top ports"
    }
    set shapes [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]
    if {[llength $shapes] != 1} {
        error "block pin [[$iterm getMTerm] getName] has [llength $shapes] shapes"
    }
    set shape [lindex $shapes 0]
    set layer [[$shape getTechLayer] getName]
    set x0 [ord::dbu_to_microns [$shape xMin]]
    set y0 [ord::dbu_to_microns [$shape yMin]]
    set x1 [ord::dbu_to_microns [$shape xMax]]
    set y1 [ord::dbu_to_microns [$shape yMax]]
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$x0 == 0} {
        set side west
        set location [list [expr {$width / 2}] [expr {$margin + ($y0 + $y1) / 2}]]
    } elseif {$x1 == $block_width} {
        set side east
        set location [list [expr {$top_width - $width / 2}] [expr {$margin + ($y0 + $y1) / 2}]]
    } elseif {$y0 == 0} {
        set side south
        set location [list [expr {$margin + ($x0 + $x1) / 2}] [expr {$height / 2}]]
    } elseif {$y1 == $block_height} {
        set side north
        set location [list [expr {$margin + ($x0 + $x1) / 2}] [expr {$top_height - $height / 2}]]
    } else {
        error "block pin [[$iterm getMTerm] getName] is not on the block edge"
    }
    dict incr sides $side
    set rect [list [expr {[$shape xMin] + $offset}] [expr {[$shape yMin] + $offset}] \
        [expr {[$shape xMax] + $offset}] [expr {[$shape yMax] + $offset}]]
    if {[dict exists $obstructions $layer] && [overlaps $rect [dict get $obstructions $layer]]} {
        lappend buried [[$iterm getMTerm] getName]
    }
    place_pin -pin_name [[lindex $bterms 0] getName] -layer $layer -location $location -pin_size [list $width $height]
    lappend block_pins $iterm
}
puts "Read-back: $label pins [llength $block_pins] block signal pins brought out\
    ([join [lmap {side count} $sides {string cat "$side $count"}] {, }]),\
    [expr {[llength $block_pins] - [llength $buried]}] of them clear of obstructions"
if {[llength $buried]} {
    lappend failures "[llength $buried] block pins under an obstruction of their layer, first [join [lrange $buried 0 4] {, }]"
}

# Wall one block pin in with top-level blockages on every routing layer for the self-test
if {$fault eq "walled"} {
    set shape [lindex [[lindex [[$master findMTerm $fault_pin] getMPins] 0] getGeometry] 0]
    set grow [expr {round(3 * $dbu)}]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create $block $layer [expr {[$shape xMin] + $offset - $grow}] \
            [expr {[$shape yMin] + $offset - $grow}] [expr {[$shape xMax] + $offset + $grow}] \
            [expr {[$shape yMax] + $offset + $grow}]
    }
    puts "Read-back: $label top blockages 3 um around block pin $fault_pin on every routing layer"
}

# Route the top nets
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $work/${run}_drc.rpt -droute_end_iter 20
set violations [detailed_route_num_drvs]

# Remove the wire of one block pin's net for the self-test
if {$fault eq "unrouted"} {
    set net [[[$block findInst u_block] findITerm $fault_pin] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "Read-back: $label wire of [$net getName] removed after routing"
}

# Check that each block pin and its top port are reached by a routed wire
# A pin counts as reached when a wire point or via of its net lies inside the pin shape on the pin layer.
proc pin_reached {net layer rect} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    lassign $rect x0 y0 x1 y1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set current ""
    set x ""
    set y ""
    set reached 0
    while {!$reached} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT {
                set current [[$decoder getLayer] getName]
            } $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {$layer in $layers && $x ne "" && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                    set reached 1
                }
                set current [expr {$current eq [lindex $layers 0] ? [lindex $layers 1] : [lindex $layers 0]}]
            } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {$current eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                    set reached 1
                }
            }
    }
    return $reached
}

set unrouted {}
foreach iterm $block_pins {
    set net [$iterm getNet]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set block_rect [list [expr {[$shape xMin] + $offset}] [expr {[$shape yMin] + $offset}] \
        [expr {[$shape xMax] + $offset}] [expr {[$shape yMax] + $offset}]]
    set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set port_box [lindex [$bpin getBoxes] 0]
    set port_rect [list [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]]
    set layer [[$shape getTechLayer] getName]
    if {![pin_reached $net $layer $block_rect] || ![pin_reached $net [[$port_box getTechLayer] getName] $port_rect]} {
        lappend unrouted [[$iterm getMTerm] getName]
    }
}
puts "Read-back: $label pins [expr {[llength $block_pins] - [llength $unrouted]}] of [llength $block_pins] block pins routed to their top port,\
    $violations routing violations"
if {[llength $unrouted]} {
    lappend failures "[llength $unrouted] block pins not routed to their top port, first [join [lrange $unrouted 0 4] {, }]"
}
if {$violations} {
    lappend failures "$violations routing violations in $work/${run}_drc.rpt"
}

# Report the verdict
foreach failure $failures {
    puts "Read-back: $label FAIL $failure"
}
puts "Read-back: $label [expr {[llength $failures] ? "FAIL" : "PASS"}] with [llength $failures] failures"
puts "Read-back: $label done"
