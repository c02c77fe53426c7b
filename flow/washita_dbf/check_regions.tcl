# Density of each placement area of the top: cell area over free row area.
# Fails when an area is denser than REGION_DENSITY_LIMIT (default 0.70).
# Sourced by openroad with a placed database loaded.

source [file join [file dirname [info script]] geometry.tcl]

set limit [expr {[info exists ::env(REGION_DENSITY_LIMIT)] ? $::env(REGION_DENSITY_LIMIT) : 0.70}]
set block [ord::get_db_block]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# Rows are already cut around the partitions and macros.
set rows {}
foreach row [$block getRows] { lappend rows [microns [$row getBBox]] }

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

set failed 0
puts [format "%-14s %9s %9s %8s %6s" area free_um2 cell_um2 cells density]
dict for {name box} $areas {
    set free 0.0
    foreach row $rows { set free [expr {$free + [overlap $row $box]}] }
    lassign $box x0 y0 x1 y1
    set used 0.0
    set count 0
    foreach cell $cells {
        lassign $cell x y area
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + $area}]
            incr count
        }
    }
    set density [expr {$free > 0 ? $used / $free : 0.0}]
    set mark [expr {$density > $limit ? "  over $limit" : ""}]
    if {$density > $limit} { incr failed }
    puts [format "%-14s %9.1f %9.1f %8d %6.3f%s" $name $free $used $count $density $mark]
}
if {$failed} {
    error "check_regions.tcl: $failed placement areas over a density of $limit"
}
puts "placement areas: all at or under a density of $limit"
