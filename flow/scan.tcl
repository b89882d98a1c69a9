# Condor-CE scan flop replacement

source flow/settings.tcl
source flow/views.tcl
set_thread_count $threads

read_db $build_dir/floorplan.odb
read_slow_libraries

# Swap every flop for its scan twin
# Run this before the power grid, because scan_replace crashes on IHP once the grid is built.
scan_replace

# Confirm that no plain flop is left
set block [ord::get_db_block]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    error "Scan: [llength $plain_flops] flops have no scan twin, first [lindex $plain_flops 0]"
}
puts "Scan: $scan_flops scan flops"

# Drive every scan enable from the scan_en port
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
    }
}

finish_stage scan
