# Clock insertion report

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
    puts "Insertion: FAIL $message"
}
proc finish {} {
    global failures
    if {[llength $failures]} {
        puts "Insertion: INSERTION CHECK FAIL with [llength $failures] failures"
        exit 1
    }
    puts "Insertion: INSERTION CHECK PASS"
    exit 0
}

# Pick the database, the corner, the parasitics and the limit
if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
} elseif {[file exists $build_dir/routed.odb]} {
    set database $build_dir/routed.odb
} else {
    set database $build_dir/cts.odb
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/insertion.rpt"}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : $insertion_limit}]
puts "Insertion: $database at the $corner corner, limit $limit ns"
if {$corner ni $repair_corners} {
    fail "CORNER must be one of $repair_corners, not '$corner'"
    finish
}
if {![file readable $database]} {
    fail "cannot read $database"
    finish
}

# A SPEF that is named must be read, so a missing one never falls back to extraction.
set spef_given [info exists ::env(SPEF)]
if {$spef_given} {
    set parasitics $::env(SPEF)
    if {![file isfile $parasitics] || ![file readable $parasitics]} {
        fail "cannot read SPEF '$parasitics'"
        finish
    }
}

# Read the spares that a patch uses, timed as the design's flops
if {[catch {read_used_spares} used_spares]} {
    fail $used_spares
    finish
}
if {[dict size $used_spares]} {
    puts "Insertion: [dict size $used_spares] used spares from $::env(USED_SPARES)"
}

read_db $database
define_corners $corner
read_libraries $corner
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach problem [check_used_spares $block $used_spares] {
    fail $problem
}

# Collect the nets from every clock sink back to its port
proc clock_nets {} {
    global block
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { dict set nets [$net getName] 1 }
    }
    lassign [clock_sinks] flops macros
    # A free spare flip-flop's clock pin is tied low and is no sink; the spare report checks its tie
    set flops [dict filter $flops script {name pin} {expr {![free_spare_pin $name $::used_spares]}}]
    set traced [dict create]
    set untraced {}
    dict for {name pin} [dict merge $flops $macros] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set reached 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            if {[dict exists $traced [$net getName]]} {
                set reached 1
                break
            }
            dict set traced [$net getName] 1
            dict set nets [$net getName] 1
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] >= 0} {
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
    return [list [dict keys $nets] $untraced]
}

if {$spef_given} {
    # Read the SPEF and keep what the reader says
    # read_spef warns of SPEF nets that the database lacks but says nothing of nets that the SPEF lacks,
    # so its messages and the annotation report are both checked.
    utl::teeStringBegin
    set spef_error [catch {read_spef $parasitics} spef_read]
    set spef_messages [utl::teeStringEnd]
    if {$spef_error || $spef_read ne "1"} {
        fail "read_spef of $parasitics gave '$spef_read'"
    }
    set complaints [lsearch -all -inline -regexp [split $spef_messages \n] {^\[(WARNING|ERROR)}]
    foreach line [lrange $complaints 0 9] {
        fail "read_spef: $line"
    }
    if {[llength $complaints] > 10} {
        fail "read_spef: [expr {[llength $complaints] - 10}] more messages"
    }

    # Check that every clock net has parasitics
    lassign [clock_nets] clock_names untraced
    foreach name [lrange $untraced 0 9] {
        fail "cannot trace the clock of $name back to a port"
    }
    if {[llength $untraced] > 10} {
        fail "[expr {[llength $untraced] - 10}] more clock pins not traced"
    }
    set clock_set [dict create]
    foreach name $clock_names { dict set clock_set $name 1 }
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
    set bare_data {}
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
        } elseif {"OUTPUT" in [lmap bterm [$net getBTerms] {$bterm getIoType}] || 1 in [lmap iterm [$net getITerms] {$iterm isInputSignal}]} {
            lappend bare_data [$net getName]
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
    puts [format "Insertion: %d clock nets, %d without parasitics, %d loaded data nets without parasitics%s" \
        [llength $clock_names] [llength $bare_clocks] [llength $bare_data] \
        [expr {[llength $bare_data] ? ", first [lindex $bare_data 0]" : ""}]]
    set source "parasitics read from $parasitics"
} else {
    # Extract a routed database, estimate a placed one
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set unrouted {}
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
                lappend unrouted [$net getName]
            }
        }
        foreach name $unrouted {
            fail "clock net $name has no routed wire"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $extraction_rules
        set spef $build_dir/insertion_$corner.spef
        write_spef $spef
        read_spef $spef
        set source "the flow's nominal extraction of the routed wires, an estimate"
    } else {
        source $platform_rc
        set_wire_rc -signal -layers $signal_rc_layers
        set_wire_rc -clock -layers $clock_rc_layers
        estimate_parasitics -placement
        set source "placement estimates, an estimate, the database is not routed"
    }
}
puts "Insertion: $corner corner, $source"

# Measure every clock sink
set measured [measure_insertion]
if {[dict get $measured flop_count] == 0} {
    fail "no flop clock pins found"
}
if {[dict get $measured macro_count] == 0} {
    fail "no macro clock pins found"
}
# A free spare flip-flop's clock pin is tied low, so it has no arrival; the spare report checks its tie
set spare_pins 0
foreach name [dict get $measured missing] {
    if {[free_spare_pin $name $used_spares]} {
        incr spare_pins
        continue
    }
    fail "no clock arrival at $name"
}
puts "Insertion: $spare_pins spare flip-flop clock pins, tied low, left out"
if {[dict size $used_spares]} {
    set used_pins [llength [lsearch -all -regexp [dict keys [dict get $measured flops]] "^${spare_prefix}"]]
    puts "Insertion: $used_pins used spare flip-flop clock pins measured as the design's"
}

# Compare every pin with the limit and list them all
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "Clock insertion at the $corner corner, late arrival with derates, limit $limit ns, $database, $source"
set over 0
foreach kind {flops macros} {
    set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $measured $kind]]
    foreach {name arrival} $ranked {
        puts $handle [format "%-6s %7.3f %s" $kind $arrival $name]
        if {$arrival > $limit} {
            incr over
            if {$over <= 20} {
                fail [format "%s %s at %.3f ns, over %.3f" [string trimright $kind s] $name $arrival $limit]
            }
        }
    }
}
close $handle
if {$over > 20} {
    fail "[expr {$over - 20}] more pins over $limit ns"
}
print_insertion "Insertion" $measured
puts "Insertion: wrote $report"
finish
