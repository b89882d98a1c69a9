# Cell area by class

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source scripts/used_spares.tcl
set_thread_count $threads

proc fail {message} {
    puts "Cell classes: FAIL $message"
    exit 1
}

# Pick the database and the report
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/cell_classes.rpt"}]
file delete -force $report
if {![file isfile $database] || ![file readable $database]} {
    fail "cannot read $database"
}
if {[catch {read_used_spares} used_spares]} {
    fail $used_spares
}
puts "Cell classes: $database"
read_db $database
read_slow_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems [check_used_spares $block $used_spares]
foreach problem $problems {
    puts "Cell classes: FAIL $problem"
}
if {[llength $problems]} {
    fail "[llength $problems] used spares differ from $::env(USED_SPARES)"
}

# Classes in table order
set class_labels [dict create \
    logic "logic" \
    flops "flops" \
    clock_gates "clock gates" \
    clock_tree "clock-tree buffers" \
    port_buffers "port buffers" \
    repair_buffers "timing-repair buffers" \
    hold_buffers "hold buffers" \
    antenna_diodes "antenna diodes" \
    ties "ties" \
    spares "spare cells"]
set physical_labels [dict create fill "fill and decap" taps "taps and end caps"]
# Spares that a patch uses get a row only when a list of them is given
if {[dict size $used_spares]} {
    dict set class_labels used_spares "used spare cells"
}

# Buffer and inverter names by the step that inserts them
# Synthesis buffers keep the netlist's numbered names and count as logic.
set buffer_names {
    clock_tree     clkbuf_*          {^clkbuf_}
    clock_tree     delaybuf_*        {^delaybuf_}
    clock_tree     clkload*          {^clkload\d+$}
    clock_tree     clock_trunk_*     {^clock_trunk_\d+$}
    clock_tree     clock_macro_root  {^clock_macro_root$}
    clock_tree     clock_macro_delay_* {^clock_macro_delay_\d+$}
    clock_tree     clkdelay_*        {^clkdelay_\d+$}
    port_buffers   input*            {^input\d+$}
    port_buffers   output*           {^output\d+$}
    port_buffers   scan_en_buffer*   {^scan_en_buffer\d*$}
    port_buffers   test_mode_buffer* {^test_mode_buffer\d*$}
    repair_buffers place*            {^place\d+$}
    repair_buffers fanout*           {^fanout\d+$}
    repair_buffers wire*             {^wire\d+$}
    repair_buffers max_cap*          {^max_cap\d+$}
    repair_buffers load_slew*        {^load_slew\d+$}
    repair_buffers rebuffer*         {^rebuffer\d+$}
    repair_buffers split*            {^split\d+$}
    repair_buffers eco_slew_*        {^eco_slew_\d+$}
    hold_buffers   hold*             {^hold\d+$}
    logic          _NNNN_            {^_\d+_$}
}
set synthesized_names {
    _NNNN_ {^_\d+_$}
    u_*    {^u_}
}

# Give the class and rule of one standard cell, or an empty class and the reason
proc classify {inst} {
    global buffer_names synthesized_names spare_prefix used_spares
    set master [$inst getMaster]
    set name [$inst getName]
    set type [$master getType]
    # Spare cells are a class of their own, whatever their function
    if {[dict exists $used_spares $name] && $type eq "CORE"} {
        return [list used_spares "used spare [string map {sg13g2_ {}} [$master getName]]"]
    }
    if {[string match ${spare_prefix}* $name] && $type eq "CORE"} {
        return [list spares "spare [string map {sg13g2_ {}} [$master getName]]"]
    }
    switch -glob -- $type {
        CORE_SPACER { return [list fill $type] }
        CORE_WELLTAP - ENDCAP* { return [list taps $type] }
        CORE_ANTENNACELL { return [list antenna_diodes $type] }
        CORE_TIEHIGH - CORE_TIELOW { return [list ties $type] }
        CORE {}
        default { return [list "" "master type $type"] }
    }
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return [list "" "no Liberty cell"]
    }

    # Sort by function
    set outputs {}
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        } else {
            incr inputs
        }
    }
    if {$inputs == 0 && [llength $outputs] == 1} {
        set port [$cell find_liberty_port [lindex $outputs 0]]
        if {$port ne "NULL" && [$port function] in {0 1}} {
            return [list ties "constant output"]
        }
    }
    if {[$master isSequential]} {
        if {[$master findMTerm GCLK] ne "NULL"} {
            return [list clock_gates "sequential, GCLK output"]
        }
        return [list flops "sequential"]
    }
    if {[$cell is_buffer] || [$cell is_inverter]} {
        foreach {class rule pattern} $buffer_names {
            if {[regexp $pattern $name]} {
                return [list $class "[expr {[$cell is_buffer] ? "buffer" : "inverter"}] $rule"]
            }
        }
        return [list "" "buffer or inverter with an unknown name"]
    }
    foreach {rule pattern} $synthesized_names {
        if {[regexp $pattern $name]} {
            return [list logic "combinational $rule"]
        }
    }
    return [list "" "combinational cell with an unknown name"]
}

