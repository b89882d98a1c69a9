# Antenna diodes at the macros' pins
#
# check_antennas judges a net into a macro by the antenna values of the macro's LEF and the routed wires alone. The
# layout's GDS holds the macro's own wire and gates too, and there a route into an SRAM input can break the kit's
# cumulative ratio (Ant.b) while check_antennas passes. An SRAM input's own Metal2, by the macro's LEF, already gives
# a ratio of up to 84.8 against the limit of 200 (A_ADDR[3]). A gate driven by a macro is joined to the macro's
# driver only on the macro's pin layer and above, so its route below that layer has no driver to discharge it. Each
# macro input therefore gets an antenna diode beside its pin, and each gate that a macro output drives gets one
# beside the gate, so that the diode joins the net on the lowest metal wherever the route runs. make antenna-strict
# measures the result on the GDS (scripts/antenna_strict.sh).
#
# The procedure adds only the diodes that are missing, so a stage that inserts buffers on those nets (the ECO stage's
# slew and hold repair) calls it again. New diodes are placed at their pin, outside the macro's halo, and left for the
# caller to legalize, connect to the supplies and route.

# A diode on the net whose origin lies within this distance of a pin in x and in y counts as beside it (um)
set macro_diode_reach 15.0

proc macro_diode_free_name {block} {
    while {[$block findInst macro_diode_$::macro_diode_next] ne "NULL"} {
        incr ::macro_diode_next
    }
    set name macro_diode_$::macro_diode_next
    incr ::macro_diode_next
    return $name
}

# Return 1 when a diode on the net lies within reach of the point
proc macro_diode_near {net x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::antenna_diode} continue
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) <= $reach && abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# Add a diode on the net at a point, moved out of the macro and its halo when the point lies on a macro
proc macro_diode_add {block master net x y macro_box} {
    set dbu [$block getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set dx [expr {$x - $width / 2}]
    set dy [expr {$y - $height / 2}]
    if {$macro_box ne ""} {
        # Step off the nearest edge of the macro, past its halo
        lassign $macro_box x1 y1 x2 y2
        set gap [expr {round(($::macro_halo + 0.5) * $dbu)}]
        set edges [list \
            [expr {abs($y - $y1)}] [list $dx [expr {$y1 - $gap - $height}]] \
            [expr {abs($y2 - $y)}] [list $dx [expr {$y2 + $gap}]] \
            [expr {abs($x - $x1)}] [list [expr {$x1 - $gap - $width}] $dy] \
            [expr {abs($x2 - $x)}] [list [expr {$x2 + $gap}] $dy]]
        lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] dx dy
    }
    set diode [odb::dbInst_create $block $master [macro_diode_free_name $block]]
    $diode setLocation $dx $dy
    $diode setPlacementStatus PLACED
    foreach iterm [$diode getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            $iterm connect $net
        }
    }
    return $diode
}

# Put a diode beside every macro input and every gate that a macro output drives; return the number added
proc protect_macro_nets {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    if {$master eq "NULL"} {
        error "Macro diodes: no master $::antenna_diode"
    }
    set reach [expr {round($::macro_diode_reach * [$block getDbUnitsPerMicron])}]
    if {![info exists ::macro_diode_next]} {
        set ::macro_diode_next 0
    }
    set inputs 0
    set sinks 0
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                incr inputs
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "Macro diodes: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
                }
                if {[macro_diode_near $net $x $y $reach]} continue
                macro_diode_add $block $master $net $x $y $macro_box
                incr added
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set sink_inst [$sink getInst]
                    set sink_master [$sink_inst getMaster]
                    if {![$sink isInputSignal] || [$sink_master isBlock]} continue
                    if {[$sink_master getName] eq $::antenna_diode} continue
                    incr sinks
                    lassign [$sink getAvgXY] found x y
                    if {!$found} {
                        error "Macro diodes: no shape for [$sink_inst getName]/[[$sink getMTerm] getName]"
                    }
                    if {[macro_diode_near $net $x $y $reach]} continue
                    macro_diode_add $block $master $net $x $y ""
                    incr added
                }
            }
        }
    }
    puts "Macro diodes: $added added for $inputs macro inputs and $sinks gates that macros drive"
    return $added
}
