# Condor-CE flow checks

source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source flow/views.tcl
set_thread_count $threads

set mode $::env(MODE)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/placed.odb"}]
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "Check: FAIL $message"
}

puts "Check: $database in mode $mode"
read_db $database
read_slow_libraries
set block [ord::get_db_block]

# Read the constraints and catch any name that matches nothing
utl::teeStringBegin
read_sdc [dict get $sdc_files $mode]
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING STA-\d+\].*not found} $line]} {
        fail "constraint matches nothing: $line"
    }
}

# Look for unconstrained endpoints and other setup faults
# An endpoint that check_setup lists but a set_max_delay bounds is constrained, as sign-off counts it.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
# A register clock pin tied to a constant, as the spare flip-flops' are, is unclocked by intent, as sign-off counts it.
set unconstrained {}
set unclocked {}
set tied 0
set listing 0
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
        set listing 1
    } elseif {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
        set listing 2
    } elseif {[regexp {^Warning: (.*)} $line -> message]} {
        set listing 0
        fail "check_setup: $message"
    } elseif {$listing == 2 && [regexp {^\s+(\S+)$} $line -> pin_name]} {
        set pin [get_pins $pin_name]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr tied
        } else {
            lappend unclocked $pin_name
        }
    } elseif {$listing == 1 && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        set object [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
        sta::redirect_string_begin
        report_checks -through $object -format end
        set paths [sta::redirect_string_end]
        if {![regexp {\((MET|VIOLATED)\)} $paths]} {
            lappend unconstrained $endpoint
        }
    }
}
if {[llength $unclocked]} {
    fail "check_setup: [llength $unclocked] unclocked register/latch pins not tied to a constant, first [lindex $unclocked 0]"
} else {
    puts "Check: every register clock pin is clocked, $tied tied to a constant"
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
} else {
    puts "Check: every endpoint is constrained"
}

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid at $x $y"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first [[lindex $macros $i] getBBox]
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "Check: [llength $macros] macros examined"
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Check the supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} { puts "Check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not connected in one piece: $message"
    }
}

if {[llength $failures]} {
    puts "Check: FLOW CHECK FAIL in $mode with [llength $failures] failures"
    exit 1
}
puts "Check: FLOW CHECK PASS in $mode"
