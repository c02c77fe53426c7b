# Top floorplan geometry, derived from the partition abstract and the macros.
# Sourced by tclsh (die area for the flow) and by openroad (floorplan, grid, checks).

proc lef_size {path macro} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "MACRO $macro\n" $text]
    if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "no SIZE for $macro in $path"
    }
    return [list $width $height]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

lassign [lef_size $::env(PARTITION_LEF) dbf_partition] part_w part_h
lassign [lef_size $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef fakeram7_256x256] lib_w lib_h
lassign [lef_size $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef fakeregfile_64x64] hist_w hist_h

# channels and margins
# Channels stay under the specification's 12 um. The margins carry the element
# inputs to the partitions' element pins and the AHB, TAP and scan pins.
set channel 10.0
set margin_ns 4.32
set margin_we 4.32

# die
# The height is set by two partitions and the middle channel, the width by the
# 1.5:1 outline. The centre column takes what is left between the partitions.
set die_h [snap [expr {2 * $margin_ns + 2 * $part_h + $channel}] 0.27]
set die_w [snap [expr {1.5 * $die_h}] 0.054]
set column_w [expr {$die_w - 2 * $margin_we - 2 * $part_w - 2 * $channel}]
set strip_w [expr {$column_w - $lib_w}]

# partitions at the corners, east edges towards the column
set west_x $margin_we
set east_x [expr {$die_w - $margin_we - $part_w}]
set south_y $margin_ns
set north_y [expr {$die_h - $margin_ns - $part_h}]
set partitions [dict create \
    u_part0 [list $west_x $north_y R0] \
    u_part1 [list $east_x $north_y MY] \
    u_part2 [list $west_x $south_y MX] \
    u_part3 [list $east_x $south_y R180]]

# centre column
set column_x0 [expr {$west_x + $part_w + $channel}]
set column_x1 [expr {$column_x0 + $column_w}]

# band library
# lib0 sits at the column's east side with its pins facing west, lib1 at the
# west side facing east, and both read ports face the middle row.
set lib0_y [expr {$north_y + $part_h - $lib_h}]
set macros [dict create \
    lib0 [list [expr {$column_x1 - $lib_w}] $lib0_y R0] \
    lib1 [list $column_x0 $south_y R180]]
set middle_y0 [expr {$south_y + $lib_h}]
set middle_y1 $lib0_y

# synthesis history
# Both sit in the column's south-east strip, pins facing west towards the
# synthesis bank, and clear of the middle row.
set hist_x [expr {$column_x1 - $hist_w}]
dict set macros hist_i [list $hist_x [expr {$south_y + 2.16}] R0]
dict set macros hist_q [list $hist_x [expr {$south_y + 2.16 + $hist_h + 4.32}] R0]

# placement areas for the top's logic, x0 y0 x1 y1
set areas [dict create \
    column_middle [list $column_x0 $middle_y0 $column_x1 $middle_y1] \
    column_nw [list $column_x0 $middle_y1 [expr {$column_x1 - $lib_w}] [expr {$north_y + $part_h}]] \
    column_se [list [expr {$column_x0 + $lib_w}] $south_y $column_x1 $middle_y0] \
    channel_west [list [expr {$west_x + $part_w}] $south_y $column_x0 [expr {$north_y + $part_h}]] \
    channel_east [list $column_x1 $south_y $east_x [expr {$north_y + $part_h}]] \
    middle_west [list $west_x [expr {$south_y + $part_h}] [expr {$west_x + $part_w}] $north_y] \
    middle_east [list $east_x [expr {$south_y + $part_h}] [expr {$east_x + $part_w}] $north_y] \
    margin_west [list 0 0 $west_x $die_h] \
    margin_east [list [expr {$east_x + $part_w}] 0 $die_w $die_h] \
    margin_north [list $west_x [expr {$north_y + $part_h}] [expr {$east_x + $part_w}] $die_h] \
    margin_south [list $west_x 0 [expr {$east_x + $part_w}] $south_y]]

# bumps
# Each rail has its own 50 um array, VSS offset from VDD by 25 um in both
# directions, and the union is centred on the die. Under every pad of 16 um, five
# of the seven M9 straps of its column carry the current down. The straps are as
# wide as the deck allows (2.0 um) at its 1.0 um spacing, since M9 carries each
# column's current along the column.
set bump_pitch 50.0
set bump_pad 16.0
set m9_width 2.0
set m9_pitch 3.0
set m9_count 7
proc first_bump {extent} {
    set steps [expr {int(($extent - $::bump_pad) / ($::bump_pitch / 2))}]
    return [snap [expr {($extent - $steps * $::bump_pitch / 2) / 2}] 0.08]
}
set bump_x0 [first_bump $die_w]
set bump_y0 [first_bump $die_h]

# {net x y} of every bump centre
proc bumps {} {
    set found {}
    for {set i 0} {$::bump_x0 + $i * $::bump_pitch / 2 <= $::die_w - $::bump_pad / 2} {incr i} {
        for {set j 0} {$::bump_y0 + $j * $::bump_pitch / 2 <= $::die_h - $::bump_pad / 2} {incr j} {
            if {($i + $j) % 2} continue
            set net [expr {$i % 2 ? "VSS" : "VDD"}]
            lappend found [list $net [expr {$::bump_x0 + $i * $::bump_pitch / 2}] [expr {$::bump_y0 + $j * $::bump_pitch / 2}]]
        }
    }
    return $found
}

# centres of the M9 straps under a pad centred at x
proc pad_straps {x} {
    set found {}
    for {set k 0} {$k < $::m9_count} {incr k} {
        lappend found [expr {$x + ($k - ($::m9_count - 1) / 2.0) * $::m9_pitch}]
    }
    return $found
}

# area budget
# The plan's 19,000 cells came out at 36,000 and 4,600 um2 in the first
# synthesis. Scan, buffers and repair add about 25%, at a density of at most 0.65.
set top_cell_area 5750.0
set top_density 0.65

proc area_of {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc report_geometry {} {
    foreach name {part_w part_h lib_w lib_h hist_w hist_h channel margin_ns margin_we die_w die_h column_w strip_w} {
        puts [format "%-12s %9.3f" $name [set ::$name]]
    }
    set free 0.0
    dict for {name box} $::areas {
        set area [area_of $box]
        if {$name eq "column_se"} { set area [expr {$area - 2 * $::hist_w * $::hist_h}] }
        set free [expr {$free + $area}]
        puts [format "%-14s %7.1f um2" $name $area]
    }
    puts [format "free for logic %7.1f um2, needed %7.1f um2 at %.2f" $free [expr {$::top_cell_area / $::top_density}] $::top_density]
}

# tclsh geometry.tcl die|core: the areas that the flow's floorplan step takes
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    set inset 1.08
    switch [lindex $argv 0] {
        die { puts "0 0 $die_w $die_h" }
        core { puts "$inset $inset [expr {$die_w - $inset}] [expr {$die_h - $inset}]" }
        report { report_geometry }
    }
}
