# Element registers' own clock branch
#
# The 98 element flops stand in the west margin, and the tree reached them
# through the middle channel and the margin in unbuffered runs of up to
# 176 um: their leaves arrived at 412 to 480 ps where the top's registers
# averaged 362 ps (SS, placement parasitics, first tree of this session), far
# beyond the port registers' 47 ps about the mean. Their leaf buffers are taken
# off the tree and hung on a buffered trunk: from a tree net in the west
# channel along the middle channel to the margin, then north and south in
# equal branches. The trunk's source is the tree net whose arrival, plus the
# trunk's delay, lands nearest the core registers' mean (two passes, as for
# the memory taps).
#
# Sourced by cts_post.tcl after the memory taps, with its procedures
# (arrival, mean, free_running_nets) and core_mean.

source [file join [file dirname [info script]] geometry.tcl]
set dbu [$block getDbUnitsPerMicron]
set edge_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set edge_step 35.0
set edge_reach 40.0

# leaf buffers of the element flops
set edge_flops {}
set edge_leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match u_elem_input/* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lappend edge_flops $inst
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set leaf [$iterm getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} {
            error "cts_edge.tcl: [$inst getName] is clocked by [$leaf getName], not a clock buffer"
        }
        dict set edge_leaves [$leaf getName] $leaf
    }
}
if {[llength $edge_flops] == 0} { error "cts_edge.tcl: no element flops" }

# take the leaves off the tree, and the buffers left without load
set orphans {}
dict for {name leaf} $edge_leaves {
    set input [$leaf findITerm A]
    lappend orphans [$input getNet]
    $input disconnect
}
set removed 0
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend orphans $upstream
    incr removed
}

# trunk: head in the west channel, junction in the margin, two branches
proc edge_buffer {name x y} {
    set inst [odb::dbInst_create $::block $::edge_master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}
proc edge_chain {prefix input points} {
    set net $input
    set k 0
    foreach point $points {
        lassign $point x y
        set inst [edge_buffer ${prefix}_$k $x $y]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm Y] getNet]
        incr k
    }
    return $net
}

set mid_y [expr {($south_y + $part_h + $north_y) / 2.0}]
set head_x [expr {$west_x + $part_w + 2.0}]
set margin_x [expr {$west_x / 2.0 - 0.5}]
set head [edge_buffer edge_clock_head $head_x $mid_y]
set points {}
for {set x [expr {$head_x - $edge_step}]} {$x > $margin_x + $edge_step / 2} {set x [expr {$x - $edge_step}]} {
    lappend points [list $x $mid_y]
}
lappend points [list $margin_x $mid_y]
set junction [edge_chain edge_clock_trunk [[$head findITerm Y] getNet] $points]
set trunk_stages [llength $points]

set north {}
set south {}
set middle {}
dict for {name leaf} $edge_leaves {
    set y [expr {[lindex [$leaf getLocation] 1] / double($dbu)}]
    if {abs($y - $mid_y) < 40.0} {
        lappend middle $leaf
    } elseif {$y > $mid_y} {
        lappend north $leaf
    } else {
        lappend south $leaf
    }
}
proc branch_points {from to} {
    set points {}
    set direction [expr {$to > $from ? 1 : -1}]
    set length [expr {abs($to - $from)}]
    set count [expr {max(1, int(ceil($length / $::edge_step)))}]
    for {set k 1} {$k <= $count} {incr k} {
        lappend points [list $::margin_x [expr {$from + $direction * $length * $k / $count}]]
    }
    return $points
}
proc leaves_y {leaves} {
    return [mean [lmap leaf $leaves { expr {[lindex [$leaf getLocation] 1] / double($::dbu)} }]]
}
set branch_stages 0
foreach side {north south} {
    set leaves [set $side]
    if {![llength $leaves]} continue
    set points [branch_points $mid_y [leaves_y $leaves]]
    set branch_stages [expr {max($branch_stages, [llength $points])}]
    set end [edge_chain edge_clock_$side $junction $points]
    foreach leaf $leaves { [$leaf findITerm A] connect $end }
}
# leaves beside the junction get as many stages in place
if {[llength $middle]} {
    set points [lrepeat [expr {max(1, $branch_stages)}] [list $margin_x $mid_y]]
    set end [edge_chain edge_clock_middle $junction $points]
    foreach leaf $middle { [$leaf findITerm A] connect $end }
}
puts [format "cts_edge.tcl: %d element flops on %d leaves (%d north, %d south, %d middle), %d tree buffers removed" \
    [llength $edge_flops] [dict size $edge_leaves] [llength $north] [llength $south] [llength $middle] $removed]

# source of the trunk, in two passes
set edge_free [free_running_nets]
set head_input [$head findITerm A]
lassign [$head getLocation] head_px head_py
set offset [expr {($branch_stages + $trunk_stages + 2) * 22.0}]
foreach pass {1 2} {
    set best ""
    dict for {name entry} $edge_free {
        lassign $entry net driver
        if {[string match edge_clock_* $name]} continue
        set closest ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $head} continue
            lassign [$iterm getAvgXY] -> x y
            set distance [expr {(abs($x - $head_px) + abs($y - $head_py)) / double($dbu)}]
            if {$closest eq "" || $distance < [lindex $closest 1]} { set closest [list $iterm $distance] }
        }
        if {$closest eq "" || [lindex $closest 1] > $edge_reach} continue
        lassign $closest iterm distance
        set time [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set error [expr {abs($time + $offset - $core_mean)}]
        if {$best eq "" || $error < [lindex $best 3]} { set best [list $net $time $distance $error] }
    }
    if {$best eq ""} { error "cts_edge.tcl: no tree net within $edge_reach um of the trunk head" }
    lassign $best net time distance
    if {[$head_input getNet] ne "NULL"} { $head_input disconnect }
    $head_input connect $net
    estimate_parasitics -placement
    set reached [mean [lmap inst $edge_flops { arrival [$inst getName]/CLK }]]
    set offset [expr {$reached - $time}]
}
set times [lsort -real [lmap inst $edge_flops { arrival [$inst getName]/CLK }]]
puts [format "cts_edge.tcl: trunk on %s (%.1f um, %.1f ps); element flops at %.1f to %.1f ps, mean %.1f, core registers' mean %.1f" \
    [$net getName] $distance $time [lindex $times 0] [lindex $times end] [mean $times] $core_mean]
