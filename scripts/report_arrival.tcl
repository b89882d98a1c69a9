# Clock arrival at one corner

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "Arrival: FAIL $message"
    exit 1
}

# Pick the corner, the database and its parasitics
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
    fail "CORNER must be slow or fast, not '$corner'"
}
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/routed.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/routed.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/arrival_$corner.rpt"}]
foreach file [list $database $parasitics] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
puts "Arrival: $corner corner, $database with $parasitics"

read_db $database
define_corners $corner
read_libraries $corner
read_spef $parasitics
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]

# Check that the parasitics cover every net with a load
# Drivers of unconnected outputs (unused macro outputs, dummy clock loads) have no parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "unparsed parasitic annotation report: [string range [string trim $annotation] 0 200]"
}
set partial 0
regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial
set section ""
set named [dict create unannotated 0 partially 0]
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> word]} {
        set section [expr {$word eq "" ? "unannotated" : "partially"}]
        continue
    }
    # Drivers are indented by one space, the unannotated loads of a partial net by two.
    if {![regexp {^ (\S+)$} $line -> name]} continue
    dict incr named $section
    if {$section eq "partially"} {
        lappend missing $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        fail "unparsed driver $name in the parasitic annotation report"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set loads 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$net getBTerms]]
    }
    if {$loads} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {[dict get $named unannotated] != $listed || [dict get $named partially] != $partial} {
    fail "the parasitic annotation report counts $listed and $partial drivers but names [dict values $named]"
}
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers lack parasitics from $parasitics, first [lindex $missing 0]"
}
puts "Arrival: every loaded net annotated from $parasitics, $unloaded unloaded drivers left out"

# Collect the arrivals at each clock's flops and macros
# Clock gates are left out, as the constraints' mean leaves them out.
set lines [list "corner $corner" "database $database" "parasitics $parasitics"]
foreach clock {core_clk cfg_clk} {
    set sinks [dict create flops {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        foreach value [list $early $late] {
            if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
                fail "no $clock arrival at [get_full_name $pin]"
            }
        }
        dict lappend sinks [expr {[$master isBlock] ? "macros" : "flops"}] [list $early $late]
    }

    foreach kind {flops macros} {
        set pins [dict get $sinks $kind]
        if {![llength $pins] && !($clock eq "cfg_clk" && $kind eq "macros")} {
            fail "no $kind on $clock"
        }
        if {![llength $pins]} continue
        set middles [lmap pin $pins {expr {([lindex $pin 0] + [lindex $pin 1]) / 2}}]
        set lates [lmap pin $pins {lindex $pin 1}]
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        set low [tcl::mathfunc::min {*}$middles]
        set high [tcl::mathfunc::max {*}$middles]
        set latest [tcl::mathfunc::max {*}$lates]
        if {$kind eq "flops"} {
            set flop_mean $mean
        }
        puts [format "Arrival: %-8s %-6s %5d pins, mean %.3f, min %.3f, max %.3f, latest with derate %.3f ns" \
            $clock $kind [llength $pins] $mean $low $high $latest]
        lappend lines [format "%s %s pins %d mean %.6f min %.6f max %.6f latest %.6f" \
            $clock $kind [llength $pins] $mean $low $high $latest]
    }

    # Name the register that the port budgets are referred to
    set reference [lindex [at_mean_arrival $clock] end]
    set reference_name [get_full_name $reference]
    set reference_arrival [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2}]
    set constraint_mean [mean_clock_arrival $clock]
    if {abs($constraint_mean - $flop_mean) > 0.001} {
        fail [format "the mean over the %s flops, %.4f ns, is not the constraints' mean of %.4f ns" $clock $flop_mean $constraint_mean]
    }
    puts [format "Arrival: %-8s reference %s at %.3f ns, the constraints' mean %.3f ns" \
        $clock $reference_name $reference_arrival $constraint_mean]
    lappend lines [format "%s reference %.6f mean %.6f pin %s" $clock $reference_arrival $constraint_mean $reference_name]
}

# Write the report
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts "Arrival: wrote $report"
