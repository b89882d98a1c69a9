# Condor-CE post-route repair

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
source flow/stage_reports.tcl
source flow/macro_diodes.tcl

set_thread_count $threads
read_db $build_dir/routed.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
source $platform_rc
set_dont_use $repair_dont_use

# Read the routed stage's extracted parasitics
# The detailed router lengthens some nets past what global routing estimated, so slew and capacitance are
# repaired again on extracted parasitics. Extraction in this session would drop the router's patches from the
# database, so the route stage's SPEF is read instead.
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/routed_$corner.spef
}
print_corner_timing "ECO, before"

# Record where every cell stands
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and capacitance
# Free scan_en as the earlier stages do, so that its net is repaired too.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

# Split fanout with strong buffers only
# The repair works on the route stage's SPEF, so its new buffers see nets without wire (EST-0027), and it splits
# fanout with its smallest buffer. A buf_1 so placed drove 205 fF and cost 0.85 ns, and a delay cell took its place
# once buf_1 and buf_2 were barred. Placement estimates avoided that but missed slew at macro inputs, which only the
# extraction shows, so the SPEF stays and the weak buffers and delay cells are barred.
set small_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $small_buffers

# Take the antenna diodes off their nets while repairing
# Sign-off counts a diode as load capacitance and not as fanout, and diodes alone pushed six nets past the fanout
# limit of 8. Splitting them put a buf_4 with 211 fF on the worst input path, at a cost of 0.15 ns. The timer drops
# the parasitics of a net whose pins change, so the SPEF is read again with the diodes off and again after.
proc read_routed_parasitics {} {
    foreach corner $::repair_corners {
        read_spef -corner $corner $::build_dir/routed_$corner.spef
    }
}
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        lappend diodes $iterm $net
        $iterm disconnect
    }
}
suppress_message STA 1651
read_routed_parasitics
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach {iterm net} $diodes {
    $iterm connect $net
}
read_routed_parasitics
unsuppress_message STA 1651
puts "ECO: [expr {[llength $diodes] / 2}] antenna diodes held off their nets during repair"

# Buffer macro inputs near their slew limit
# Two A_DIN pins of bank 0 kept 0.61 ns of slew against the macro's 0.60 after the repair, however it was run, and
# sign-off reads that limit as 0.595. Each macro input above 90% of the limit gets a strong buffer at the pin.
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $macro_clock_pins} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew < 0.54} continue
        lassign [$iterm getAvgXY] found x y
        set name [get_full_name $pin]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered
        puts [format "ECO: buffered %s, slew %.3f ns" $name $slew]
        incr buffered
    }
}
puts "ECO: $buffered macro inputs buffered for slew"
unset_dont_use $small_buffers

# Recover setup by sizing alone
# New nets would be timed without wire, so this repair only resizes cells and swaps pins. The resized cells' pins and
# reroutes then cost about 0.03 ns at the next extraction (0.536 to 0.505 ns and 0.500 to 0.471 ns in the last two
# layouts), so the margin is the last sign-off's slack plus that loss.
set eco_setup_margin 0.55
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
print_corner_timing "ECO, sized"

# Repair hold on the extraction
# The clock nets' routes move fast-corner hold by up to 0.045 ns after global route, which the route stage's margin
# does not cover, so hold is repaired once more here.
repair_timing -hold -hold_margin $eco_hold_margin
print_corner_timing "ECO, hold repaired"

