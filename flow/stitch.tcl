# Scan chain stitching by placement

set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} { set clock_input [$inst findITerm A] }
        if {$clock_input eq "NULL"} break
        set net [$clock_input getNet]
    }
    return ""
}

# Return the flop that the Q net of a flop feeds on its D pin alone
proc data_successor {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} { return "" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} { return "" }
    return [$load getInst]
}

# Sort the scan flops by clock
set flops_by_clock [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match ${spare_prefix}* [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        lappend unclocked [$inst getName]
    } else {
        dict lappend flops_by_clock $clock $inst
    }
}
if {[llength $unclocked]} {
    error "Stitch: [llength $unclocked] scan flops have no traceable clock, first [lindex $unclocked 0]"
}
dict for {clock flops} $flops_by_clock {
    if {![dict exists $scan_chains $clock]} {
        error "Stitch: [llength $flops] scan flops on $clock, which has no chain"
    }
}

# Keep each synchronizer's first stage directly ahead of its second stage
set follower [dict create]
set followed [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![regexp $synchronizer_first_stage [$inst getName]]} continue
    set second [data_successor $inst]
    if {$second eq ""} {
        error "Stitch: synchronizer stage [$inst getName] feeds no single second stage"
    }
    dict set follower [$inst getName] $second
    dict set followed [$second getName] 1
}
puts "Stitch: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# Order each clock's flops along horizontal stripes, alternating direction
proc stripe_order {flops} {
    global scan_stripe_height dbu follower followed
    set stripe_height [expr {round($scan_stripe_height * $dbu)}]
    set keyed {}
    foreach inst $flops {
        if {[dict exists $followed [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set stripe [expr {$y / $stripe_height}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        set unit [list $inst]
        if {[dict exists $follower [$inst getName]]} {
            lappend unit [dict get $follower [$inst getName]]
        }
        lappend order $unit
    }
    return $order
}

# Make a net on an output pin that has none
proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Cut a scan output loose from its tie cell
proc free_scan_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Split each clock's order into balanced chains and wire them
# Each chain takes its share of the flops that are left, rounded up, so that the chains of a clock differ by one flop,
# or by two where a synchronizer pair, which stays whole, ends a chain.
set report [open $build_dir/reports/scan_chains.rpt w]
set chain 0
dict for {clock count} $scan_chains {
    set units [stripe_order [dict get $flops_by_clock $clock]]
    set remaining [llength [dict get $flops_by_clock $clock]]
    for {set index 0} {$index < $count} {incr index} {
        set target [expr {($remaining + $count - $index - 1) / ($count - $index)}]
        set members {}
        while {[llength $units] && ([llength $members] < $target || $index == $count - 1)} {
            lappend members {*}[lindex $units 0]
            set units [lrange $units 1 end]
        }
        set remaining [expr {$remaining - [llength $members]}]
        if {![llength $members]} {
            error "Stitch: $clock has too few flops for $count chains"
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $previous
        }
        foreach inst $members {
            set data_in [$inst findITerm SCD]
            $data_in disconnect
            $data_in connect $previous
            set previous [output_net [$inst findITerm Q]]
        }
        free_scan_output $scan_out
        $scan_out connect $previous

        set line [format "chain %d clock %-8s length %5d first %s last %s" $chain $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        puts $report $line
        puts "Stitch: $line"
        incr chain
    }
}
close $report
