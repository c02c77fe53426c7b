# Element registers at the west edge, each in the rows beside its input pin
#
# Runs after the taps are placed and before global placement, which leaves
# these flops where they are. A placement region did the same job badly: the
# global placer did not converge with it (run top_place_02).

# The stage runner sources hooks inside a procedure, so run again at global level.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin_x1 [expr {round($west_x * $dbu)}]

# free slots: in each of the margin's rows, from the end of its first tap to
# the next tap or the partitions
set slots {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $margin_x1} continue
    dict set slots [$box yMin] [list [$box xMin] [expr {min([$box xMax], $margin_x1)}] [$row getOrient]]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {![dict exists $slots [$box yMin]]} continue
    lassign [dict get $slots [$box yMin]] start end orient
    if {[$box xMin] <= $start} {
        set start [expr {max($start, [$box xMax])}]
    } elseif {[$box xMin] < $end} {
        set end [$box xMin]
    }
    dict set slots [$box yMin] [list $start $end $orient]
}

# the height of the input pin that feeds a net, through at most two gates
proc feeding_pin_y {net depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [[$bterm getBBox] yMin] }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
            set found [feeding_pin_y [$input getNet] [expr {$depth - 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# flops of the element input, ordered by the height of the pin that feeds them
set flops {}
foreach inst [$block getInsts] {
    if {![string match u_elem_input/* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set pin_y [feeding_pin_y [[$inst findITerm D] getNet] 2]
    if {$pin_y eq ""} { error "edge_registers.tcl: [$inst getName] is not fed by a port" }
    lappend flops [list $inst $pin_y]
}

set placed 0
foreach entry [lsort -integer -index 1 $flops] {
    lassign $entry inst pin_y
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {row_y slot} $slots {
        lassign $slot start end orient
        if {$start + $width > $end} continue
        if {$best eq "" || abs($row_y - $pin_y) < abs($best - $pin_y)} { set best $row_y }
    }
    if {$best eq ""} { error "edge_registers.tcl: no room left in the west margin" }
    lassign [dict get $slots $best] start end orient
    $inst setOrient $orient
    $inst setLocation $start $best
    $inst setPlacementStatus FIRM
    dict set slots $best [list [expr {$start + $width}] $end $orient]
    incr placed
}
puts "edge registers: $placed element flops placed in the west margin"
