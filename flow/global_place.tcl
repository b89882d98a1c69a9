# Condor-CE global placement

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
set_thread_count $threads

read_db $build_dir/pdn.odb
read_slow_libraries
read_sdc [dict get $sdc_files func]
set_placement_wire_rc
set_routing_layers -signal [join $signal_layers -]

# Hold the registers of quarter-turned macros at their pins
# The global placer models the pins of a macro turned by 90 or 270 degrees as if it were not turned about its own
# centre, half the difference of its sides away (232 um on a coefficient macro), and placed bank 0's read registers by
# those pins. A flop that shares a two-pin net with such a macro is held beside its pin while the rest is spread.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flop_masters sg13g2_*df*
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set box [$macro getBBox]
    set taken {}
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set others [lmap iterm [$net getITerms] {if {[$iterm getInst] ne $macro} {set iterm} else continue}]
        if {[llength $others] != 1} continue
        set register [[lindex $others 0] getInst]
        if {![string match $flop_masters [[$register getMaster] getName]] || [$register isFixed]} continue

        # Stack registers outwards from the pin's edge, one row each
        lassign [$pin getAvgXY] found x y
        set width [[$register getMaster] getWidth]
        set west [expr {$x - [$box xMin]}]
        set east [expr {[$box xMax] - $x}]
        if {$west > $east} {
            set side east
        } else {
            set side west
        }
        set bottom [expr {$y - $row_height / 2}]
        set depth 0
        while {[lsearch -exact $taken "$side [expr {$bottom / $row_height}] $depth"] >= 0} { incr depth }
        lappend taken "$side [expr {$bottom / $row_height}] $depth" "$side [expr {$bottom / $row_height + 1}] $depth"
        set gap [expr {round($macro_halo * $dbu) + $depth * $width}]
        if {$side eq "west"} {
            set left [expr {[$box xMin] - $gap - $width}]
        } else {
            set left [expr {[$box xMax] + $gap}]
        }
        $register setLocation $left $bottom
        $register setPlacementStatus FIRM
        lappend held $register
    }
}
puts "Global placement: [llength $held] registers held at the pins of quarter-turned macros"

# Spread the cells
set place_args [list -density $place_density]
if {$timing_driven} {
    lappend place_args -timing_driven
}
global_placement {*}$place_args
foreach register $held {
    $register setPlacementStatus PLACED
}

# Report timing on the placed wires, ideal clocks
estimate_parasitics -placement
print_corner_timing "Global placement" slow

finish_stage global_place
