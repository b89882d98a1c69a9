# Clock tree report

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
set_thread_count $threads
package require json

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "Clock tree report: FAIL $message"
}
proc finish {} {
    global failures
    if {[llength $failures]} {
        puts "Clock tree report: FAIL with [llength $failures] failures"
        exit 1
    }
    puts "Clock tree report: PASS"
    exit 0
}
proc progress {message} {
    puts "Clock tree report: $message"
}

# Pick the database, the sign-off folder and the report
set config_name $design
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    append config_name _$::env(GRADE)
}
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$config_name"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/clock_tree.rpt"}]
set start_time [clock seconds]
file delete -force $report
if {![file isfile $database] || ![file readable $database]} {
    fail "cannot read $database"
    finish
}
progress "$database, sign-off folder $signoff_dir"

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that the tree was built
set clock_port [$block findBTerm core_clk]
set tap_net [$block findNet core_clk_tap]
set macro_net [$block findNet core_clk_macro]
set missing_parts {}
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { lappend missing_parts "port core_clk" }
if {$tap_net eq "NULL"} { lappend missing_parts "net core_clk_tap" }
if {$macro_net eq "NULL"} { lappend missing_parts "net core_clk_macro" }
if {[$block findInst clock_macro_root] eq "NULL"} { lappend missing_parts "instance clock_macro_root" }
if {[$block findInst clock_trunk_0] eq "NULL"} { lappend missing_parts "instance clock_trunk_0" }
if {[llength $missing_parts]} {
    fail "no clock tree in $database: [join $missing_parts {, }] missing"
    finish
}

# Read both corners
# Insertion is measured at the slow corner, slew at both, capacitance and power at the typical one.
set corners {typ slow}
define_corners {*}$corners
foreach corner $corners {
    read_libraries $corner
}
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
set scenes [dict create]
foreach corner $corners {
    dict set scenes $corner [sta::find_scene $corner]
}

# Classify clock cells by name
set buffer_roles {
    trunk        {^clock_trunk_\d+$}
    macro_root   {^clock_macro_root$}
    macro_delay  {^clock_macro_delay_\d+$}
    tree_buffer  {^clkbuf_}
    dummy_load   {^clkload\d+$}
    delay_buffer {^delaybuf_}
    balance_delay {^clkdelay_\d+$}
}
set role_labels [dict create trunk "trunk" macro_root "macro root" macro_delay "macro delay" tree_buffer "tree buffer" \
    dummy_load "dummy load" delay_buffer "delay buffer" balance_delay "balance delay" gate "clock gate"]

proc cell_function {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} { return "" }
    if {[$cell is_buffer]} { return buffer }
    if {[$cell is_inverter]} { return inverter }
    return ""
}

proc clock_role {iterm} {
    global buffer_roles macro_clock_pins
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        return diode
    }
    if {[$master isBlock]} {
        return [expr {$pin in $macro_clock_pins ? "macro" : ""}]
    }
    if {[$master isSequential]} {
        if {$pin ne "CLK"} { return "" }
        return [expr {[$master findMTerm GCLK] ne "NULL" ? "gate" : "flop"}]
    }
    if {[cell_function $master] eq "" || $pin ne "A"} { return "" }
    foreach {role pattern} $buffer_roles {
        if {[regexp $pattern [$inst getName]]} { return $role }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Count loads, diodes aside
# Sign-off counts an antenna diode as load capacitance and not as fanout.
proc load_count {net} {
    if {$net eq "NULL"} { return 0 }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr count }
    }
    return $count
}

# Trace core_clk to its sinks
# Each cell gets a section and a level, the depth in buffers below its section's root net. The trunk counts from the
# port, the register tree from core_clk_tap, each gated subtree from its gate's output and the macro branch from
# core_clk_macro, whose driver clock_macro_root and any delay cells ahead of it stand at level 0.
progress "tracing core_clk"
set cells [dict create]
set sinks [dict create]
set diodes [dict create]
set tree_nets [dict create]
set unknown {}
set frontier [list [list [$clock_port getNet] trunk 0 ""]]
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net section level owner
        if {[dict exists $tree_nets [$net getName]]} {
            fail "net [$net getName] is reached twice"
            continue
        }
        dict set tree_nets [$net getName] $section
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend unknown "port [$bterm getName] on net [$net getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set role [clock_role $iterm]
            switch -- $role {
                "" {
                    lappend unknown "$name/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) on net [$net getName]"
                    continue
                }
                flop - macro {
                    dict set sinks "$name/[[$iterm getMTerm] getName]" [list $role $section $level $iterm $owner]
                    continue
                }
                diode {
                    dict set diodes $name [$net getName]
                    continue
                }
            }
            set output [output_net $inst]
            set cell_section $section
            set cell_level [expr {$level + 1}]
            set next_section $section
            set next_level $cell_level
            set next_owner $owner
            switch -- $role {
                trunk {
                    if {$section ne "trunk"} { lappend unknown "$name on net [$net getName] of the $section" }
                    if {$output ne "NULL" && [$output getName] eq "core_clk_tap"} {
                        set next_section register
                        set next_level 0
                    }
                }
                macro_root {
                    if {$section ne "trunk"} { lappend unknown "$name on net [$net getName] of the $section" }
                    set cell_section macro
                    set cell_level 0
                    set next_section macro
                    set next_level 0
                }
                macro_delay {
                    if {$section ne "trunk"} { lappend unknown "$name on net [$net getName] of the $section" }
                    set cell_section macro
                    set cell_level 0
                    set next_section trunk
                    set next_level $level
                }
                gate {
                    if {$section ne "register"} { lappend unknown "clock gate $name on net [$net getName] of the $section" }
                    dict set sinks "$name/CLK" [list gate $section $level $iterm $owner]
                    set next_section gated
                    set next_level 0
                    set next_owner $name
                }
            }
            dict set cells $name [list $role $cell_section $cell_level $inst $output $owner]
            if {$output ne "NULL" && [load_count $output] > 0} {
                lappend next [list $output $next_section $next_level $next_owner]
            }
        }
    }
    set frontier $next
}

