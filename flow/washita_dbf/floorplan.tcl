# Top floorplan: partitions, macros and pins

# The stage runner sources hooks inside a procedure, so run again at global level.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] geometry.tcl]
report_geometry

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-24s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] $orientation]
}

# partitions
# Instance u_partN takes the corner of partition N, found by the digit in its name.
set partition_insts [instances_of dbf_partition]
if {[llength $partition_insts] != 4} { error "expected 4 dbf_partition instances, found [llength $partition_insts]" }
foreach inst $partition_insts {
    if {![regexp {part[^0-9]*([0-3])} [$inst getName] -> index]} { error "no partition number in [$inst getName]" }
    lassign [dict get $partitions u_part$index] x y orientation
    place_fixed $inst $x $y $orientation
}

# band library and synthesis history
# Band 0 and the I history come first in name order.
foreach {master names} {fakeram7_256x256 {lib0 lib1} fakeregfile_64x64 {hist_i hist_q}} {
    set insts [instances_of $master]
    if {[llength $insts] != 2} { error "expected 2 $master instances, found [llength $insts]" }
    foreach inst $insts name $names {
        lassign [dict get $macros $name] x y orientation
        place_fixed $inst $x $y $orientation
    }
}

# pins
# Each port goes to the edge of its interface, at the point along that edge
# nearest to the partition or macro pins that its data reaches within a few
# cells. Ports that reach none are centred on the column or the middle channel.
set port_edges {
    {^core_clk$|^core_rst_n$} south
    {^elem_} west
    {^beam_} east
    {^h} north
    {^tck$|^trst_n$|^tms$|^tdi$|^tdo$|^bist_} south
    {^test_mode$|^scan_} south
}

proc edge_of {name} {
    foreach {pattern edge} $::port_edges {
        if {[regexp $pattern $name]} { return $edge }
    }
    error "no edge for port $name"
}

# Fixed instance pins reached from a port's net, breadth first through placeable
# cells: forward from an input, backward from an output. Nets with more than 32
# pins (clocks, resets, enables) carry no data flow and are not followed.
proc fixed_pins_from {net direction depth} {
    set seen [dict create [$net getName] 1]
    set frontier [list $net]
    set found {}
    set from_type [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
    set to_type [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach n $frontier {
            foreach iterm [$n getITerms] {
                if {[$iterm getIoType] ne $from_type} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    lappend found $iterm
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getIoType] ne $to_type} continue
                    set hop [$other getNet]
                    if {$hop eq "NULL" || [$hop getSigType] ne "SIGNAL"} continue
                    if {[llength [$hop getITerms]] > 32 || [dict exists $seen [$hop getName]]} continue
                    dict set seen [$hop getName] 1
                    lappend next $hop
                }
            }
        }
        set frontier $next
    }
    return $found
}

set column_centre [expr {($column_x0 + $column_x1) / 2.0}]
set middle_centre [expr {($middle_y0 + $middle_y1) / 2.0}]
set edge_targets [dict create north {} south {} west {} east {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set edge [edge_of $name]
    set along [expr {$edge in {north south} ? 0 : 1}]
    set sum 0.0
    set count 0
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "backward" : "forward"}]
    foreach iterm [fixed_pins_from [$bterm getNet] $direction 4] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set sum [expr {$sum + ($along ? $y : $x) / double($dbu)}]
        incr count
    }
    set target [expr {$count ? $sum / $count : ($along ? $middle_centre : $column_centre)}]
    dict lappend edge_targets $edge [list $name $target]
}

# Pins keep at least four tracks apart, and a crowd is shifted back from the
# end of its edge.
set pin_pitch 0.192
foreach edge {north south west east} {
    set ports [lsort -real -index 1 [dict get $edge_targets $edge]]
    set along [expr {$edge in {north south} ? 0 : 1}]
    set low [expr {$along ? $margin_ns : $margin_we}]
    set high [expr {($along ? $die_h : $die_w) - $low}]
    set positions {}
    set last -1e9
    foreach port $ports {
        set position [expr {max([lindex $port 1], $last + $pin_pitch, $low)}]
        lappend positions $position
        set last $position
    }
    set overflow [expr {$last - $high}]
    if {$overflow > 0} {
        set shifted {}
        set next 1e9
        foreach position [lreverse $positions] {
            set position [expr {min($position, $next - $pin_pitch, $high)}]
            lappend shifted $position
            set next $position
        }
        set positions [lreverse $shifted]
    }
    set layer [expr {$along ? "M4" : "M5"}]
    foreach port $ports position $positions {
        set position [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            north { set location [list $position $die_h] }
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
            east { set location [list $die_w $position] }
        }
        set size [expr {$along ? {0.192 0.024} : {0.024 0.192}}]
        place_pin -pin_name [lindex $port 0] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    puts "placed [llength $ports] pins on the $edge edge"
}

