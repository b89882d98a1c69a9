# Condor-CE clock tree, routing and finishing settings

# Platform files
# The platform's layer resistance and capacitance are correlated with its extraction rules. The technology LEF's own
# values make Metal2 five times less resistive and half as capacitive, which hides setup misses until extraction.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set platform_rc $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules

# Extraction corners
# The rules hold one nominal model. Sign-off times the slow corner with 12% more wire capacitance and the fast corner
# with 12% less, resistance unchanged, so the flow's own extraction is scaled the same way.
set capacitance_scales [dict create slow 1.12 fast 0.88]

proc extract_corners {name} {
    global build_dir extraction_rules capacitance_scales repair_corners
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/$name.spef
    foreach corner $repair_corners {
        set scale [dict get $capacitance_scales $corner]
        extract_parasitics -ext_model_file $extraction_rules
        adjust_rc -gndc_factor $scale -cc_factor $scale
        write_spef $build_dir/${name}_$corner.spef
    }
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
}

# Wire RC of the placement stages
# "platform" estimates wires with the platform's per-layer values from global placement on, as every later stage does.
# "lef" keeps the technology LEF's values before the clock tree, the flow's earlier choice, which runs/correlation.rst
# compares against. make passes PLACEMENT_RC and reruns global placement when it changes.
set placement_rc [expr {[info exists ::env(PLACEMENT_RC)] ? $::env(PLACEMENT_RC) : "platform"}]

proc set_placement_wire_rc {} {
    global placement_rc platform_rc signal_rc_layers clock_rc_layers
    switch -- $placement_rc {
        platform { uplevel #0 [list source $platform_rc] }
        lef {}
        default { error "PLACEMENT_RC must be platform or lef, not $placement_rc" }
    }
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layers $clock_rc_layers
    puts "Wire RC: $placement_rc values on [join $signal_rc_layers /] for signals, [join $clock_rc_layers /] for clocks"
}

# Timing corners
# Every stage from the clock tree on repairs and reports at both corners, with the macros' own views.
set repair_corners {slow fast}

proc read_repair_corners {} {
    global repair_corners
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        read_libraries $corner
    }
}

# Spare cells
# Clusters of the cells that a late change of the function most often needs, so that it can be made in the metal alone.
# The gates take the smallest drive of each function, the buffer a long net, and the flops are the registers' own type.
set spare_prefix spare_
set spare_cluster {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_1 4
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_xor2_1 1
    sg13g2_mux2_1 2
    sg13g2_buf_4 1
}
# Four abutting rows of about 19 um hold a cluster, two for the flops and two for the gates.
set spare_row_width 19.7
# A grid of 9 by 5 points over the band between the macro rows gives a pitch of 263 by 228 um, so that every cell lies
# within about 200 um of a cluster. Points on a macro, the channel mouths or within the keep-out are left out.
set spare_grid_columns 9
set spare_grid_rows 5
set spare_keepout 15.0
# Two points fell in 50 um tiles where the global router used 70% or more of the adjusted Metal2 or Metal3 capacity on
# release 1.4's layout of either grade, and move to the nearest point outside them.
# The centre point lies on the clock tap, where the last trunk buffer and the macro branch root are placed at the
# clock tree stage, and moves 40 um east, clear of them, to a tile below the usage threshold.
set spare_moves {
    "4 1" {1205.2 573.3}
    "0 4" {141.8 1247.6}
    "4 2" {1235.2 801.4}
}
# The south-west corner is cut off from the grid by the decision macro. The register file and the bridge hold the
# control set, where a change of the function is likeliest, so they get a cluster more each.
set spare_extra_points {
    south_west {147.0 121.0}
    bridge {150.0 1490.0}
    register_file {470.0 1330.0}
}
# Inputs are tied low but for the flops' reset, which is held inactive. The flops' clock pins are tied low.
set spare_tied_high {RESET_B 1}
# The plan's count: 45 grid points less the 5 on the decision and east macros, and the 3 extra points.
# The spare report fails on any other number of clusters or any other mix.
set spare_planned_clusters 43

# Clock trunk
set trunk_cell sg13g2_buf_16
set trunk_max_spacing 500
set trunk_min_spacing 400
set macro_clock_pins {A_CLK B_CLK}

# Macro branch
# The branch leaves the trunk one stop before the register tap, where release 1.2 took it two stops early under a
# faster register tree. Cells listed in macro_root_delay go between the trunk and the branch root and trim the lead
# in steps of about 0.1 ns. Without one the 125 MHz grade's macros led their registers by 0.08 ns more than in
# release 1.2 at the slow corner (1.151 against 1.073 ns on sign-off's extraction).
set macro_tap_offset 1
set macro_root_delay {sg13g2_buf_16}
# The branch root's own cell trims the lead in steps of about 0.03 ns.
set macro_root_cell sg13g2_buf_16
# The last level drives the macro clock pins. sg13g2_buf_8 there gave them up to 150 ps of slew at the typical corner.
set macro_leaf_buffer sg13g2_buf_16

