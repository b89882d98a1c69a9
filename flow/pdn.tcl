# Condor-CE power grid

source flow/settings.tcl
source flow/views.tcl
set_thread_count $threads

read_db $build_dir/scan.odb
read_slow_libraries

# Connect every supply pin
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Collect the Metal4 supply shapes of the turned macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set turned_shapes {}
foreach inst [$block getInsts] {
    set orientation [$inst getOrient]
    if {![[$inst getMaster] isBlock] || $orientation ni {R90 R270}} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "Metal4"} continue
                if {$orientation eq "R90"} {
                    set left [expr {[$box xMax] - [$shape yMax]}]
                } else {
                    set left [expr {[$box xMin] + [$shape yMin]}]
                }
                set right [expr {$left + [$shape yMax] - [$shape yMin]}]
                lappend turned_shapes [list $net [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
            }
        }
    }
}

# Pick the TopMetal1 strap offset that crosses every one of those shapes
# The lying VDD! pins of a turned macro cover only the 47 um beside its pin edge, so the straps are placed to hit that band.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
proc strap_crosses {net left right offset} {
    global core_left top_strap_pitch top_strap_width
    set first [expr {$net eq "VDD" ? $offset : $offset + $top_strap_pitch / 2}]
    set start [expr {$core_left + $first - $top_strap_width / 2}]
    set index [expr {ceil(($left + 1.0 - $start) / $top_strap_pitch)}]
    set x [expr {$start + $index * $top_strap_pitch}]
    return [expr {$x + $top_strap_width + 1.0 <= $right}]
}
set strap_offset {}
for {set step 0} {$step < $top_strap_pitch / 0.48} {incr step} {
    set offset [expr {$top_strap_width / 2 + $step * 0.48}]
    set crossed 1
    foreach shape $turned_shapes {
        if {![strap_crosses {*}$shape $offset]} {
            set crossed 0
            break
        }
    }
    if {$crossed} {
        set strap_offset $offset
        break
    }
}
if {$strap_offset eq ""} {
    error "Grid: no TopMetal1 strap offset crosses every supply pin of the turned macros"
}
puts "Grid: TopMetal1 straps at offset $strap_offset um cross [llength $turned_shapes] turned macro supply shapes"

# Build the core grid, with its TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the upright Metal4 supply pins of the unturned macros with Metal5
# Straps start 5 um from the macro edge, so that no VDD strap straddles the gap between the VDD! and VDDARRAY! pins.
define_pdn_grid -name unturned_macros -macro -cells [list $coefficient_macro $decision_macro] \
    -orient {R0 R180 MX MY} -halo $macro_halo -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid unturned_macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset 5.0 -starts_with GROUND
add_pdn_connect -grid unturned_macros -layers {Metal4 Metal5}
add_pdn_connect -grid unturned_macros -layers {Metal5 TopMetal1}

# Connect the lying Metal4 supply pins of the turned macros to the core TopMetal1 straps
define_pdn_grid -name turned_macros -macro -cells [list $coefficient_macro $decision_macro] \
    -orient {R90 R270 MXR90 MYR90} -halo $macro_halo -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}

pdngen

# Check that every supply reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "Grid: $unconnected supply pins are unconnected"
}

finish_stage pdn
