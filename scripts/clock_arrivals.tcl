# Clock arrival of every register tree flop at the slow corner, with its balance group
#
# KIND=estimate reads the clock tree stage's database with the placement estimate, as the balance step times it;
# KIND=routed reads a routed database with its slow extraction. ODB, SPEF (routed only) and OUT name the files.
# Each line of OUT: group flop arrival_ns.

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "Clock arrivals: FAIL $message"
    exit 1
}

foreach name {KIND ODB OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set kind $::env(KIND)
if {$kind ni {estimate routed}} { fail "KIND must be estimate or routed, not '$kind'" }
if {![file readable $::env(ODB)]} { fail "cannot read $::env(ODB)" }
read_db $::env(ODB)
if {$kind eq "estimate"} {
    read_repair_corners
    source $platform_rc
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layers $clock_rc_layers
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files func]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} { fail "cannot read SPEF '[expr {[info exists ::env(SPEF)] ? $::env(SPEF) : {}}]'" }
    define_corners slow
    read_libraries slow
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files func]
    set_propagated_clock [all_clocks]
}

source flow/clock_balance.tcl
walk_register_tree
set count 0
set out [open $::env(OUT) w]
dict for {group pins} $group_flops {
    foreach iterm $pins {
        set arrival [pin_arrival $iterm]
        if {$arrival eq "" || ![string is double $arrival]} {
            fail "no arrival at [[$iterm getInst] getName]"
        }
        puts $out "$group [[$iterm getInst] getName] $arrival"
        incr count
    }
}
close $out
if {$count == 0} { fail "no flops on the register tree" }
puts "Clock arrivals: $kind, $count flops in [dict size $group_flops] groups, wrote $::env(OUT)"