# Stop on unclassified cells
foreach entry [lrange $unknown 0 19] {
    fail "cannot classify $entry"
}
if {[llength $unknown] > 20} {
    fail "[expr {[llength $unknown] - 20}] more cells that cannot be classified"
}
set role_counts [dict create]
dict for {name cell} $cells {
    dict incr role_counts [lindex $cell 0]
}
set sink_counts [dict create flop 0 gate 0 macro 0]
dict for {name sink} $sinks {
    dict incr sink_counts [lindex $sink 0]
}
foreach role {trunk macro_root tree_buffer gate} {
    if {![dict exists $role_counts $role]} {
        fail "no [dict get $role_labels $role] on core_clk, the tree is not built"
    }
}
foreach kind {flop macro} {
    if {[dict get $sink_counts $kind] == 0} {
        fail "no $kind clock pins on core_clk"
    }
}
if {![dict exists $tree_nets core_clk_tap] || ![dict exists $tree_nets core_clk_macro]} {
    fail "core_clk does not reach core_clk_tap and core_clk_macro through the trunk"
}
if {[llength $failures]} {
    finish
}
progress [format "%d cells and %d nets on core_clk, %d flop, %d gate and %d macro clock pins" [dict size $cells] \
    [dict size $tree_nets] [dict get $sink_counts flop] [dict get $sink_counts gate] [dict get $sink_counts macro]]

# Cross-check the cell classes
# The rules are read from scripts/cell_classes.tcl, so both reports count the same cells. Every buffer of the
# clock-tree class that core_clk does not reach must then be on the tree of another clock.
set handle [open scripts/cell_classes.tcl]
set class_source [read $handle]
close $handle
if {![regexp {\nset buffer_names \{\n(.*?)\n\}\n} $class_source -> class_rules] || [llength $class_rules] % 3} {
    fail "cannot read the buffer rules of scripts/cell_classes.tcl"
    finish
}
proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}
set class_buffers [dict create]
set class_all_area 0.0
foreach inst [$block getInsts] {
    if {[cell_function [$inst getMaster]] eq ""} continue
    foreach {class rule pattern} $class_rules {
        if {[regexp $pattern [$inst getName]]} {
            if {$class eq "clock_tree"} {
                dict set class_buffers [$inst getName] $inst
                set class_all_area [expr {$class_all_area + [master_area [$inst getMaster]]}]
            }
            break
        }
    }
}
set class_all_count [dict size $class_buffers]
set tree_count 0
set tree_area 0.0
dict for {name cell} $cells {
    lassign $cell role section level inst
    if {$role eq "gate"} continue
    incr tree_count
    set tree_area [expr {$tree_area + [master_area [$inst getMaster]]}]
    if {![dict exists $class_buffers $name]} {
        fail "tree buffer $name is not in the clock-tree class of scripts/cell_classes.tcl"
    }
}

