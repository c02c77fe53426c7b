# Port registers to the registers' mean at both corners
#
# Port skew allows 5% of the period, 47.1 ps, about the mean at every corner.
# The scan ports and their retiming flops lie in the south margin under the
# partitions, up to 130 um from the tree in the centre column, and the
# builder reaches them by one unbuffered wire along the margin, whose delay
# shrinks less than the cells' at FF. Each port register more than
# port_window from the mean at SS or FF, on a free-running leaf, moves with
# its neighbours on that leaf below a tap buffer of its own beside them. The
# tap is fed from the free-running net that lands it nearest the mean at SS,
# through repeaters every port_step um where that net is further away, on an
# L-shaped path clear of the partitions and memories. The element flops keep
# their own branch and gated registers their gate.
#
# Sourced by cts_post.tcl after the beam leaves, with its procedures.

source [file join [file dirname [info script]] port_registers.tcl]
set port_window 15.0
set port_cluster 40.0
set port_cluster_size 12
set port_reach 200.0
set port_step 35.0
set port_stage_delay 22.0
set port_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]

set free_nets [free_running_nets]
lassign [port_arrivals] port_names port_means
port_summary "before" $port_names $port_means

# movable registers by leaf net
set leaves [dict create]
dict for {name corners} $port_names {
    set off 0.0
    dict for {corner time} $corners {
        set off [expr {max($off, abs($time - [dict get $port_means $corner]))}]
    }
    if {$off <= $port_window} continue
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $free_nets [$net getName]] || [string match edge_clock_* [$net getName]]} {
        puts [format "cts_ports.tcl: %s %.1f ps off, left on %s" $name $off [$net getName]]
        continue
    }
    dict lappend leaves [$net getName] $inst
}

# neighbours: within port_cluster um of the group's first, at most port_cluster_size
set groups {}
dict for {net_name insts} $leaves {
    while {[llength $insts]} {
        set first [lindex $insts 0]
        lassign [$first getLocation] fx fy
        set group {}
        set rest {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            if {[llength $group] < $port_cluster_size && (abs($x - $fx) + abs($y - $fy)) / double($dbu) <= $port_cluster} {
                lappend group $inst
            } else {
                lappend rest $inst
            }
        }
        lappend groups $group
        set insts $rest
    }
}

# partitions and memories, with a micron of halo
set port_blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend port_blocks [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
        [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
}
proc port_clear {x y} {
    foreach box $::port_blocks {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# Repeater points from (x0, y0) to (x1, y1) in um, on whichever L is clear,
# with no repeater within port_step of the end; "none" if neither is
proc port_path {x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(0, int(ceil($length / $::port_step)) - 1)}]
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
        lassign $corner cx cy
        set points {}
        set clear [port_clear $cx $cy]
        for {set k 1} {$k <= $count && $clear} {incr k} {
            set along [expr {$length * $k / ($count + 1.0)}]
            set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
            if {$along <= $first} {
                set f [expr {$first > 0 ? $along / $first : 0}]
                set point [list [expr {$x0 + ($cx - $x0) * $f}] [expr {$y0 + ($cy - $y0) * $f}]]
            } else {
                set rest [expr {$length - $first}]
                set f [expr {$rest > 0 ? ($along - $first) / $rest : 0}]
                set point [list [expr {$cx + ($x1 - $cx) * $f}] [expr {$cy + ($y1 - $cy) * $f}]]
            }
            set clear [port_clear {*}$point]
            lappend points $point
        }
        if {$clear} { return $points }
    }
    return none
}

