# Scan shift netlist export

source flow/settings.tcl
source flow/layout_settings.tcl
source scripts/used_spares.tcl
if {[catch {read_used_spares} used_spares]} {
    puts "Scan netlist: FAIL $used_spares"
    exit 1
}
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set problems [check_used_spares $block $used_spares]

# Collect the physical-only masters
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in $physical_types} { lappend physical_masters [$master getName] }
    }
}

# Count what stays and what is left out
set kept 0
set left_out 0
set scan_flops 0
set spares 0
set spare_flops 0
set used 0
set used_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_masters} {
        incr left_out
    } elseif {[dict exists $used_spares [$inst getName]]} {
        # A used spare flop keeps its scan pins tied low, so it is on no chain
        incr used
        if {[$master findMTerm SCD] eq "NULL"} continue
        incr used_flops
        foreach pin [untied_scan_pins $inst] {
            lappend problems "used spare flop [$inst getName] has $pin, not a tie low"
        }
    } elseif {[string match ${spare_prefix}* [$inst getName]]} {
        # Spares stay in the netlist, tied off, but are not the design's cells
        incr spares
        if {[$master findMTerm SCD] ne "NULL"} { incr spare_flops }
    } else {
        incr kept
        if {[$master findMTerm SCD] ne "NULL"} { incr scan_flops }
    }
}
puts "Scan netlist: $kept instances, $scan_flops scan flops, $left_out physical-only cells left out"
puts "Scan netlist: $spares spare cells ($spare_flops spare flip-flops on no chain) kept apart from the design's counts"
if {[dict size $used_spares]} {
    puts "Scan netlist: $used used spares ($used_flops used spare flip-flops on no chain) from $::env(USED_SPARES)"
}
foreach problem $problems {
    puts "Scan netlist: FAIL $problem"
}
if {[llength $problems]} { exit 1 }

write_verilog -remove_cells $physical_masters $::env(SCAN_NETLIST)
puts "Scan netlist: wrote $::env(SCAN_NETLIST)"