# Trace the other clocks
set other_count 0
set other_area 0.0
set other_clocks {}
set other_gates [dict create]
set other_cells {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {$clock_name eq "core_clk"} continue
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        lappend other_clocks $clock_name
        set pending [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                set master [$inst getMaster]
                if {[cell_function $master] eq "" && [$master findMTerm GCLK] eq "NULL"} continue
                if {[dict exists $class_buffers $name] && ![dict exists $cells $name]} {
                    incr other_count
                    set other_area [expr {$other_area + [master_area $master]}]
                    dict unset class_buffers $name
                    lappend other_cells $name
                }
                if {[$master findMTerm GCLK] ne "NULL" && ![dict exists $cells $name]} {
                    dict set other_gates $name [master_area $master]
                    lappend other_cells $name
                }
                set output [output_net $inst]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
}
set class_count 0
set class_area 0.0
set stray {}
dict for {name inst} $class_buffers {
    if {[dict exists $cells $name]} {
        incr class_count
        set class_area [expr {$class_area + [master_area [$inst getMaster]]}]
    } else {
        lappend stray $name
    }
}
foreach name [lrange $stray 0 9] {
    fail "clock-tree buffer $name is on no clock's tree"
}
if {[llength $stray] > 10} {
    fail "[expr {[llength $stray] - 10}] more clock-tree buffers on no clock's tree"
}
if {$class_count != $tree_count || abs($class_area - $tree_area) > 0.005} {
    fail [format "core_clk holds %d tree buffers of %.2f um2, the clock-tree class %d of %.2f um2 on it" \
        $tree_count $tree_area $class_count $class_area]
}

# Check every clock gate
set stray_gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [dict exists $cells $name] || [dict exists $other_gates $name]} continue
    lappend stray_gates $name
}
foreach name [lrange $stray_gates 0 9] {
    fail "clock gate $name is on no clock's tree"
}
if {[llength $stray_gates] > 10} {
    fail "[expr {[llength $stray_gates] - 10}] more clock gates on no clock's tree"
}

# Find each corner's parasitics
# A sign-off SPEF is taken for a corner when one exists in the sign-off folder, else the flow's own extraction.
proc spef_files {folder} {
    set found [glob -nocomplain -directory $folder -types f *.spef]
    foreach child [glob -nocomplain -directory $folder -types d *] {
        lappend found {*}[spef_files $child]
    }
    return $found
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set signoff_spefs {}
if {![file isdirectory $signoff_dir]} {
    fail "missing sign-off folder $signoff_dir"
} else {
    set signoff_spefs [spef_files $signoff_dir]
}
set sources [dict create]
foreach corner $corners {
    regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail [dict get $cell_libs $corner]] {\1} corner_tag
    set matches [lsearch -all -inline -glob $signoff_spefs */$corner_tag*.spef]
    set preferred [lsearch -all -inline -exact $matches [file join $signoff_dir parasitics $corner_tag.spef]]
    if {[llength $preferred] == 1} {
        set matches $preferred
    }
    if {[llength $matches] > 1} {
        fail "[llength $matches] SPEF files of $corner_tag in $signoff_dir: [join $matches {, }]"
        set matches {}
    }
    if {[llength $matches] == 1} {
        dict set sources $corner [list signoff [lindex $matches 0]]
    } elseif {$routed} {
        dict set sources $corner [list extraction ""]
    } else {
        dict set sources $corner [list placement ""]
    }
}

# Check the sign-off layout
# Sign-off extracts its own copy of the layout, so the copy must equal the database for its SPEF to apply.
if {[llength [lsearch -all -index 0 [dict values $sources] signoff]]} {
    set signoff_layout [file join $signoff_dir layout final.odb]
    if {![file isfile $signoff_layout]} {
        fail "missing $signoff_layout, the layout of the sign-off parasitics"
    } elseif {[catch {exec cmp -s $signoff_layout $database}]} {
        fail "$signoff_layout differs from $database, so its parasitics are of another layout"
    }
}

