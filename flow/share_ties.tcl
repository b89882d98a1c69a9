# Tie cell sharing

set tie_dbu [$block getDbUnitsPerMicron]

# Return the load pins of every tie cell of a master, and remove those cells and their nets
proc take_tie_loads {master port} {
    global block
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                error "Ties: $master [$inst getName] drives a port, which this step does not share"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} { lappend loads $iterm }
            }
            foreach iterm $loads { if {[$iterm getNet] eq $net} { $iterm disconnect } }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
    return $loads
}

# Group macro pins in runs along their edge
proc macro_groups {pins fanout reach} {
    set boxes [dict create]
    foreach iterm $pins {
        dict lappend boxes [[$iterm getInst] getName] $iterm
    }
    set groups {}
    dict for {name members} $boxes {
        set box [[[lindex $members 0] getInst] getBBox]
        set axis [expr {[$box getDX] >= [$box getDY] ? 1 : 2}]
        set points [lsort -integer -index $axis [lmap iterm $members {
            lassign [$iterm getAvgXY] found x y
            list $iterm $x $y
        }]]
        set group {}
        set start 0
        foreach point $points {
            set position [lindex $point $axis]
            if {[llength $group] == $fanout || ([llength $group] && $position - $start > $reach)} {
                lappend groups $group
                set group {}
            }
            if {![llength $group]} { set start $position }
            lappend group $point
        }
        if {[llength $group]} { lappend groups $group }
    }
    return $groups
}

# Group other pins around seeds taken row by row, nearest first
proc cell_groups {pins fanout reach} {
    set points [dict create]
    set bins [dict create]
    set index 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        dict set points $index [list $iterm $x $y]
        dict lappend bins "[expr {$x / $reach}] [expr {$y / $reach}]" $index
        incr index
    }
    set order [lsort -integer -index 1 [lsort -integer -index 0 [lmap {key point} $points {
        list [lindex $point 1] [lindex $point 2] $key
    }]]]
    set free [dict map {key point} $points {set point 1}]
    set groups {}
    foreach entry $order {
        set seed [lindex $entry 2]
        if {![dict get $free $seed]} continue
        lassign [dict get $points $seed] iterm x0 y0
        set near {}
        for {set column -1} {$column <= 1} {incr column} {
            for {set row -1} {$row <= 1} {incr row} {
                set key "[expr {$x0 / $reach + $column}] [expr {$y0 / $reach + $row}]"
                if {![dict exists $bins $key]} continue
                foreach other [dict get $bins $key] {
                    if {$other == $seed || ![dict get $free $other]} continue
                    lassign [dict get $points $other] - x y
                    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                    if {$distance <= $reach} { lappend near [list $distance $other] }
                }
            }
        }
        set members [list $seed]
        foreach item [lrange [lsort -integer -index 0 $near] 0 [expr {$fanout - 2}]] {
            lappend members [lindex $item 1]
        }
        set group {}
        foreach member $members {
            dict set free $member 0
            lappend group [dict get $points $member]
        }
        lappend groups $group
    }
    return $groups
}

# Drive each group from one tie cell at its median pin
proc build_ties {master port prefix groups} {
    global block
    set library_master [[ord::get_db] findMaster $master]
    set count 0
    set longest 0
    foreach group $groups {
        set name [format "%s_%04d" $prefix $count]
        set inst [odb::dbInst_create $block $library_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm $port] connect $net
        set xs {}
        set ys {}
        foreach point $group {
            lassign $point iterm x y
            $iterm connect $net
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        if {$span > $longest} { set longest $span }
        set middle [expr {[llength $xs] / 2}]
        $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
        $inst setPlacementStatus PLACED
        incr count
    }
    return [list $count $longest]
}

# Share the high and low ties
# A tie output drives only pin capacitance and a short net, so the Liberty fanout limit of 8 sets the group size. The
# reach of 40 um holds half the flops without a reset within 26 um of seven others, and a group's net within about
# 80 um of wire. Macro pins are grouped by runs along their edge, where eight tied pins span 10 to 30 um.
set tie_fanout 8
set tie_reach 40.0
set tie_area_before 0.0
set tie_area_after 0.0
foreach {tie prefix} [list $tie_high tie_high $tie_low tie_low] {
    lassign $tie master port
    set area [expr {[[[ord::get_db] findMaster $master] getWidth] * [[[ord::get_db] findMaster $master] getHeight] \
        / double($tie_dbu * $tie_dbu)}]
    set loads [take_tie_loads $master $port]
    set macro_pins {}
    set cell_pins {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm } else { lappend cell_pins $iterm }
    }
    set reach [expr {round($tie_reach * $tie_dbu)}]
    set groups [concat [macro_groups $macro_pins $tie_fanout $reach] [cell_groups $cell_pins $tie_fanout $reach]]
    lassign [build_ties $master $port $prefix $groups] count longest
    set sizes [dict create]
    foreach group $groups { dict incr sizes [llength $group] }
    puts [format "Ties: %s, %d loads (%d macro pins) on %d cells, %.0f um2, largest span %.1f um, loads per cell %s" \
        $master [llength $loads] [llength $macro_pins] $count [expr {$count * $area}] [expr {$longest / double($tie_dbu)}] \
        [lsort -integer -stride 2 $sizes]]
    set tie_area_before [expr {$tie_area_before + [llength $loads] * $area}]
    set tie_area_after [expr {$tie_area_after + $count * $area}]
}
puts [format "Ties: %.0f um2 with a cell per load, %.0f um2 shared" $tie_area_before $tie_area_after]
