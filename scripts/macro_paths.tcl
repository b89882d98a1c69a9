# Macro path timing

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
source scripts/used_spares.tcl
set_thread_count $threads

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "Macro paths: FAIL $message"
}
proc finish {} {
    global failures
    if {[llength $failures]} {
        puts "Macro paths: MACRO PATHS FAIL with [llength $failures] failures"
        exit 1
    }
    puts "Macro paths: MACRO PATHS PASS"
    exit 0
}

# Limits in ns
set setup_limit [expr {[info exists ::env(SETUP_LIMIT)] ? $::env(SETUP_LIMIT) : 0.40}]
set hold_limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 0.05}]

# Macro pin groups
# Each group names the macro pins by pattern. Port A writes and port B reads. A_DLY and B_DLY have no setup or hold
# arc in the kit's Liberty, so no group takes them.
set macro_groups [dict create \
    "read data" [list output {B_DOUT\[\d+\]}] \
    "port-A address" [list input {A_ADDR\[\d+\]}] \
    "port-A write data" [list input {A_DIN\[\d+\]} {A_BM\[\d+\]}] \
    "port-A enables" [list input A_WEN A_MEN A_REN] \
    "port-B address" [list input {B_ADDR\[\d+\]}] \
    "port-B enables" [list input B_WEN B_MEN B_REN]]
if {[info exists ::env(MACRO_GROUPS)]} {
    source $::env(MACRO_GROUPS)
}

# Pick the database, the corner and the parasitics
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/macro_paths_$corner.rpt"}]
puts "Macro paths: $database at the $corner corner, setup limit $setup_limit ns, hold limit $hold_limit ns"
if {$corner ni $repair_corners} {
    fail "CORNER must be one of $repair_corners, not '$corner'"
    finish
}
if {![file isfile $database] || ![file readable $database]} {
    fail "cannot read $database"
    finish
}
if {![info exists ::env(SPEF)]} {
    fail "no SPEF named for the $corner corner"
    finish
}
set parasitics $::env(SPEF)
if {![file isfile $parasitics] || ![file readable $parasitics]} {
    fail "cannot read SPEF '$parasitics'"
    finish
}
set sides [expr {$corner eq "slow" ? {max min} : {min}}]

# Read the spares that a patch uses, traced as the design's flops
if {[catch {read_used_spares} used_spares]} {
    fail $used_spares
    finish
}
if {[dict size $used_spares]} {
    puts "Macro paths: [dict size $used_spares] used spares from $::env(USED_SPARES)"
}

# Read the layout, the corner's views and the functional constraints
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
    finish
}
define_corners $corner
read_libraries $corner
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "Macro paths: read [dict get $sdc_files func] for the $corner corner"
foreach problem [check_used_spares $block $used_spares] {
    fail $problem
}

# Read the SPEF and keep what the reader says
# read_spef warns of SPEF nets that the database lacks but says nothing of nets that the SPEF lacks, so its messages
# and the annotation report are both checked.
utl::teeStringBegin
set spef_error [catch {read_spef $parasitics} spef_read]
set spef_messages [utl::teeStringEnd]
if {$spef_error || $spef_read ne "1"} {
    fail "read_spef of $parasitics gave '$spef_read'"
    finish
}
set complaints [lsearch -all -inline -regexp [split $spef_messages \n] {^\[(WARNING|ERROR)}]
foreach line [lrange $complaints 0 9] {
    fail "read_spef: $line"
}
if {[llength $complaints] > 10} {
    fail "read_spef: [expr {[llength $complaints] - 10}] more messages"
}
puts "Macro paths: read $parasitics"

# Trace every clock sink back to its port
set clock_set [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_set [$net getName] 1 }
}
lassign [clock_sinks] flop_pins macro_pins
# A free spare flip-flop's clock pin is tied low and is no sink; the spare report checks its tie
set flop_pins [dict filter $flop_pins script {name pin} {expr {![free_spare_pin $name $used_spares]}}]
set traced [dict create]
set untraced {}
dict for {name pin} [dict merge $flop_pins $macro_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set reached 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $traced [$net getName]]} {
            set reached 1
            break
        }
        dict set traced [$net getName] 1
        dict set clock_set [$net getName] 1
        if {"INPUT" in [lmap bterm [$net getBTerms] {$bterm getIoType}]} {
            set reached 1
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set clock_input [[$driver getInst] findITerm CLK]
        if {$clock_input eq "NULL"} { set clock_input [[$driver getInst] findITerm A] }
        if {$clock_input eq "NULL"} break
        set net [$clock_input getNet]
    }
    if {!$reached} { lappend untraced $name }
}
foreach name [lrange $untraced 0 9] {
    fail "cannot trace the clock of $name back to a port"
}
if {[llength $untraced] > 10} {
    fail "[expr {[llength $untraced] - 10}] more clock pins not traced"
}

