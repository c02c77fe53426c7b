# Early register groups and partition clock pins delayed to one arrival
#
# The builder's delay chains leave the gated groups up to 45 ps either side of
# the free-running registers at SS, and the partitions' registers came 41 ps
# ahead of the top's (signoff_02). Each clock gate, leaf buffer or partition
# clock pin whose registers' mean is more than group_window ahead of the
# free-running registers' mean gets delay buffers of the chains' kind ahead of
# it, one for each delay_step. Late groups are left where they are: moving
# their gates up the tree loaded its upper nets, and the registers below them
# came 16 ps later on average (top_cts_02).
#
# Sourced by cts_post.tcl with arrival, mean and register_clock_pins.

set group_window 8.0

# partition insertion at SS
# The slow view's insertion is its registers' mean (partition_clock_view.py).
set stream [open $::env(PARTITION_VIEWS)/dbf_partition_slow.lib]
set text [read $stream]
close $stream
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> group_insertion]} {
    error "cts_groups.tcl: no max_clock_tree_path on core_clk in the slow view"
}

# clock gate above a register, through clock buffers only
proc group_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# clock buffer that drives registers only
proc group_leaf {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal] && ![[[$term getInst] getMaster] isSequential]} { return 0 }
    }
    return 1
}

# The AHB half is listed under core_clk too, through the test clock mux. The
# element registers get a branch of their own later (cts_edge.tcl).
proc group_summary {label} {
    set ahb_names [lmap pin [register_clock_pins hclk] { get_full_name $pin }]
    set free {}
    set groups [dict create]
    foreach pin [register_clock_pins core_clk] {
        if {[get_full_name $pin] in $ahb_names || [string match u_elem_input/* [get_full_name $pin]]} continue
        set time [arrival $pin]
        if {![string is double -strict $time] || $time < -1e20} continue
        set iterm [sta::sta_to_db_pin $pin]
        set gate [group_gate $iterm]
        if {$gate ne ""} {
            dict lappend groups [$gate getName]/CLK $time
            continue
        }
        lappend free $time
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal] && [group_leaf [$term getInst]]} {
                dict lappend groups [[$term getInst] getName]/A $time
            }
        }
    }
    set all $free
    dict for {pin_name times} $groups {
        if {[string match */CLK $pin_name]} { lappend all {*}$times }
    }
    puts [format "cts_groups.tcl: %s: free-running %d registers %.1f to %.1f ps, mean %.1f; all %d registers %.1f to %.1f ps" \
        $label [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [mean $free] \
        [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    return [list [mean $free] $groups]
}

lassign [group_summary "before"] free_mean groups

# early pins: {iterm lateness note}
set moves {}
dict for {pin_name times} $groups {
    set late [expr {[mean $times] - $free_mean}]
    if {$late >= -$group_window} continue
    set iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
    lappend moves [list $iterm $late "[llength $times] registers at [format %.1f [mean $times]] ps"]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbf_partition"} continue
    set iterm [$inst findITerm core_clk]
    set late [expr {[arrival [$inst getName]/core_clk] + $group_insertion - $free_mean}]
    if {$late >= -$group_window} continue
    lappend moves [list $iterm $late "registers at [format %.1f [expr {$free_mean + $late}]] ps"]
}
# delay buffers of the chains' kind ahead of each early pin, beside it
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set delay_step 16.5
set delayed 0
foreach move $moves {
    lassign $move iterm late
    if {-$late < 0.75 * $delay_step} continue
    set count [expr {max(1, round(-$late / $delay_step))}]
    lassign [$iterm getAvgXY] -> x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $delay_master group_delay_$delayed]
        set net [odb::dbNet_create $block group_delay_net_$delayed]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr delayed
    }
    puts [format "cts_groups.tcl: %-52s %+6.1f ps off, %d delay buffers" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $late $count]
}

puts "cts_groups.tcl: $delayed delay buffers ahead of [llength $moves] early pins"
estimate_parasitics -placement
group_summary "after"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbf_partition"} continue
    puts [format "cts_groups.tcl: %s registers' mean %.1f ps" [$inst getName] [expr {[arrival [$inst getName]/core_clk] + $group_insertion}]]
}
