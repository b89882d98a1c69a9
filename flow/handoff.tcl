# Condor-CE hand-off views

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
set_thread_count $threads

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/final.odb

# Collect the fill, tap, antenna and decap masters
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in $physical_types} {
            lappend physical_only [$master getName]
        }
    }
}

# The kit's rules hold a single extraction model, so both corners are extracted with it.
set extraction_models [dict create slow 0 fast 0]

# Check that the rules hold each corner's model
proc check_extraction_model {index} {
    global extraction_rules
    set rules [open $extraction_rules]
    set found [regexp -line {^DensityRate\s+(\d+)} [read $rules] -> models]
    close $rules
    if {!$found || $index >= $models} {
        error "Hand-off: $extraction_rules has no extraction model $index"
    }
}

# Read one corner's libraries and the parasitics of the whole layout
proc read_corner {corner} {
    global build_dir
    define_corners $corner
    read_libraries $corner
    read_spef -corner $corner $build_dir/handoff_$corner.spef
}

switch $view {
    abstract {
        # Write the abstract with the TopMetal1 supply pins
        # Every layer the block uses is blocked whole, so the top routes over it on TopMetal2 only. The obstructions
        # are then cut back from each pin by the layer spacing, because an obstruction over a pin blocks the chip's
        # vias onto the supply straps and its wires onto the signal pins.
        set whole_abstract $build_dir/handoff_abstract_whole.lef
        write_abstract_lef -bloat_occupied_layers $whole_abstract
        exec $::env(PYTHON_EXE) flow/lef_pin_cutouts.py --lef $whole_abstract --tech $tech_lef \
            --out $views_dir/$design.lef >@ stdout 2>@ stderr
        puts "Hand-off: wrote $views_dir/$design.lef"

        # Write the netlist without the physical-only cells
        write_verilog -remove_cells $physical_only $views_dir/$design.v
        puts "Hand-off: wrote $views_dir/$design.v without [llength $physical_only] physical-only masters"
    }

    slow - fast - slow_shift - fast_shift {
        lassign [split $view _] corner mode
        set spef $build_dir/handoff_$corner.spef

        # Extract the routed block in the session of the func model
        # The shift model reads the same extraction back, so VIEW=slow must run before VIEW=slow_shift, and likewise
        # for fast.
        if {$mode eq ""} {
            set mode func
            set model [dict get $extraction_models $corner]
            check_extraction_model $model
            define_process_corner -ext_model_index $model $corner
            extract_parasitics -ext_model_file $extraction_rules
            set scale [dict get $capacitance_scales $corner]
            adjust_rc -gndc_factor $scale -cc_factor $scale
            write_spef $spef
            puts "Hand-off: wrote $spef with extraction model $model, capacitance times $scale"

            # Write the parasitics without the antenna diodes
            # The hand-off netlist leaves the diodes out, so their pins become plain nodes of their nets, each with
            # the diode's input capacitance from the corner's Liberty (about 1.1 fF). The timing model is written
            # with the diodes in place.
            exec $::env(PYTHON_EXE) flow/spef_strip.py --spef $spef --masters {*}$physical_only \
                --liberty [dict get $cell_libs $corner] --out $views_dir/${design}_$corner.spef >@ stdout 2>@ stderr
        } elseif {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/final.odb]} {
            error "Hand-off: $spef is missing or older than final.odb, run VIEW=$corner first"
        } else {
            puts "Hand-off: read $spef for the $mode model"
        }
        read_corner $corner

        # Read the mode's constraints with no driving cell on the clock ports
        # write_timing_model would add that cell's delay to every arc, and the top drives the clock itself.
        rename ::set_driving_cell ::kept_set_driving_cell
        proc ::set_driving_cell {args} {
            set data_ports [all_inputs -no_clocks]
            set ports [lmap port [lindex $args end] {if {$port in $data_ports} {set port} else continue}]
            if {[llength $ports]} {
                ::kept_set_driving_cell {*}[lrange $args 0 end-1] $ports
            }
        }
        set ::clock_tree_built 1
        read_sdc [dict get $sdc_files $mode]
        rename ::set_driving_cell ""
        rename ::kept_set_driving_cell ::set_driving_cell
        set_propagated_clock [all_clocks]
        report_worst_slack -max
        report_worst_slack -min

        # Check that every clock port is driven ideally
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set slew [get_property $source slew_max]
                if {$slew != 0} {
                    error "Hand-off: clock port [get_full_name $source] still has a driven slew of $slew ns"
                }
            }
        }

        # Write the timing model
        write_timing_model -scene $corner -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
        puts "Hand-off: wrote $views_dir/${design}_$view.lib for the $mode mode"
    }

    func - shift {
        set mode $view

        # Write the mode's constraints as timed after the tree
        # The port budgets then name the register pins they were measured at, so the file reads without the sign-off tool's SDC procedures.
        read_corner slow
        set ::clock_tree_built 1
        read_sdc [dict get $sdc_files $mode]
        set_propagated_clock [all_clocks]
        report_worst_slack -max
        report_worst_slack -min
        write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
        puts "Hand-off: wrote $views_dir/${design}_$mode.sdc"
    }

    default {
        error "Hand-off: VIEW must be abstract, slow, fast, slow_shift, fast_shift, func or shift, not $view"
    }
}
