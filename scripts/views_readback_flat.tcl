# Flat timing for the views read-back

source flow/settings.tcl
source scripts/views_readback_groups.tcl
set source $::env(READBACK_SOURCE)
set corner $::env(CORNER)
set mode $::env(MODE)
set label "$source $corner $mode"
if {$source ni {views signoff}} {
    error "READBACK_SOURCE must be views or signoff, not $source"
}

# Read the views as handed off
if {$source eq "views"} {
    set views $::env(VIEWS)

    # Read the cell library that sign-off times with
    # The libs.ref copy carries pin capacitance ranges. A netlist session applies them, while OpenROAD drops them when
    # it reads the library after the database, as the session that wrote the model does. They move heavily loaded
    # paths by about 0.3 ns at the slow corner.
    read_liberty [dict get $cell_libs $corner]
    foreach lib [dict get $macro_libs $corner] {
        read_liberty $lib
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef

    # Hold the drive of the clock ports back until the reference insertion is measured
    # The model was written with ideal clock pins, so the top adds the insertion as seen from an ideal pin.
    set file [open $views/${design}_$mode.sdc]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]} $text]
    set clock_ports [lmap {line port} $clock_ports {set port}]
    set kept {}
    set clock_drives {}
    foreach line [split $text \n] {
        if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
            lappend clock_drives $line
        } else {
            lappend kept $line
        }
    }
    set ideal_sdc $::env(READBACK_WORK)/flat_ideal_clocks_${corner}_$mode.sdc
    set file [open $ideal_sdc w]
    puts $file [join $kept \n]
    close $file
    read_sdc $ideal_sdc
    sta::worst_slack_cmd max

    # Measure the reference registers of the port budgets
    # The views' SDC counts each budget from one register near the mean clock arrival. The model's arcs count from
    # the clock pin, so the top needs that register's insertion, late for -max and early for -min.
    set references {}
    foreach {line clock pin} [regexp -all -inline -line \
        {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $text] {
        dict set references $clock $pin 1
    }
    if {![dict size $references]} {
        error "no reference pin in $views/${design}_$mode.sdc"
    }
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            error "$clock has [dict size $pins] reference pins, expected one"
        }
        set pin [get_pins [dict keys $pins]]
        puts [format "Read-back: %s reference %s %.4f %.4f %s" $label $clock \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
    }

    # Drive the clock ports as the views' SDC does
    if {[llength $clock_drives] != [llength $clock_ports]} {
        error "[llength $clock_drives] clock port drives in $views/${design}_$mode.sdc for [llength $clock_ports] clocks"
    }
    foreach line $clock_drives {
        eval $line
    }

    # Take the derate spread that the model does not carry
    set early 1.0
    set late 1.0
    foreach {line side factor} [regexp -all -inline -line {^set_timing_derate .*-(early|late) ([0-9.]+)} $text] {
        set $side [expr {$side eq "early" ? min($early, $factor) : max($late, $factor)}]
    }
    set spread [expr {$late - $early}]
    puts [format "Read-back: %s derates early %.3f late %.3f, model error floor %.3f" $label $early $late $model_error_floor]
}

# Read the sign-off inputs as its timing session does
if {$source eq "signoff"} {
    foreach lib $::env(SIGNOFF_LIBS) {
        read_liberty $lib
    }
    read_db $::env(SIGNOFF_DATABASE)
    read_spef $::env(SIGNOFF_SPEF)
    set ::clock_tree_built 1
    source [dict get $sdc_files $mode]
    set_propagated_clock [all_clocks]
    set spread ""
}

# Count the drivers without parasitics
# Dummy clock loads and unused macro outputs drive no net and stay unannotated. A partly annotated net means the
# SPEF and the netlist disagree.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
}
puts "Read-back: $label parasitics $unannotated drivers unannotated, $partial partially"
if {$partial} {
    error "$partial drivers partially annotated"
}

# Time recovery and gating as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts [format "Read-back: %s worst setup %.4f hold %.4f" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Compare the reference registers of sign-off and of the views
# Sign-off picks the register nearest the mean at each corner, the views' SDC keeps one pick for both corners.
if {$source eq "signoff"} {
    set constraints $::env(READBACK_WORK)/signoff_${corner}_$mode.sdc
    write_sdc -no_timestamp $constraints
    set file [open $constraints]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    set references [dict create {*}$::env(VIEWS_REFERENCES)]
    foreach {line clock pin} [regexp -all -inline -line \
        {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $text] {
        if {[info exists seen($clock,$pin)]} continue
        set seen($clock,$pin) 1
        set views_pin [get_pins [dict get $references $clock]]
        set pin [get_pins $pin]
        puts [format "Read-back: %s reference %s %.4f %.4f views %.4f %.4f %s" $label $clock \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
            [get_property $views_pin arrival_max_rise] [get_property $views_pin arrival_min_rise] [get_full_name $pin]]
    }
}

report_port_groups $label $mode $spread
puts "Read-back: $label done"