# Clock tree
# The tree builder gives its root cell to every level under a gate and to the tap's net roots, and its tree cell to the
# upper levels of the tap's nets and of the macro branch. Leaves are resized afterwards, below.
# Gated subtrees span up to 720 x 600 um (aligner stages), so their inner levels drive 2 to 4 loads over 70 to 500 um.
# sg13g2_buf_4 at every level there put the worst flop at 2.96 ns at the tree stage.
set clock_root_buffer sg13g2_buf_8
# Upper levels run 250 to 500 um between branch points with 2 to 4 loads of 8.6 fF. sg13g2_buf_16 there cost about
# 0.5 mW (estimate) and gained 0.06 ns of insertion.
set clock_tree_buffer sg13g2_buf_8
# A leaf drives 4 to 8 flops of 2.9 fF within 60 um, 20 to 40 fF in all. sg13g2_buf_2 put the worst flop at 2.64 ns.
set clock_leaf_buffer sg13g2_buf_4
# Output slew at the slow corner, placement estimate. A leaf that would exceed it as sg13g2_buf_4 keeps the root cell,
# and any tree buffer above it takes the next larger cell. Routed, it gave 110 ps at the flops at the typical corner,
# against sign-off's 150 ps.
set leaf_slew_limit 0.15
# No dummy loads. Release 1.2's 339 dummy inverters balanced the loads of sg13g2_buf_16 leaves.
set clock_tree_options {-dont_use_dummy_load}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Balance after the leaf resizing
# Flops are brought under the ceiling at the slow corner on placement parasitics by removing the builder's delay buffers
# above late flops, and leaves of flops still above it are upsized. The groups are then balanced on their routed
# arrival: the placement estimate plus each group's routed offset, read from a table that scripts/clock_offsets.py
# wrote from a routed layout of the grade (make clock-offsets). The offsets lie 0.02 to 0.24 ns late with 0.04 ns of
# scatter, and the offsets of one group in two layouts of the same placement agreed within 0.022 ns (standard
# deviation), where the estimate alone left the whole scatter (runs/clock_skew.rst). The latest group sets the
# window's top, and every group whose earliest flop lies more than the window under it gets a chain of the smallest
# buffer. One sg13g2_buf_1 driving a gate clock pin adds about 0.09 ns there.
set clock_balance_cell sg13g2_buf_1
set clock_balance_ceiling 2.30
set clock_balance_step 0.09
set clock_balance_rounds 9
set clock_balance_window 0.16
set clock_offsets_file flow/clock_offsets_125mhz.tsv
# Fine trim after the chains
# A group that the chains leave under the window's floor takes the option that brings its earliest flop over it with
# the least added cell area: one more chain stage, its last chain stage as sg13g2_buf_4 (about 0.03 ns later than
# sg13g2_buf_1, from its larger input), and the buffer that its gate drives as sg13g2_buf_16 or sg13g2_buf_4 (about
# 0.03 and 0.05 ns later than sg13g2_buf_8), alone or together, none taking its latest flop more than the allowance
# past the window's top. The steps were measured on release 1.6's 125 MHz clock tree stage, where sg13g2_buf_2 under a
# gate added 0.12 ns but up to 0.39 ns with slow slews, and is therefore not listed. Where no option reaches the floor,
# the options within the tolerance of the highest earliest flop count as equal.
set clock_trim_allowance 0.01
set clock_trim_tolerance 0.01
set clock_trim_last_cells {sg13g2_buf_4}
set clock_trim_root_cells {sg13g2_buf_16 sg13g2_buf_4}
# Clusters of at most 8, the Liberty fanout limit that sign-off applies to clocks
set cluster_size 8
set cluster_diameter 60
set clock_buffer_distance 400
set insertion_limit 2.7

# Timing repair
set repair_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set slew_margin 20
set cap_margin 40
set setup_margin 0.1
set hold_margin 0.1
set route_hold_margin 0.08
set eco_hold_margin 0.07

# Global routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50

# Antennas and detailed routing
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 20
set route_end_iteration 64
set antenna_rounds 2

# Finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [lmap master [list $coefficient_macro $decision_macro] {string cat $kit_dir/sg13g2_sram/gds/$master.gds}]
set stream_technology $platform_dir/sg13g2.lyt
set stream_layer_map $platform_dir/sg13g2.map
set stream_layer_colours $platform_dir/sg13g2.lyp
set picture_width 800

# The kit's SRAM layouts hold these bit-cell frames empty.
set empty_cells_allowed {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# Speed grade
# A grade's own layout settings are read over those above.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/grade_$::env(GRADE)_layout.tcl
}

# Trial settings
# A file named by LAYOUT_TRIAL is read last, so that trials of these settings run side by side from one tree.
if {[info exists ::env(LAYOUT_TRIAL)] && $::env(LAYOUT_TRIAL) ne ""} {
    puts "Layout settings: trial settings from $::env(LAYOUT_TRIAL)"
    source $::env(LAYOUT_TRIAL)
}