# Read or extract parasitics
# read_spef warns of SPEF nets that the database lacks, so its messages are kept and checked.
if {!$routed} {
    source $platform_rc
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layers $clock_rc_layers
    estimate_parasitics -placement
}
set parasitics_labels [dict create]
set extracted_scale ""
foreach corner $corners {
    lassign [dict get $sources $corner] kind path
    switch -- $kind {
        signoff {
            progress "reading $path for the $corner corner"
            set label "sign-off SPEF $path"
        }
        extraction {
            # Extract once, scale per corner
            if {$extracted_scale eq ""} {
                progress "extracting the routed wires"
                extract_parasitics -ext_model_file $extraction_rules
                set extracted_scale 1.0
            }
            set scale [expr {[dict exists $capacitance_scales $corner] ? [dict get $capacitance_scales $corner] : 1.0}]
            if {$scale != $extracted_scale} {
                set factor [expr {$scale / $extracted_scale}]
                adjust_rc -gndc_factor $factor -cc_factor $factor
                set extracted_scale $scale
            }
            close [file tempfile path clock_tree_$corner.spef]
            progress "writing $path"
            write_spef $path
            set label [format "the flow's extraction with %s, wire capacitance scaled by %.2f" [file tail $extraction_rules] $scale]
        }
        placement {
            dict set parasitics_labels $corner "placement estimates, the database is not routed"
            continue
        }
    }
    utl::teeStringBegin
    set spef_error [catch {read_spef -corner $corner $path} spef_read]
    set spef_messages [utl::teeStringEnd]
    if {$kind eq "extraction"} {
        file delete $path
    }
    if {$spef_error || $spef_read ne "1"} {
        fail "read_spef of $path gave '$spef_read'"
    }
    set complaints [lsearch -all -inline -regexp [split $spef_messages \n] {^\[(WARNING|ERROR)}]
    foreach line [lrange $complaints 0 9] {
        fail "read_spef: $line"
    }
    if {[llength $complaints] > 10} {
        fail "read_spef: [expr {[llength $complaints] - 10}] more messages"
    }
    dict set parasitics_labels $corner $label
}
dict for {corner label} $parasitics_labels {
    progress "$corner corner: $label"
}

# Measure net capacitance
# Pin capacitance is split by the role of each load with Liberty's worse edge of each pin. The timer takes the worse
# edge of the whole net, so its sum must lie between the pins' better and worse edges.
proc pin_capacitance {iterm scene side} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set port [$pin liberty_port]
    if {$port eq "NULL" || $port eq ""} { return "" }
    return [$port capacitance $scene $side]
}
set net_caps [dict create]
set cap_totals [dict create]
foreach corner $corners {
    set scene [dict get $scenes $corner]
    foreach part {buffer_pins sink_pins diode_pins wire} { dict set cap_totals $corner $part 0.0 }
    dict for {name section} $tree_nets {
        set net [sta::find_net $name]
        set pin_cap [$net pin_capacitance $scene max]
        set wire_cap [$net wire_capacitance $scene max]
        dict set net_caps $corner $name [list $pin_cap $wire_cap]
        set db_net [$block findNet $name]
        if {$wire_cap <= 0.0 && [load_count $db_net] > 0} {
            fail "net $name has no wire capacitance at the $corner corner"
        }
        set split [dict create buffer_pins 0.0 sink_pins 0.0 diode_pins 0.0]
        set better_sum 0.0
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cap [pin_capacitance $iterm $scene max]
            set better [pin_capacitance $iterm $scene min]
            if {$cap eq "" || $better eq ""} {
                fail "no Liberty capacitance for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                continue
            }
            set better_sum [expr {$better_sum + $better}]
            set load [[$iterm getInst] getName]
            if {[dict exists $diodes $load]} {
                set part diode_pins
            } elseif {[dict exists $cells $load] && [lindex [dict get $cells $load] 0] ne "gate"} {
                set part buffer_pins
            } else {
                set part sink_pins
            }
            dict set split $part [expr {[dict get $split $part] + $cap}]
        }
        set split_sum [tcl::mathop::+ {*}[dict values $split]]
        if {$pin_cap < $better_sum * 0.999 - 1e-18 || $pin_cap > $split_sum * 1.001 + 1e-18} {
            fail [format "net %s: Liberty pins add up to %.3f to %.3f fF, the timer gives %.3f fF at the %s corner" \
                $name [expr {$better_sum * 1e15}] [expr {$split_sum * 1e15}] [expr {$pin_cap * 1e15}] $corner]
        }
        foreach part {buffer_pins sink_pins diode_pins} {
            dict set cap_totals $corner $part [expr {[dict get $cap_totals $corner $part] + [dict get $split $part]}]
        }
        dict set cap_totals $corner wire [expr {[dict get $cap_totals $corner wire] + $wire_cap}]
    }
}