# Collect the macros and the nets at their signal pins
set macro_nets [dict create]
set macros [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} continue
    dict set macros [get_full_name $cell] [list $inst $cell]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        dict set macro_nets [$net getName] 1
    }
}
if {![dict size $macros]} {
    fail "no macros in $database"
    finish
}

# Check that every clock net and every macro net has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "unparsed parasitic annotation report: [string range [string trim $annotation] 0 200]"
    set listed 0
}
set partial 0
regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial
set named 0
set bare_clocks {}
set bare_macro_nets {}
set bare_other 0
foreach line [split $annotation \n] {
    # Drivers are indented by one space, the unannotated loads of a partial net by two.
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr named
    if {[llength [get_pins -quiet $name]]} {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    } elseif {[$block findBTerm $name] ne "NULL"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        fail "unparsed driver $name in the parasitic annotation report"
        continue
    }
    if {$net eq "NULL"} continue
    if {[dict exists $clock_set [$net getName]]} {
        lappend bare_clocks [$net getName]
    } elseif {[dict exists $macro_nets [$net getName]]} {
        lappend bare_macro_nets [$net getName]
    } else {
        incr bare_other
    }
}
if {$named != $listed + $partial} {
    fail "the parasitic annotation report counts [expr {$listed + $partial}] drivers but names $named"
}
foreach name [lrange $bare_clocks 0 19] {
    fail "clock net $name lacks parasitics in $parasitics"
}
if {[llength $bare_clocks] > 20} {
    fail "[expr {[llength $bare_clocks] - 20}] more clock nets lacking parasitics"
}
foreach name [lrange $bare_macro_nets 0 19] {
    fail "macro net $name lacks parasitics in $parasitics"
}
if {[llength $bare_macro_nets] > 20} {
    fail "[expr {[llength $bare_macro_nets] - 20}] more macro nets lacking parasitics"
}
puts [format "Macro paths: %d clock nets and %d macro nets, %d and %d without parasitics, %d other drivers without" \
    [dict size $clock_set] [dict size $macro_nets] [llength $bare_clocks] [llength $bare_macro_nets] $bare_other]

# Sort each master's pins by their Liberty arcs
# Inputs with both a setup and a hold arc are checked, outputs with a clock-to-output arc are launched.
set masters [lsort -unique [lmap {name objects} $macros {[[lindex $objects 0] getMaster] getName}]]
set checked_pins [dict create]
set launched_pins [dict create]
foreach master $masters {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {$lib_cell eq ""} {
        fail "no Liberty view of $master at the $corner corner"
        continue
    }
    set roles [dict create]
    foreach arc_set [lindex [get_timing_edges -of_objects $lib_cell] 0] {
        dict lappend roles [get_name [$arc_set to]] [$arc_set role]
    }
    dict set checked_pins $master {}
    dict set launched_pins $master {}
    dict for {pin pin_roles} $roles {
        if {"setup" in $pin_roles && "hold" in $pin_roles} { dict lappend checked_pins $master $pin }
        if {"Reg Clk to Q" in $pin_roles} { dict lappend launched_pins $master $pin }
    }
    foreach kind {checked launched} {
        set pins [dict get [set ${kind}_pins] $master]
        set families [lsort -unique [lmap pin $pins {regsub {\[\d+\]$} $pin {}}]]
        puts [format "Macro paths: %s, %d %s pins: %s" $master [llength $pins] $kind [join $families " "]]
    }
}

