# Spare cell insertion

set spare_dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($spare_dbu)}}]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# Collect the areas that no cluster may take
# Macros with their keep-out, the channel-mouth blockages, and a strip along the core edge where the pins are.
set spare_keepouts {}
set south_top $core_y0
set north_bottom $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($spare_dbu)}}] x0 y0 x1 y1
    lappend spare_keepouts [list $x0 $y0 $x1 $y1]
    if {abs($y0 - $core_y0) < 1.0 && $y1 > $south_top} { set south_top $y1 }
    if {abs($y1 - $core_y1) < 1.0 && $y0 < $north_bottom} { set north_bottom $y0 }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($spare_dbu)}}]
}

proc spare_point_free {x y} {
    global spare_keepouts spare_keepout core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 + $spare_keepout || $x > $core_x1 - $spare_keepout ||
        $y < $core_y0 + $spare_keepout || $y > $core_y1 - $spare_keepout} {
        return 0
    }
    foreach box $spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $spare_keepout && $x < $x1 + $spare_keepout && $y > $y0 - $spare_keepout && $y < $y1 + $spare_keepout} {
            return 0
        }
    }
    return 1
}

# Lay the grid over the band between the macro rows
set spare_points {}
set column_pitch [expr {($core_x1 - $core_x0) / $spare_grid_columns}]
set row_pitch [expr {($north_bottom - $south_top) / $spare_grid_rows}]
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
        set x [expr {$core_x0 + $column_pitch * ($column + 0.5)}]
        set y [expr {$south_top + $row_pitch * ($row + 0.5)}]
        if {[dict exists $spare_moves "$column $row"]} {
            lassign [dict get $spare_moves "$column $row"] x y
            puts [format "Spares: grid point column %d row %d moved to %.1f %.1f" $column $row $x $y]
        }
        if {![spare_point_free $x $y]} {
            puts [format "Spares: grid point column %d row %d at %.1f %.1f lies on a macro or keep-out, left out" \
                $column $row $x $y]
            continue
        }
        lappend spare_points [list $x $y "grid c${column}r${row}"]
    }
}
foreach {name point} $spare_extra_points {
    lassign $point x y
    if {![spare_point_free $x $y]} {
        error "Spares: extra point $name at $x $y lies on a macro or keep-out"
    }
    lappend spare_points [list $x $y $name]
}

# Make the ties that the shared tie cells take over
set spare_ties [dict create]
foreach {value tie} [list low $tie_low high $tie_high] {
    lassign $tie master port
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${spare_prefix}tie_$value]
    set net [odb::dbNet_create $block ${spare_prefix}tie_${value}_net]
    [$inst findITerm $port] connect $net
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    dict set spare_ties $value $net
}

# Place each cluster in abutting rows around its point
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_by_y [dict create]
foreach row [$block getRows] {
    dict set rows_by_y [lindex [$row getOrigin] 1] [$row getOrient]
}
set cluster 0
set spare_count 0
foreach point $spare_points {
    lassign $point x y label
    set members {}
    foreach {master count} $spare_cluster {
        for {set index 0} {$index < $count} {incr index} { lappend members $master }
    }
    set lines {{}}
    set line_width 0
    foreach master $members {
        set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($spare_dbu)}]
        if {$line_width > 0 && $line_width + $width > $spare_row_width} {
            lappend lines {}
            set line_width 0
        }
        lset lines end [concat [lindex $lines end] $master]
        set line_width [expr {$line_width + $width}]
    }
    set first_row [expr {round(($y * $spare_dbu - [$core yMin]) / $row_height) - [llength $lines] / 2}]
    set left [expr {round(($x - $spare_row_width / 2) * $spare_dbu / $site_width) * $site_width}]
    set cell 0
    foreach line $lines {
        set bottom [expr {[$core yMin] + $first_row * $row_height}]
        set position $left
        foreach master $line {
            set library_master [[ord::get_db] findMaster $master]
            set name [format "%sc%02d_%02d_%s" $spare_prefix $cluster $cell [regsub {^sg13g2_} $master ""]]
            set inst [odb::dbInst_create $block $library_master $name]
            $inst setOrient [expr {[dict exists $rows_by_y $bottom] ? [dict get $rows_by_y $bottom] : "R0"}]
            $inst setLocation $position $bottom
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set value [expr {[dict exists $spare_tied_high [$mterm getName]] ? "high" : "low"}]
                $iterm connect [dict get $spare_ties $value]
            }
            set position [expr {$position + [$library_master getWidth]}]
            incr cell
            incr spare_count
        }
        incr first_row
    }
    puts [format "Spares: cluster %02d at %.1f %.1f (%s), %d cells" $cluster $x $y $label $cell]
    incr cluster
}
puts "Spares: $spare_count cells in $cluster clusters, prefix $spare_prefix"