# Give minimum, mean and maximum
proc spread {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Tabulate the levels
progress "tabulating levels"
set section_order {trunk macro register gated}
set section_labels [dict create trunk "trunk" macro "macro branch" register "register tree" gated "gated subtrees"]
set rows [dict create]
dict for {name cell} $cells {
    lassign $cell role section level inst output
    set master [$inst getMaster]
    set function [expr {$role eq "gate" ? "gate" : [cell_function $master]}]
    set fanout [load_count $output]
    lassign [expr {$output eq "NULL" ? {0.0 0.0} : [dict get $net_caps typ [$output getName]]}] pin_cap wire_cap
    dict lappend rows [list [lsearch $section_order $section] $level $role [$master getName] $function] \
        [list $fanout $pin_cap $wire_cap]
}
set table_format "%-15s %5s %-12s %-14s %-8s %6s %16s %10s %10s %10s"
set lines {}
lappend lines "Clock tree of core_clk in $database" \
    "Level is the depth in buffers below the section's root net: the port for the trunk, core_clk_tap for the register" \
    "tree, each gate's output for the gated subtrees and core_clk_macro for the macro branch (its driver at level 0)." \
    "Capacitance is that of the nets that the cells drive, at the typical corner, in fF." "" "Parasitics"
foreach corner $corners {
    lappend lines "  $corner: [dict get $parasitics_labels $corner]"
}
lappend lines "" [format $table_format section level role master kind cells "fanout min/mean/max" "pin cap" "wire cap" "total cap"]
proc row_line {section level role master function entries} {
    set fanouts [lmap entry $entries {lindex $entry 0}]
    lassign [spread $fanouts] low mean high
    set pin_cap 0.0
    set wire_cap 0.0
    foreach entry $entries {
        set pin_cap [expr {$pin_cap + [lindex $entry 1]}]
        set wire_cap [expr {$wire_cap + [lindex $entry 2]}]
    }
    return [format $::table_format $section $level $role $master $function [llength $entries] \
        [format "%d/%.1f/%d" $low $mean $high] [format %.1f [expr {$pin_cap * 1e15}]] \
        [format %.1f [expr {$wire_cap * 1e15}]] [format %.1f [expr {($pin_cap + $wire_cap) * 1e15}]]]
}
set keys [lsort -dictionary [dict keys $rows]]
foreach section_index [lsort -unique -integer [lmap key $keys {lindex $key 0}]] {
    set section [dict get $section_labels [lindex $section_order $section_index]]
    set section_keys [lsearch -all -inline -exact -index 0 $keys $section_index]
    foreach level [lsort -unique -integer [lmap key $section_keys {lindex $key 1}]] {
        set level_entries {}
        set kinds [dict create buffer 0 inverter 0 gate 0]
        foreach key [lsearch -all -inline -exact -index 1 $section_keys $level] {
            lassign $key - - role master function
            set entries [dict get $rows $key]
            lappend lines [row_line $section $level [dict get $role_labels $role] $master $function $entries]
            lappend level_entries {*}$entries
            dict incr kinds $function [llength $entries]
        }
        set summary {}
        dict for {kind count} $kinds {
            if {$count} { lappend summary "$count $kind[expr {$count == 1 ? "" : "s"}]" }
        }
        lappend lines "[row_line $section $level total "" "" $level_entries]  [join $summary {, }]"
    }
}

# Count the subtree roots
set root_masters [dict create]
set bare_gates 0
dict for {name cell} $cells {
    lassign $cell role section level inst output
    if {$role ne "gate"} continue
    set buffered 0
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $cells [$load getName]]} continue
        set load_role [lindex [dict get $cells [$load getName]] 0]
        dict lappend root_masters [list [dict get $role_labels $load_role] [[$load getMaster] getName]] [$load getName]
        if {$load_role ne "dummy_load"} { set buffered 1 }
    }
    if {!$buffered} { incr bare_gates }
}
set root_count [tcl::mathop::+ 0 {*}[lmap names [dict values $root_masters] {llength $names}]]
lappend lines "" "Subtree roots, buffers driven by a gate's output: $root_count under [dict get $role_counts gate] clock gates"
foreach key [lsort [dict keys $root_masters]] {
    lappend lines [format "  %-14s %-18s %6d" {*}$key [llength [dict get $root_masters $key]]]
}
lappend lines "  $bare_gates gates drive their registers with no buffer"
set flop_sections [dict create register 0 gated 0]
dict for {name sink} $sinks {
    lassign $sink kind section
    if {$kind eq "flop"} { dict incr flop_sections $section }
}
lappend lines "  [dict get $flop_sections gated] flops in the gated subtrees, [dict get $flop_sections register] in the register tree"

# Measure slew at the sinks
progress "measuring slew and insertion"
proc sink_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "the timer has no pin $name"
        return ""
    }
    return $pin
}
set slews [dict create]
dict for {name sink} $sinks {
    set pin [sink_pin $name]
    if {$pin eq ""} continue
    set vertex [lindex [$pin vertices] 0]
    foreach corner $corners {
        set worst ""
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge [list [dict get $scenes $corner]] max 0 6]
            if {![string is double -strict $value]} {
                fail "unparsed $edge slew '$value' at $name, $corner corner"
                continue
            }
            if {$worst eq "" || $value > $worst} { set worst $value }
        }
        if {$worst ne ""} {
            dict lappend slews [list $corner [lindex $sink 0]] $worst
        }
    }
}
set sink_labels [dict create flop "flop CLK" gate "gate CLK" macro "macro A_CLK/B_CLK"]
lappend lines "" "Slew at the sinks, worse of rise and fall, late, in ps" \
    [format "%-20s %6s %10s %10s %10s %10s" sinks pins "typ mean" "typ max" "slow mean" "slow max"]
foreach kind {flop gate macro} {
    set figures {}
    foreach corner $corners {
        if {![dict exists $slews [list $corner $kind]]} {
            fail "no slew at the $kind clock pins at the $corner corner"
            lappend figures - -
            continue
        }
        lassign [spread [dict get $slews [list $corner $kind]]] low mean high
        lappend figures [format %.1f [expr {$mean * 1e3}]] [format %.1f [expr {$high * 1e3}]]
    }
    lappend lines [format "%-20s %6d %10s %10s %10s %10s" [dict get $sink_labels $kind] [dict get $sink_counts $kind] {*}$figures]
}

