# Condor-CE flow settings

# Design
set design condor_ce
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set coefficient_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set decision_macro RM_IHPSG13_2P_512x16_c2_bm_bist
set macro_lefs {}
foreach master [list $coefficient_macro $decision_macro] {
    lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}
set corner_names {slow typ fast}

# Cell Liberty of every stage
# Synthesis, layout, views and sign-off read the flow platform's copy of the kit's Liberty (revision 0.1.3), the
# one that sign-off times with. The kit's libs.ref holds 0.1.4, whose tables put some register paths 0.27 ns apart
# at the slow corner.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_libs [dict create \
    slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_corner_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set macro_libs [dict create]
foreach corner $corner_names {
    foreach master [list $coefficient_macro $decision_macro] {
        dict lappend macro_libs $corner \
            $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_corner_suffix $corner].lib
    }
}
set site CoreSite

# Constraints
set sdc_files [dict create \
    func constraints/condor_ce_func.sdc \
    shift constraints/condor_ce_shift.sdc]

# Synthesis
set synth_period_ps 8000
set synth_driver_cell sg13g2_buf_4
set synth_load_ff 20
set synth_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan outline, nominal until RTL freeze
set core_width 2370
set core_height 1580
set core_margin 10
set start_utilization 46

# Floorplan macros, banks listed west to east
set north_banks {4 5 6}
set south_banks {1 2 3}
set east_banks {0}
set macro_gap 20
set macro_halo 5
set mouth_depth 40
set bank_pattern {g_bank\W*(\d+)}

# Floorplan pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_sides [dict create \
    west {core_clk core_rst_n in_*} \
    east {out_*} \
    north {cfg_clk cfg_rst_n reg_*} \
    south {test_mode scan_en scan_in* scan_out*}]
set signal_layers {Metal1 Metal5}

# Power grid
set rail_width 0.44
set top_strap_width 2.8
set top_strap_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 30.0

# Placement
set place_density 0.55
set timing_driven 1
set signal_rc_layers {Metal2 Metal3}
set clock_rc_layers {Metal4 Metal5}
set port_buffer sg13g2_buf_4

# Scan chains by clock, scan ports numbered in this order
set scan_chains {core_clk 7 cfg_clk 1}
set scan_stripe_height 60.0
set synchronizer_first_stage {\yfirst_stage\y}

# Speed grade
# GRADE=7p2 reads the 7.2 ns grade's settings over those above.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/grade_$::env(GRADE).tcl
}
