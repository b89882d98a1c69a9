# Port groups of the views read-back

# Group, mode, ports the paths start from, ports they end at
set port_groups {
    west_in  func  {in_*}                                        {}
    east_out func  {}                                            {out_*}
    reg_in   func  {reg_req reg_we reg_addr[*] reg_wdata[*]}     {}
    reg_out  func  {}                                            {reg_ack reg_rdata[*]}
    resets   func  {core_rst_n cfg_rst_n}                        {}
    scan_in  shift {scan_in[*]}                                  {}
    scan_out shift {}                                            {scan_out[*]}
}

# Model error that no derate explains, in ns
# It covers the model's own output pin capacitance, which the top adds to the 20 fF load, the Liberty table
# interpolation, and the slew of the clock port drive, which the flat timing carries and the model does not.
set model_error_floor 0.05

# Allowed model optimism of one path
# The model holds nominal clock insertion and at most late data delays where the flat timing applies the early and
# late derates, so its slack can exceed the flat one by the derate spread of the delay through the block. An output
# arc is a single table for both checks, so for hold the whole late to early spread at the port is allowed. The model
# is never more pessimistic than the flat timing by more than the floor.
proc model_allowance {check spread through from_port end} {
    global model_error_floor
    if {$check eq "hold" && !$from_port} {
        set late [lindex [find_timing_paths -to [get_ports $end] -path_delay max] 0]
        set late_through [get_property [lindex [get_property $late points] end] arrival]
        return [expr {$late_through - $through + $model_error_floor}]
    }
    return [expr {$spread * $through + $model_error_floor}]
}

# Print the worst setup and hold path at every port of the mode's groups
# A path end is freed by the next search, so each one is read out before the next call. The delay through the
# block counts the clock insertion of the block's register. With a derate spread, the allowed model error follows.
proc report_port_groups {label mode {spread ""}} {
    global port_groups
    foreach {group group_mode from to} $port_groups {
        if {$group_mode ne $mode} continue
        foreach port [get_ports [concat $from $to]] {
            set direction [expr {[llength $from] ? "-from" : "-to"}]
            foreach {side check} {max setup min hold} {
                set worst ""
                foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
                    set slack [get_property $end slack]
                    if {$worst ne "" && $slack >= [lindex $worst 0]} continue
                    set points [get_property $end points]
                    set first [get_property [lindex $points 0] arrival]
                    set last [get_property [lindex $points end] arrival]
                    if {[llength $from]} {
                        set through [expr {$last - $first + [$end target_clk_delay] * 1e9}]
                    } else {
                        set through $last
                    }
                    set worst [list $slack $through [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
                }
                set name [get_full_name $port]
                if {$worst eq ""} {
                    puts "Read-back: $label port $group $check $name none"
                    continue
                }
                lassign $worst slack through start end
                set allowance -
                if {$spread ne ""} {
                    set allowance [format %.4f [model_allowance $check $spread $through [llength $from] $name]]
                }
                puts [format "Read-back: %s port %s %s %s %.4f %.4f %s %s %s" $label $group $check $name $slack $through \
                    $allowance $start $end]
            }
        }
    }
}