# Sources of one tap, best first: {error net points time}, the nearest pin
# of each net within port_reach standing for the net's arrival there
proc port_sources {buffer target offset stage_delay} {
    lassign [$buffer getLocation] bx by
    set bx [expr {$bx / double($::dbu)}]
    set by [expr {$by / double($::dbu)}]
    set found {}
    dict for {name entry} $::free_nets {
        lassign $entry net driver
        set closest ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $buffer || [$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] -> x y
            set distance [expr {(abs($x / double($::dbu) - $bx) + abs($y / double($::dbu) - $by))}]
            if {$closest eq "" || $distance < [lindex $closest 1]} { set closest [list $iterm $distance] }
        }
        if {$closest eq "" || [lindex $closest 1] > $::port_reach} continue
        lassign $closest iterm distance
        lassign [$iterm getAvgXY] -> x y
        set points [port_path [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $bx $by]
        if {$points eq "none"} continue
        set time [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set error [expr {abs($time + [llength $points] * $stage_delay + $offset - $target)}]
        # fewer repeaters within a picosecond
        lappend found [list [expr {round($error) + 0.01 * [llength $points]}] $net $points $time]
    }
    return [lsort -real -index 0 $found]
}

# repeaters ahead of a tap from one source: {error net points time}
proc port_connect {buffer choice label} {
    lassign $choice error net points time
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    set k 0
    foreach point $points {
        set repeater [odb::dbInst_create $::block $::port_master ${label}_$k]
        $repeater setLocation [expr {round([lindex $point 0] * $::dbu)}] [expr {round([lindex $point 1] * $::dbu)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $::block ${label}_net_$k]
        $net setSigType CLOCK
        [$repeater findITerm Y] connect $net
        incr k
    }
    $input connect $net
}

proc port_disconnect {buffer label} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    for {set k 0} {[set repeater [$::block findInst ${label}_$k]] ne "NULL"} {incr k} {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy [$::block findNet ${label}_net_$k]
    }
}

# one tap buffer a group, at the group's centre
set taps {}
foreach group $groups {
    set first [lindex $group 0]
    set index [dict size $tap_buffers]
    set buffer [odb::dbInst_create $block $tap_master clock_tap_$index]
    set net [odb::dbNet_create $block clock_tap_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    dict set tap_buffers [$first getName] $buffer
    lappend taps [list $buffer $first [llength $group] port_repeater_$index]
}

# Sources in three passes, aimed at the mean of the late arrivals at SS,
# which the taps time (arrival). Each pass measures the repeaters' stage
# delay and each tap's own delay behind its input; a tap keeps the best
# source that any pass measured.
set port_target [mean [lmap pin $core_pins { arrival $pin }]]
set offsets [lrepeat [llength $taps] 40.0]
set best [lrepeat [llength $taps] ""]
set stage_delay $port_stage_delay
foreach pass {1 2 3} {
    set chosen {}
    foreach entry $taps offset $offsets {
        lassign $entry buffer first count label
        if {$pass > 1} { port_disconnect $buffer $label }
        set choice [lindex [port_sources $buffer $port_target $offset $stage_delay] 0]
        if {$choice eq ""} { error "cts_ports.tcl: no free-running net within $port_reach um of [$buffer getName]" }
        port_connect $buffer $choice $label
        lappend chosen $choice
    }
    estimate_parasitics -placement
    set offsets {}
    set stages {}
    set next_best {}
    foreach entry $taps choice $chosen kept $best {
        lassign $entry buffer first count label
        lassign $choice error net points time
        set reached [arrival [$first getName]/CLK]
        set tap_input [arrival [$buffer getName]/A]
        lappend offsets [expr {$reached - $tap_input}]
        if {[llength $points]} {
            lappend stages [expr {($tap_input - $time) / [llength $points]}]
        }
        set miss [expr {abs($reached - $port_target)}]
        if {$kept eq "" || $miss < [lindex $kept 0]} { set kept [list $miss $choice $reached] }
        lappend next_best $kept
    }
    set best $next_best
    if {[llength $stages]} { set stage_delay [mean $stages] }
    puts [format "cts_ports.tcl: pass %d, repeater stage %.1f ps, taps %.1f ps off at most" $pass $stage_delay \
        [tcl::mathfunc::max {*}[lmap kept $best { lindex $kept 0 }]]]
}
# the best of each tap, where the last pass was not it
set rebuilt 0
foreach entry $taps kept $best choice $chosen {
    lassign $entry buffer first count label
    lassign $kept miss best_choice reached
    if {$best_choice ne $choice} {
        port_disconnect $buffer $label
        port_connect $buffer $best_choice $label
        incr rebuilt
    }
}
if {$rebuilt} { estimate_parasitics -placement }
foreach entry $taps kept $best {
    lassign $entry buffer first count label
    lassign [lindex $kept 1] error net points
    puts [format "cts_ports.tcl: %-30s %2d port registers on %-36s through %d repeaters, arrive %6.1f ps, target %6.1f ps" \
        [$first getName] $count [$net getName] [llength $points] [arrival [$first getName]/CLK] $port_target]
}

lassign [port_arrivals] port_names port_means
port_summary "after" $port_names $port_means
puts "cts_ports.tcl: [llength $taps] tap buffers for [tcl::mathop::+ 0 {*}[lmap group $groups { llength $group }]] port registers"