# Tell a pin held by a tie cell or left unloaded from a driven one
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
proc pin_state {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return open }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { return unloaded }
    if {[$net getSigType] in {POWER GROUND}} { return tied }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $::tie_masters} { return tied }
    }
    return driven
}

# Assign every macro pin to its group
# A fault in a master's pins is reported once, not at every instance.
set master_faults [dict create]
proc master_fail {master message} {
    if {[dict exists $::master_faults $message]} return
    dict set ::master_faults $message 1
    fail $message
}
set group_pins [dict create]
set tied_pins [dict create]
set unloaded_pins [dict create]
set group_names [dict keys $macro_groups]
dict for {name objects} $macros {
    lassign $objects inst cell
    set master [[$inst getMaster] getName]
    if {![dict exists $checked_pins $master]} continue
    set grouped [dict create]
    dict for {group definition} $macro_groups {
        set direction [lindex $definition 0]
        set patterns [lrange $definition 1 end]
        set known [dict get [expr {$direction eq "output" ? $launched_pins : $checked_pins}] $master]
        set matched 0
        set with_arcs 0
        set pins {}
        foreach pin [get_pins -of_objects $cell] {
            set iterm [sta::sta_to_db_pin $pin]
            set pin_name [[$iterm getMTerm] getName]
            set hit 0
            foreach pattern $patterns {
                if {[regexp "^$pattern\$" $pin_name]} { set hit 1 }
            }
            if {!$hit} continue
            incr matched
            dict set grouped $pin_name 1
            if {$pin_name ni $known} continue
            incr with_arcs
            # Search tied pins too, so that a group of tied pins finds no path and fails.
            switch [pin_state $iterm] {
                driven { lappend pins $pin }
                tied {
                    lappend pins $pin
                    dict lappend tied_pins $name $pin_name
                }
                unloaded { dict lappend unloaded_pins $name $pin_name }
            }
        }
        set arcs [expr {$direction eq "output" ? "a clock-to-output arc" : "setup and hold arcs"}]
        if {!$matched} {
            master_fail $master "$group: no pin of $master matches [join $patterns {, }]"
        } elseif {!$with_arcs} {
            master_fail $master "$group: no pin of $master matching [join $patterns {, }] has $arcs in its Liberty"
        } elseif {![llength $pins]} {
            fail "$group: no connected pin of $name with $arcs"
        }
        dict set group_pins $name $group $pins
    }

    # Check that no driven pin with an arc is left out
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} || [dict exists $grouped $pin_name]} continue
        set state [pin_state $iterm]
        set checked [expr {$pin_name in [dict get $checked_pins $master]}]
        if {$checked && $state eq "driven"} {
            fail "$name/$pin_name has setup and hold arcs and is driven but is in no group"
        } elseif {$checked && $state in {open unloaded}} {
            fail "$name/$pin_name has setup and hold arcs and is $state"
        } elseif {$pin_name in [dict get $launched_pins $master] && $state eq "driven"} {
            fail "$name/$pin_name drives a net but is in no group"
        } elseif {$state eq "tied"} {
            dict lappend tied_pins $name $pin_name
        } elseif {$state eq "unloaded"} {
            dict lappend unloaded_pins $name $pin_name
        }
    }
}

