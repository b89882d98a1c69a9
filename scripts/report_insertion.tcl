# Clock insertion report

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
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

# Pick the database and the limit
if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
} elseif {[file exists $build_dir/routed.odb]} {
    set database $build_dir/routed.odb
} else {
    set database $build_dir/cts.odb
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : $insertion_limit}]
puts "Insertion: $database at the slow corner, limit $limit ns"
if {![file readable $database]} {
    fail "cannot read $database"
    finish
}

read_db $database
read_slow_libraries
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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
    set spef $build_dir/insertion_slow.spef
    write_spef $spef
    read_spef $spef
    puts "Insertion: parasitics extracted from the routed wires"
} else {
    source $platform_rc
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layers $clock_rc_layers
    estimate_parasitics -placement
    puts "Insertion: parasitics estimated from placement, the database is not routed"
}

# Measure every clock sink
set measured [measure_insertion]
if {[dict get $measured flop_count] == 0} {
    fail "no flop clock pins found"
}
if {[dict get $measured macro_count] == 0} {
    fail "no macro clock pins found"
}
foreach name [dict get $measured missing] {
    fail "no clock arrival at $name"
}

# Compare every pin with the limit and list them all
set report $build_dir/reports/insertion.rpt
set handle [open $report w]
puts $handle "Clock insertion at the slow corner, late arrival with derates, limit $limit ns, $database"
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
