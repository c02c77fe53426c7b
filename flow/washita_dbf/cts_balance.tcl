# Delay chains of the register tree trimmed to one arrival at SS
#
# The builder pads each register group with a chain of delay buffers, but the
# chains ahead of gated branches come out 4 to 6 stages apart: the reorder
# entries' registers landed 90 ps after the filter's at SS and 70 ps at FF
# (top_eco_06). Each group behind a chain of single-fanout delay buffers is
# brought to the partitions' register mean plus CTS_BALANCE_OFFSET by taking
# buffers out of its chain or adding ones of the same kind. Whole stages of one
# kind move SS and FF alike, which keeps the ratio of the two corners.
# Sourced by cts_post.tcl with arrival, mean and register_clock_pins.

set balance_offset $::env(CTS_BALANCE_OFFSET)
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# partitions' registers at SS
# The slow view's insertion is its registers' mean (partition_clock_view.py).
set stream [open $::env(PARTITION_VIEWS)/dbf_partition_slow.lib]
set text [read $stream]
close $stream
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> partition_insertion]} {
    error "cts_balance.tcl: no max_clock_tree_path on core_clk in the slow view"
}
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbf_partition"} {
        lappend partition_pins [arrival [$inst getName]/core_clk]
    }
}
if {[llength $partition_pins] != 4} { error "cts_balance.tcl: found [llength $partition_pins] partitions" }
set balance_target [expr {[mean $partition_pins] + $partition_insertion + $balance_offset}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Chain of a clock pin: the delay buffers from the last one upstream, while
# each drives nothing else than the next
proc delay_chain {iterm} {
    set net [$iterm getNet]
    set last ""
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} { return "" }
        if {[string match *delaybuf_* [$driver getName]]} {
            set last $driver
            break
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    if {$last eq ""} { return "" }
    set chain [list $last]
    while {1} {
        set net [[[lindex $chain end] findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![string match *delaybuf_* [$driver getName]] || [input_loads $net] != 1} break
        lappend chain $driver
    }
    return $chain
}

# One buffer out: its loads go to its input net
proc bypass {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# One buffer in, after the last of the chain
proc extend {last index} {
    set output [[$last findITerm Y] getNet]
    set buffer [odb::dbInst_create $::block $::delay_master balance_delay_$index]
    set net [odb::dbNet_create $::block balance_delay_net_$index]
    $net setSigType CLOCK
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $last} continue
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# register groups by chain
proc balance_groups {} {
    set groups [dict create]
    set chains [dict create]
    foreach pin [register_clock_pins core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set chain [delay_chain $iterm]
        if {$chain eq ""} continue
        set key [[lindex $chain 0] getName]
        dict lappend groups $key [arrival $pin]
        dict set chains $key $chain
    }
    return [list $groups $chains]
}

# Groups nest, so a move also shifts the groups below: three passes
set added 0
set removed 0
foreach pass {1 2 3} {
    lassign [balance_groups] groups chains
    set moves 0
    dict for {key times} $groups {
        set chain [dict get $chains $key]
        set group_mean [mean $times]
        set head [lindex $chain end]
        set span [expr {[arrival [$head getName]/A] - [arrival [[lindex $chain 0] getName]/Y]}]
        set stage [expr {max(8.0, -$span / [llength $chain])}]
        set stages [expr {round(($group_mean - $balance_target) / $stage)}]
        set action "kept"
        if {$stages > 0} {
            set stages [expr {min($stages, [llength $chain])}]
            foreach buffer [lrange $chain 0 [expr {$stages - 1}]] {
                bypass $buffer
                incr removed
            }
            set action "$stages out"
            incr moves
        } elseif {$stages < 0} {
            set last [lindex $chain 0]
            for {set index 0} {$index < -$stages} {incr index} {
                set last [extend $last $added]
                incr added
            }
            set action "[expr {-$stages}] in"
            incr moves
        }
        puts [format "cts_balance.tcl: pass %d %-48s %5d sinks %6.1f to %6.1f ps, mean %6.1f ps, chain of %2d at %4.1f ps, %s" \
            $pass $key [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $group_mean \
            [llength $chain] $stage $action]
    }
    estimate_parasitics -placement
    if {!$moves} break
}

set all {}
foreach pin [register_clock_pins core_clk] {
    if {[delay_chain [sta::sta_to_db_pin $pin]] eq ""} continue
    lappend all [list [arrival $pin] [get_full_name $pin]]
}
set all [lsort -real -index 0 $all]
puts [format "cts_balance.tcl: target %.1f ps (partition pins %.1f, registers +%.1f, offset %.1f); %d delay buffers out, %d in; registers now %.1f to %.1f ps" \
    $balance_target [mean $partition_pins] $partition_insertion $balance_offset $removed $added \
    [lindex $all 0 0] [lindex $all end 0]]
foreach entry [lrange $all end-4 end] { puts "cts_balance.tcl: latest $entry" }