# Measure insertion
# report_arrival gives each clock edge's arrival at one scene as min:max, and the rising edge's late arrival is kept.
set arrivals [dict create]
dict for {name sink} $sinks {
    set pin [sink_pin $name]
    if {$pin eq ""} continue
    sta::redirect_string_begin
    report_arrival -scene slow -digits 4 $pin
    set text [sta::redirect_string_end]
    set arrival ""
    foreach line [split [string trim $text] \n] {
        if {[regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_min rise_max fall_min fall_max]} {
            if {$clock eq "core_clk" && $edge eq "^"} { set arrival $rise_max }
        } else {
            fail "unparsed arrival line at $name: '$line'"
        }
    }
    if {![string is double -strict $arrival]} {
        fail "no core_clk arrival at $name at the slow corner"
        continue
    }
    dict set arrivals $name $arrival
}
set arrival_lists [dict create flop {} gate {} macro {}]
dict for {name arrival} $arrivals {
    dict lappend arrival_lists [lindex [dict get $sinks $name] 0] $arrival
}
lappend lines "" "Insertion at the slow corner, late arrival of the rising edge with derates, in ns" \
    [format "%-20s %6s %8s %8s %8s" sinks pins min mean max]
foreach kind {flop gate macro} {
    set values [dict get $arrival_lists $kind]
    if {![llength $values]} continue
    lassign [spread $values] low mean high
    lappend lines [format "%-20s %6d %8.3f %8.3f %8.3f" [dict get $sink_labels $kind] [llength $values] $low $mean $high]
}
set register_mean [lindex [spread [dict get $arrival_lists flop]] 1]

# List the subtrees by latency
# A subtree is a gate's fanout, and the flops that the register tree clocks with no gate form one more. Each row gives
# the gate's clock pin arrival, the spread of its flops and the cells at its root and its leaves.
set subtree_flops [dict create]
dict for {name sink} $sinks {
    lassign $sink kind section level iterm owner
    if {$kind ne "flop" || ![dict exists $arrivals $name]} continue
    dict lappend subtree_flops $owner [list [dict get $arrivals $name] $level]
}
set subtree_cells [dict create]
dict for {name cell} $cells {
    lassign $cell role section level inst output owner
    if {$role eq "gate" || $section ni {register gated}} continue
    set drives_flop 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [dict exists $sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
            if {[lindex [dict get $sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0] eq "flop"} { set drives_flop 1 }
        }
    }
    set master [[$inst getMaster] getName]
    if {$level == 1 && $section eq "gated"} { dict lappend subtree_cells [list $owner root] $master }
    if {$drives_flop} { dict lappend subtree_cells [list $owner leaf] $master }
}
proc cell_summary {masters} {
    set counts [dict create]
    foreach master $masters { dict incr counts [regsub {^sg13g2_} $master ""] }
    return [join [lmap {master count} $counts {string cat $count x $master}] ,]
}
set flop_values [dict get $arrival_lists flop]
set worst_flop [tcl::mathfunc::max {*}$flop_values]
set first_flop [tcl::mathfunc::min {*}$flop_values]
set subtree_rows {}
dict for {owner entries} $subtree_flops {
    lassign [spread [lmap entry $entries {lindex $entry 0}]] low mean high
    set depth [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set gate_arrival [expr {$owner eq "" ? "" : [dict get $arrivals "$owner/CLK"]}]
    lappend subtree_rows [list $owner [llength $entries] $gate_arrival $low $mean $high $depth]
}
set subtree_format "%-58s %5s %8s %8s %8s %8s %6s  %s"
lappend lines "" "Subtrees at the slow corner, by their latest flop, in ns; 'own' is the mean flop arrival less the gate's" \
    [format $subtree_format subtree flops gate min mean max levels "root cells / leaf cells (own delay)"]
foreach row [lsort -real -decreasing -index 5 $subtree_rows] {
    lassign $row owner count gate_arrival low mean high depth
    set label [expr {$owner eq "" ? "register tree, no gate" : [string map {\\ ""} $owner]}]
    set roots [expr {[dict exists $subtree_cells [list $owner root]] ? [cell_summary [dict get $subtree_cells [list $owner root]]] : "-"}]
    set leaves [expr {[dict exists $subtree_cells [list $owner leaf]] ? [cell_summary [dict get $subtree_cells [list $owner leaf]]] : "-"}]
    set own [expr {$gate_arrival eq "" ? "" : [format " (%.3f)" [expr {$mean - $gate_arrival}]]}]
    set gate_text -
    if {$gate_arrival ne ""} { set gate_text [format %.3f $gate_arrival] }
    lappend lines [format $subtree_format $label $count $gate_text \
        [format %.3f $low] [format %.3f $mean] [format %.3f $high] $depth "$roots / $leaves$own"]
}
# Count what a balance needs
# Each window below the worst flop gives the subtrees whose earliest flop lies outside it and the delay they lack.
lappend lines "" [format "Subtree balance: flops %.3f to %.3f ns, spread %.3f ns, %d subtrees" $first_flop $worst_flop \
    [expr {$worst_flop - $first_flop}] [llength $subtree_rows]]
foreach window {0.30 0.25 0.20} {
    set short 0
    set lacking 0.0
    set late 0
    foreach row $subtree_rows {
        lassign $row owner count gate_arrival low mean high
        if {$low < $worst_flop - $window} {
            incr short
            set lacking [expr {$lacking + ($worst_flop - $window - $low)}]
        }
    }
    lappend lines [format "  window %.2f ns: %3d subtrees start earlier, lacking %.3f ns in all (%.3f ns mean)" $window $short \
        $lacking [expr {$short ? $lacking / $short : 0.0}]]
}
foreach margin {0.05 0.10} {
    set late 0
    set late_flops 0
    foreach row $subtree_rows {
        lassign $row owner count gate_arrival low mean high
        if {$high > $worst_flop - $margin} {
            incr late
            incr late_flops $count
        }
    }
    lappend lines [format "  within %.2f ns of the worst flop: %d subtrees, %d flops" $margin $late $late_flops]
}
lappend lines "" [format "Macro lead, the mean flop arrival (%.3f ns) less the macro's later clock pin, in ns" $register_mean] \
    [format "%-44s %8s %8s %8s" macro A_CLK B_CLK lead]
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}
foreach macro [lsort $macro_names] {
    set times {}
    foreach pin $macro_clock_pins {
        set name "$macro/$pin"
        if {[dict exists $arrivals $name]} {
            lappend times [dict get $arrivals $name]
        } else {
            fail "no arrival at macro clock pin $name"
            lappend times ""
        }
    }
    if {"" in $times} continue
    lappend lines [format "%-44s %8.3f %8.3f %8.3f" [string map {\\ ""} $macro] {*}$times [expr {$register_mean - [tcl::mathfunc::max {*}$times]}]]
}

