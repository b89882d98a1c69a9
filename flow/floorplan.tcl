# Condor-CE floorplan

source flow/settings.tcl
source flow/views.tcl
set_thread_count $threads

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_slow_libraries
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc grid {value step} { return [expr {round($value / $step) * $step}] }

# Size the outline on the row and track grid
set site_width 0.48
set row_height 3.78
set core_w [expr {ceil($core_width / $site_width) * $site_width}]
set core_h [expr {ceil($core_height / $row_height) * $row_height}]
set core_x [expr {ceil($core_margin / 0.48) * 0.48}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_w [expr {$core_w + 2 * $core_x}]
set die_h [expr {$core_h + 2 * $core_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_w $core_h $die_w $die_h]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by master
set coefficient_banks [dict create]
set decision_store {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $coefficient_macro} {
        if {![regexp $bank_pattern [$inst getName] -> bank]} {
            error "Floorplan: no bank number in [$inst getName]"
        }
        dict set coefficient_banks $bank $inst
    } elseif {$master eq $decision_macro} {
        lappend decision_store $inst
    }
}
set bank_count [llength [concat $north_banks $south_banks $east_banks]]
if {[dict size $coefficient_banks] != $bank_count || [llength $decision_store] != 1} {
    error "Floorplan: found [dict size $coefficient_banks] coefficient and [llength $decision_store] decision macros"
}

# Find the signal pin edge of each macro master
proc pin_edge {master} {
    set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    if {$y2 - $y1 < $height / 10 && $y1 == 0} { return south }
    if {$y2 - $y1 < $height / 10 && $y2 == $height} { return north }
    if {$x2 - $x1 < $width / 10 && $x1 == 0} { return west }
    if {$x2 - $x1 < $width / 10 && $x2 == $width} { return east }
    error "Floorplan: [$master getName] has signal pins on more than one edge"
}

# Pick the orientation that turns the pin edge to face a side
proc facing_orientation {master facing} {
    set turns {
        R0   {south south north north west west east east}
        MX   {south north north south west west east east}
        R90  {south east north west west south east north}
        R270 {south west north east west north east south}
        R180 {south north north south west east east west}
        MY   {south south north north west east east west}
    }
    set edge [pin_edge $master]
    foreach {orientation map} $turns {
        if {[dict get $map $edge] eq $facing} { return $orientation }
    }
}

# Place one macro flush at a lower-left corner
proc place_at {inst x y facing} {
    set orientation [facing_orientation [$inst getMaster] $facing]
    $inst setOrient $orientation
    $inst setLocation [um [grid $x 0.005]] [um [grid $y 0.005]]
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %-40s %-5s at %9.3f %9.3f, pins face %s" [$inst getName] $orientation $x $y $facing]
}

set coefficient_master [[lindex [dict values $coefficient_banks] 0] getMaster]
set macro_long [expr {[$coefficient_master getWidth] / double($dbu)}]
set macro_short [expr {[$coefficient_master getHeight] / double($dbu)}]
set row_length [expr {3 * $macro_long + 2 * $macro_gap}]
set core_right [expr {$core_x + $core_w}]
set core_top [expr {$core_y + $core_h}]

# Place the coefficient rows flush east, leaving the west corners to the ports
set row_x [expr {$core_right - $row_length}]
set north_y [expr {$core_top - $macro_short}]
set index 0
foreach bank $north_banks {
    place_at [dict get $coefficient_banks $bank] [expr {$row_x + $index * ($macro_long + $macro_gap)}] $north_y south
    incr index
}
set index 0
foreach bank $south_banks {
    place_at [dict get $coefficient_banks $bank] [expr {$row_x + $index * ($macro_long + $macro_gap)}] $core_y north
    incr index
}

# Turn the east bank to face the datapath, centered on the band
set band_bottom [expr {$core_y + $macro_short}]
set band_top $north_y
set east_x [expr {$core_right - $macro_short}]
set east_y [expr {($band_bottom + $band_top - $macro_long) / 2}]
place_at [dict get $coefficient_banks [lindex $east_banks 0]] $east_x $east_y west

# Turn the decision store into the lower half of the west column
set decision_inst [lindex $decision_store 0]
set decision_long [expr {[[$decision_inst getMaster] getWidth] / double($dbu)}]
place_at $decision_inst $core_x $band_bottom east
set decision_top [expr {$band_bottom + $decision_long}]

# Remove rows under the macros and their halos
foreach inst [concat [dict values $coefficient_banks] $decision_store] {
    set halo [um $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_gap

# Keep logic out of the channel mouths between row macros
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block [um $x1] [um $y1] [um $x2] [um $y2]]
    $blockage setSoft
    puts [format "Floorplan: soft blockage %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}
for {set index 1} {$index < 3} {incr index} {
    set gap_x1 [expr {$row_x + $index * $macro_long + ($index - 1) * $macro_gap}]
    set gap_x2 [expr {$gap_x1 + $macro_gap}]
    soft_blockage $gap_x1 [expr {$north_y - $mouth_depth}] $gap_x2 $core_top
    soft_blockage $gap_x1 $core_y $gap_x2 [expr {$band_bottom + $mouth_depth}]
}

# Expand a port pattern into bits, lowest index first
proc port_bits {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
            lappend found [list $index $name]
        }
    }
    if {![llength $found]} { error "Floorplan: no port matches $pattern" }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Spread pins evenly over a stretch of one die edge
proc spread_pins {side from to names} {
    global die_w die_h pin_layer_horizontal pin_layer_vertical
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set size [expr {$side in {west east} ? {1.0 0.2} : {0.2 1.0}}]
    foreach name $names {
        switch $side {
            west  { set location [list 0.5 [grid $position 0.42]] }
            east  { set location [list [expr {$die_w - 0.5}] [grid $position 0.42]] }
            south { set location [list [grid $position 0.48] 0.5] }
            north { set location [list [grid $position 0.48] [expr {$die_h - 0.5}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
    }
    puts [format "Floorplan: %3d pins on the %s edge from %.1f to %.1f um" [llength $names] $side $from $to]
}

# Place the sample interface west, above the decision store
set west_pins [concat [port_bits in_sample_im*] [port_bits in_sample_re*] core_clk core_rst_n \
    in_valid in_pilot [port_bits in_index*] [port_bits in_decision*]]
spread_pins west [expr {$decision_top + 20}] [expr {$band_top - 20}] $west_pins

# Place the coefficient stream east, south banks below the east bank and north banks above it
set coefficient_bits [port_bits out_coef*]
set split [expr {32 * (1 + [llength $south_banks])}]
set lower_pins [concat [lrange $coefficient_bits 0 [expr {$split - 1}]] [port_bits out_index*] out_valid]
spread_pins east [expr {$band_bottom + 10}] [expr {$east_y - 10}] $lower_pins
spread_pins east [expr {$east_y + $macro_long + 10}] [expr {$band_top - 10}] [lrange $coefficient_bits $split end]

# Place the register port north, in the corner left of the north row
set north_pins [concat [port_bits reg_wdata*] [port_bits reg_addr*] reg_we reg_req cfg_clk cfg_rst_n \
    reg_ack [port_bits reg_rdata*]]
spread_pins north [expr {$core_x + 10}] [expr {$row_x - 10}] $north_pins

# Place the test port south, in the corner left of the south row
set south_pins [concat test_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
spread_pins south [expr {$core_x + 10}] [expr {$row_x - 10}] $south_pins

finish_stage floorplan