# Repair hold at the scan inputs with the shift budget
# The func constraints bound scan_in by a maximum delay alone, so its hold false path is taken off and the shift
# mode's minimum input delay is set for this repair. Reading the shift constraints on top of the func ones mixed the
# two clock definitions. A scan input otherwise read +0.050 ns in sign-off's shift mode.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0.0 [get_ports {scan_in[7]}]
repair_timing -hold -hold_margin $eco_hold_margin
print_corner_timing "ECO, scan input hold repaired"
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Give each part of a split tie net a tie cell of its own
# The detailed router can leave wires of one net that meet only by their shapes, which the extractor reads as
# separate parts, so that the net gets partial parasitics. Routing such a net again gave the same wires (a spare
# cluster's tie net in the 7.2 ns grade). A tie net is therefore cut at those parts: each part without the tie cell
# gets a new tie cell at its pins, and both nets are routed again. A split net driven by anything else stops the stage.
set split_report [exec python3 flow/spef_split_nets.py $build_dir/routed_slow.spef]
puts [lindex [split $split_report "\n"] end]
set split_ties {}
foreach line [split $split_report "\n"] {
    if {[lindex $line 0] ne "part"} continue
    set net_name [lindex $line 1]
    set pins [lrange $line 3 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "ECO: no net $net_name for the split parasitics of the route stage"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set tie_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {$tie_master ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        error "ECO: $net_name is split into parts by the route stage's extraction and is not a tie net"
    }
    if {"[[$driver getInst] getName]/[[$driver getMTerm] getName]" in $pins} continue

    # Place the new tie cell at the middle of the part's pins
    set iterms {}
    set x 0
    set y 0
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "ECO: no pin $pin on $net_name"
        }
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        lappend iterms $iterm
    }
    set index [llength $split_ties]
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] eco_tie_$index]
    $tie setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block eco_tie_net_$index]
    $tie_net setSigType SIGNAL
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    # Spares are marked do-not-touch, which also bars a change of their ties
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tie_net
        $inst setDoNotTouch $held
    }
    lappend split_ties $net
    puts "ECO: $net_name is split by the extraction, [llength $pins] of its pins moved to eco_tie_$index"
}

# Give the macro nets that the repairs made their antenna diodes (flow/macro_diodes.tcl)
protect_macro_nets
global_connect

# Legalize only the new and resized cells
# Legalizing everything moved neighbours up to 44 um and rerouted 194 nets, one of which lost 0.8 ns, so every
# unchanged cell is locked while the new ones find sites.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set_case_analysis 0 [get_ports scan_en]

# Reroute the nets of new and moved cells
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}

foreach net $split_ties {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
global_connect
set drc_report $build_dir/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1

# Stop on an open net or an antenna fault
if {![design_is_routed -verbose]} {
    error "ECO: some nets are not routed"
}
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    puts "ECO: $antenna_nets nets break antenna rules, repair round $round"
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
    set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
}
if {$antenna_nets > 0} {
    error "ECO: $antenna_nets nets still break antenna rules, see $build_dir/reports/eco_antennas.rpt"
}
puts "ECO: 0 nets break antenna rules"

# Repair the nets within 10% of the cumulative antenna limit
# check_antennas reads a net's metal from the routed database and its gate area from the LEF, and the GDS measure
# (make antenna-strict) reads the drawn shapes, so the two differ slightly: one net of the 7.2 ns grade's layout of
# 732d02b read 199.71 against the limit of 200 in check_antennas and 200.4 in the GDS. Each metal layer's cumulative
# limit is lowered to 90% for up to antenna_rounds rounds of check and repair, and the technology's limits are put
# back before the database is written.
set antenna_limits [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getCAR] <= 0} continue
    dict set antenna_limits [$layer getName] [$rule getCAR]
    $rule setCAR [expr {0.9 * [$rule getCAR]}]
}
set margin_report $build_dir/reports/eco_antennas_margin.rpt
set antenna_nets [check_antennas -report_file $margin_report]
puts "ECO: $antenna_nets nets within 10% of the cumulative antenna limit"
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
    set antenna_nets [check_antennas -report_file $margin_report]
    puts "ECO: $antenna_nets nets within 10% of the cumulative antenna limit after repair round $round"
}
dict for {name limit} $antenna_limits {
    [[[ord::get_db_tech] findLayer $name] getDefaultAntennaRule] setCAR $limit
}

# The reroutes of the margin repair can move other nets over the technology's limits, so those are repaired again
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    puts "ECO: $antenna_nets nets break antenna rules after the margin repair, repair round $round"
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
    set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
}
if {![design_is_routed -verbose]} {
    error "ECO: some nets are not routed after the antenna margin repair"
}
if {$antenna_nets > 0} {
    error "ECO: $antenna_nets nets break antenna rules after the margin repair, see $build_dir/reports/eco_antennas.rpt"
}
puts "ECO: 0 nets break antenna rules at the technology's limits"
check_spares
finish_stage eco

# Time the repaired block on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_corners eco
print_corner_timing "ECO, extracted"

# Stop on a net whose extracted wiring still falls apart
set split_report [exec python3 flow/spef_split_nets.py $build_dir/eco.spef]
puts [lindex [split $split_report "\n"] end]
if {[regexp -line {^split .*} $split_report split_line]} {
    error "ECO: the extraction still splits nets, first $split_line"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