# Sum the sign-off power
# Sign-off writes each instance's power to power/instances.tsv and its totals to report.json.
progress "reading the sign-off power"
set power_lines {}
set power_file [file join $signoff_dir power instances.tsv]
set power_report [file join $signoff_dir report.json]
set power_ready 1
foreach file [list $power_file $power_report] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
        set power_ready 0
    }
}
if {$power_ready} {
    set handle [open $power_file]
    set power_text [read $handle]
    close $handle
    set power_rows [split [string trimright $power_text \n] \n]
    set header [split [lindex $power_rows 0] \t]
    set columns [dict create]
    set index 0
    foreach field $header {
        set field [string tolower [string trim $field]]
        foreach {column pattern} {name {^(instance|name)$} internal {^internal} switching {^switching} leakage {^leakage}} {
            if {[regexp $pattern $field]} { dict set columns $column $index }
        }
        incr index
    }
    set units [dict create mw 1.0 uw 1e-3 nw 1e-6 w 1e3]
    set scale ""
    foreach field $header {
        if {[regexp -nocase {[_ (](mw|uw|nw|w)\)?$} [string trim $field] -> unit]} {
            set unit_scale [dict get $units [string tolower $unit]]
            if {$scale ne "" && $scale != $unit_scale} { set scale mixed }
            if {$scale eq ""} { set scale $unit_scale }
        }
    }
    if {[dict size $columns] != 4 || $scale eq "" || $scale eq "mixed"} {
        fail "unparsed header of $power_file: '[lindex $power_rows 0]'"
        set power_ready 0
    }
}
if {$power_ready} {
    set power [dict create]
    set line_number 1
    foreach row [lrange $power_rows 1 end] {
        incr line_number
        set fields [split $row \t]
        set values {}
        set parsed [expr {[llength $fields] == [llength $header]}]
        foreach column {internal switching leakage} {
            set value [lindex $fields [dict get $columns $column]]
            if {![string is double -strict $value]} { set parsed 0 }
            lappend values $value
        }
        if {!$parsed} {
            fail "unparsed line $line_number of $power_file: '$row'"
            continue
        }
        dict set power [string map {\\ ""} [lindex $fields [dict get $columns name]]] [lmap value $values {expr {$value * $scale}}]
    }
    set groups [dict create]
    set missing_power {}
    # Match names without escapes
    dict for {name cell} $cells {
        set role [lindex $cell 0]
        set name [string map {\\ ""} $name]
        if {![dict exists $power $name]} {
            lappend missing_power $name
            continue
        }
        dict lappend groups $role [dict get $power $name]
    }
    set other_entries {}
    foreach name $other_cells {
        set name [string map {\\ ""} $name]
        if {![dict exists $power $name]} {
            lappend missing_power $name
            continue
        }
        lappend other_entries [dict get $power $name]
    }
    foreach name [lrange $missing_power 0 9] {
        fail "$name is missing from $power_file"
    }
    if {[llength $missing_power] > 10} {
        fail "[expr {[llength $missing_power] - 10}] more clock cells missing from $power_file"
    }

    # Read the sign-off totals
    set figures {}
    if {[catch {
        set handle [open $power_report]
        set report_data [json::json2dict [read $handle]]
        close $handle
        set figures [dict get $report_data figures]
    } message]} {
        fail "unparsed $power_report: $message"
    }
    set signoff_power [dict create]
    foreach key {clock_power_mw internal_power_mw switching_power_mw} {
        if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
            fail "no figure $key in $power_report"
            continue
        }
        dict set signoff_power $key [dict get $figures $key]
    }

    set power_format "%-26s %6s %10s %10s %10s %10s"
    lappend power_lines "" "Power of the tree's cells from $power_file, in mW" \
        [format $power_format cells count internal switching leakage total]
    proc power_line {label entries} {
        set sums {0.0 0.0 0.0}
        foreach entry $entries {
            set sums [lmap sum $sums value $entry {expr {$sum + $value}}]
        }
        return [format $::power_format $label [llength $entries] {*}[lmap sum $sums {format %.3f $sum}] \
            [format %.3f [tcl::mathop::+ {*}$sums]]]
    }
    set tree_entries {}
    foreach role {trunk macro_root macro_delay tree_buffer dummy_load delay_buffer balance_delay} {
        if {![dict exists $groups $role]} continue
        lappend power_lines [power_line "  [dict get $role_labels $role]" [dict get $groups $role]]
        lappend tree_entries {*}[dict get $groups $role]
    }
    lappend power_lines [power_line "tree buffers" $tree_entries]
    if {[dict exists $groups gate]} {
        lappend power_lines [power_line "clock gates" [dict get $groups gate]]
        lappend tree_entries {*}[dict get $groups gate]
    }
    lappend power_lines [power_line "tree and gates" $tree_entries]
    lappend power_lines [power_line "[join $other_clocks {, }] tree and gates" $other_entries]
    lappend power_lines [power_line "all clock trees" [concat $tree_entries $other_entries]]
    if {[dict size $signoff_power] == 3} {
        set clock_sum 0.0
        foreach entry [concat $tree_entries $other_entries] {
            set clock_sum [expr {$clock_sum + [tcl::mathop::+ {*}$entry]}]
        }
        lappend power_lines [format "Sign-off figures: clock_power_mw %.3f (all clock trees %+.3f), internal_power_mw %.3f, switching_power_mw %.3f" \
            [dict get $signoff_power clock_power_mw] [expr {$clock_sum - [dict get $signoff_power clock_power_mw]}] \
            [dict get $signoff_power internal_power_mw] [dict get $signoff_power switching_power_mw]]
    }
} else {
    lappend power_lines "" "Power: not reported, the sign-off power files are missing"
}
lappend lines {*}$power_lines