# List the tied and unloaded pins of every macro
# A bus held in part is listed with its bits.
proc pin_words {master pins} {
    set widths [dict create]
    foreach mterm [$master getMTerms] {
        dict incr widths [regsub {\[\d+\]$} [$mterm getName] {}]
    }
    set bits [dict create]
    foreach pin [lsort -dictionary $pins] {
        if {[regexp {^(.*)\[(\d+)\]$} $pin -> family bit]} {
            dict lappend bits $family $bit
        } else {
            dict set bits $pin {}
        }
    }
    set words {}
    dict for {family held} $bits {
        if {![llength $held] || [llength $held] == [dict get $widths $family]} {
            lappend words $family
        } else {
            lappend words "$family\[[join $held ,]\]"
        }
    }
    return [join $words " "]
}
set held_lines {}
foreach {kind held} [list tied $tied_pins unloaded $unloaded_pins] {
    dict for {name pins} $held {
        set line "$kind, not judged, $name: [pin_words [[lindex [dict get $macros $name] 0] getMaster] $pins]"
        lappend held_lines $line
        puts "Macro paths: $line"
    }
}

# Find the worst path of every group at every macro
puts "Macro paths: timing [dict size $macros] macros, [llength $group_names] groups, [join $sides { and }] paths"
set worst [dict create]
foreach name [dict keys $macros] {
    foreach group $group_names {
        if {![dict exists $group_pins $name $group]} continue
        set pins [dict get $group_pins $name $group]
        if {![llength $pins]} continue
        set direction [lindex [dict get $macro_groups $group] 0]
        foreach side $sides {
            set through [expr {$direction eq "output" ? "-through" : "-to"}]
            set paths [find_timing_paths $through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack]
            set best ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} continue
                if {$best eq "" || $slack < [lindex $best 0]} {
                    set start [get_full_name [get_property $path startpoint]]
                    set best [list $slack $start [get_full_name [get_property $path endpoint]]]
                }
            }
            if {$best eq ""} {
                fail "$group: no constrained [expr {$side eq "max" ? "setup" : "hold"}] path at $name"
                continue
            }
            dict set worst $group $name $side $best
        }
    }
}

# Compare every group with its limit
set lines {}
lappend lines "Macro paths at the $corner corner, $database, parasitics read from $parasitics"
lappend lines "Setup limit $setup_limit ns at the slow corner, hold limit $hold_limit ns at either corner"
foreach line $held_lines {
    lappend lines "Pins $line"
}
foreach group $group_names {
    if {![dict exists $worst $group]} {
        fail "$group: no path at any macro"
        continue
    }
    foreach side $sides {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set limit [expr {$side eq "max" ? $setup_limit : $hold_limit}]
        set overall ""
        dict for {name sides_found} [dict get $worst $group] {
            if {![dict exists $sides_found $side]} continue
            lassign [dict get $sides_found $side] slack start end
            set line [format "%-17s %-5s %+7.3f ns  %-38s from %s to %s" $group $check $slack $name $start $end]
            puts "Macro paths: $corner $line"
            lappend lines "  $line"
            if {$overall eq "" || $slack < [lindex $overall 0]} {
                set overall [list $slack $name $start $end]
            }
        }
        if {$overall eq ""} continue
        lassign $overall slack name start end
        set line [format "%-17s %-5s %+7.3f ns  worst at %s, from %s to %s" $group $check $slack $name $start $end]
        puts "Macro paths: $corner overall $line"
        lappend lines "Overall $line"
        if {$slack < $limit} {
            fail [format "%s %s %s %+.3f ns under %+.3f at %s, from %s to %s" \
                $corner $group $check $slack $limit $name $start $end]
        }
    }
}

# Measure the clock lead of every macro
set measured [measure_insertion]
foreach name [dict get $measured missing] {
    if {[string match "* registers" $name]} {
        fail "no registers with a clock arrival near [lindex $name 0]"
    } elseif {[dict exists $macro_pins $name]} {
        fail "no clock arrival at $name"
    }
}
print_insertion "Macro paths" $measured
dict for {name lead} [dict get $measured leads] {
    lappend lines [format "Lead %-38s clock %.3f, %4d registers mean %.3f, lead %.3f worst %.3f ns" \
        [string map {\\ {}} $name] [dict get $lead macro] [dict get $lead count] [dict get $lead register_mean] \
        [dict get $lead lead] [dict get $lead worst_lead]]
}

# Write the report
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
foreach message $failures {
    puts $handle "FAIL $message"
}
close $handle
puts "Macro paths: wrote $report"
finish