# Rename a logic gate and a repair buffer when asked
# The self-test gives names that no rule knows, so both cells must then fail.
if {[info exists ::env(UNKNOWN_TEST)]} {
    set wanted [dict create "combinational _NNNN_" "$::env(UNKNOWN_TEST)_gate" "buffer place*" "$::env(UNKNOWN_TEST)_buffer"]
    foreach inst [$block getInsts] {
        if {![dict size $wanted]} break
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set rule [lindex [classify $inst] 1]
        if {![dict exists $wanted $rule]} continue
        set old [$inst getName]
        $inst rename [dict get $wanted $rule]
        puts "Cell classes: self-test renamed $old ([[$inst getMaster] getName]) to [$inst getName]"
        dict unset wanted $rule
    }
    if {[dict size $wanted]} {
        fail "self-test found no cell of [join [dict keys $wanted] { or }] to rename"
    }
}

# Keep a count and an area per key
proc tally_get {tally key} {
    return [expr {[dict exists $tally $key] ? [dict get $tally $key] : {0 0.0}}]
}
proc add {tally_name key area} {
    upvar $tally_name tally
    lassign [tally_get $tally $key] count sum
    dict set tally $key [list [incr count] [expr {$sum + $area}]]
}

# Sort every instance
# The totals are also kept by master type alone, to be checked against the classes.
set classes [dict create]
set rules [dict create]
set by_type [dict create]
set unknown {}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        add by_type macros $area
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set type [$master getType]
    add by_type [expr {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type] ? "physical" : "cells"}] $area
    lassign [classify $inst] class rule
    if {$class eq ""} {
        lappend unknown "[$inst getName] ([$master getName], $rule)"
        continue
    }
    add classes $class $area
    add rules [list $class $rule] $area
}

# Stop on a cell that no class takes
foreach entry [lrange $unknown 0 19] {
    puts "Cell classes: FAIL no class for $entry"
}
if {[llength $unknown] > 20} {
    puts "Cell classes: FAIL [expr {[llength $unknown] - 20}] more cells without a class"
}
foreach name [lrange $unplaced 0 9] {
    puts "Cell classes: FAIL standard cell $name is not placed"
}
if {[llength $unknown] || [llength $unplaced]} {
    fail "[llength $unknown] cells match no class, [llength $unplaced] standard cells are not placed"
}

# Check the sum of the classes against the totals by master type
set class_count 0
set class_area 0.0
dict for {class label} $class_labels {
    lassign [tally_get $classes $class] count area
    incr class_count $count
    set class_area [expr {$class_area + $area}]
}
lassign [tally_get $by_type cells] total_count total_area
if {$total_count == 0} {
    fail "no placed standard cells other than fill and taps in $database"
}
if {$class_count != $total_count || abs($class_area - $total_area) > 0.005} {
    fail [format "the classes add up to %d cells and %.2f um2, the placed cells without fill and taps to %d and %.2f um2" \
        $class_count $class_area $total_count $total_area]
}
lassign [tally_get $classes fill] fill_count fill_area
lassign [tally_get $classes taps] tap_count tap_area
lassign [tally_get $by_type physical] physical_count physical_area
if {$fill_count + $tap_count != $physical_count || abs($fill_area + $tap_area - $physical_area) > 0.005} {
    fail [format "fill and taps add up to %d cells and %.2f um2, their master types to %d and %.2f um2" \
        [expr {$fill_count + $tap_count}] [expr {$fill_area + $tap_area}] $physical_count $physical_area]
}

# Write the table
set line_format "%-24s %8d %14.2f %7.1f%%"
set lines [list "Cell classes of $database" \
    "Area is master width by height. Share is of the total without fill and taps." "" \
    [format "%-24s %8s %14s %8s" class cells "area (um2)" share]]
dict for {class label} $class_labels {
    lassign [tally_get $classes $class] count area
    lappend lines [format $line_format $label $count $area [expr {100.0 * $area / $total_area}]]
}
lappend lines [format $line_format "total" $total_count $total_area 100.0]
dict for {class label} $physical_labels {
    lassign [tally_get $classes $class] count area
    lappend lines [format "%-24s %8d %14.2f" $label $count $area]
}
lappend lines [format "%-24s %8d %14.2f" "placed standard cells" [expr {$total_count + $physical_count}] [expr {$total_area + $physical_area}]]
lassign [tally_get $by_type macros] macro_count macro_area
lappend lines [format "%-24s %8d %14.2f" "macros" $macro_count $macro_area]
lappend lines "" "Rules"
dict for {class label} [dict merge $class_labels $physical_labels] {
    foreach key [lsort [dict keys $rules [list $class *]]] {
        lassign [dict get $rules $key] count area
        lappend lines [format "%-24s %-30s %8d %14.2f" $label [lindex $key 1] $count $area]
    }
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[dict size $used_spares]} {
    lassign [tally_get $classes used_spares] used_count
    if {$used_count != [dict size $used_spares]} {
        fail "$used_count used spare cells placed, [dict size $used_spares] in $::env(USED_SPARES)"
    }
    puts "Cell classes: $used_count used spare cells, as listed in $::env(USED_SPARES)"
}
puts "Cell classes: classes add up to the total of $total_count cells, [format %.2f $total_area] um2"
puts "Cell classes: wrote $report"
puts "Cell classes: PASS"