# Add the totals
set gate_area 0.0
dict for {name cell} $cells {
    if {[lindex $cell 0] eq "gate"} {
        set gate_area [expr {$gate_area + [master_area [[lindex $cell 3] getMaster]]}]
    }
}
set total_format "  %-46s %6d %12.2f"
lappend lines "" [format "%-48s %6s %12s" Totals cells "area (um2)"] \
    [format $total_format "buffers and inverters on core_clk" $tree_count $tree_area] \
    [format $total_format "clock-tree buffers on [join $other_clocks {, }]" $other_count $other_area] \
    [format $total_format "clock-tree class of scripts/cell_classes.tcl" $class_all_count $class_all_area] \
    [format $total_format "clock gates on core_clk" [dict get $role_counts gate] $gate_area] \
    [format $total_format "clock gates on [join $other_clocks {, }]" [dict size $other_gates] \
        [tcl::mathop::+ 0.0 {*}[dict values $other_gates]]]
lappend lines "" "Clock capacitance, pins by Liberty's worse edge, in fF" \
    [format "  %-18s %12s %12s %12s %12s %12s" "corner" "buffer pins" "sink pins" "diode pins" "wire" total]
foreach corner $corners {
    set parts [lmap part {buffer_pins sink_pins diode_pins wire} {dict get $cap_totals $corner $part}]
    lappend lines [format "  %-18s %12.1f %12.1f %12.1f %12.1f %12.1f" $corner {*}[lmap part $parts {expr {$part * 1e15}}] \
        [expr {[tcl::mathop::+ {*}$parts] * 1e15}]]
}
lappend lines "  [dict size $diodes] antenna diodes on the tree's nets count as pin capacitance and not as fanout"
lappend lines "" [format "Run time %d s" [expr {[clock seconds] - $start_time}]]
foreach message $failures {
    lappend lines "FAIL $message"
}

# Write the table
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
foreach line $lines {
    puts $line
}
progress "wrote $report"
finish
