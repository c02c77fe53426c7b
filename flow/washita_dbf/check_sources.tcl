# Supply sources of the sign-off configuration against the grid: every point of
# [power] sources lies on an M9 wire of its net.
# openroad check_sources.tcl with DATABASE and CONFIG in the environment

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(CONFIG)]
set text [read $file]
close $file

set failed 0
foreach net {VDD VSS} {
    if {![regexp "\nsources.$net = \\\[(\[^\n\]*)\\\]\n" $text -> list]} {
        puts "check_sources: no sources.$net in $::env(CONFIG)"
        exit 1
    }
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
    if {[llength $points] == 0 || [llength $points] / 3 != [regexp -all {\[} $list]} {
        puts "check_sources: unparsed points in sources.$net"
        exit 1
    }
    set missed 0
    foreach {- x y} $points {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set hit 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set hit 1; break }
        }
        if {!$hit} {
            incr missed
            if {$missed <= 3} { puts "check_sources: $net point $x $y on no M9 wire" }
        }
    }
    puts [format "check_sources: %s %d points, %d M9 wires, %d off the wires" $net [expr {[llength $points] / 3}] [llength $boxes] $missed]
    if {$missed} { set failed 1 }
}
exit $failed
