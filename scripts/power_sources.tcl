# Supply feed points for the static drop
#
# Writes signoff/condor_ce.sources.toml, which the sign-off configuration
# includes. The chip's TopMetal2 straps run east to west across the block,
# one pair every chip_strap_pitch, and each feeds the block's TopMetal1
# straps of its own net where it crosses them.

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/condor_ce/final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "signoff/condor_ce.sources.toml"}]
set chip_strap_pitch 100.0

if {![file exists $database]} {
    puts "Power sources: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Collect the TopMetal1 straps of each supply net
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "Power sources: FAIL, no net $net_name"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {[$box yMin] / double($dbu)}]
            set top [expr {[$box yMax] / double($dbu)}]
            dict lappend straps $net_name [list $x $bottom $top]
        }
    }
}

# Place a feed point where each chip strap crosses a block strap of its net
set file [open $output w]
puts $file "# Supply feed points for the static drop, written by scripts/power_sources.tcl"
puts $file "# from the final database: chip TopMetal2 straps every $chip_strap_pitch um, VSS offset by half a pitch"
puts $file "\[power.sources\]"
foreach net_name {VDD VSS} {
    set first [expr {$net_name eq "VDD" ? $chip_strap_pitch / 2 : $chip_strap_pitch}]
    set points {}
    for {set y $first} {$y < $die_top} {set y [expr {$y + $chip_strap_pitch}]} {
        foreach strap [dict get $straps $net_name] {
            lassign $strap x bottom top
            if {$y > $bottom + 1.0 && $y < $top - 1.0} {
                lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
            }
        }
    }
    if {[llength $points] == 0} {
        puts "Power sources: FAIL, no feed point on $net_name"
        exit 1
    }
    puts $file "$net_name = \[[join $points {, }]\]"
    puts "Power sources: $net_name has [llength $points] feed points on [llength [dict get $straps $net_name]] straps"
}
close $file
puts "Power sources: wrote $output"
