# Placement regions of the top's logic, made after the scan swap, which
# recreates every flop

# The stage runner sources hooks inside a procedure, so run again at global level.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placement regions
# The placer keeps every other cell out of a region, so only two groups get
# one: the element registers at the west edge, and the synthesis filter, whose
# output registers drive the beam output, in the east half of the middle
# channel and the east margin. The rest of the logic spreads over the column,
# the channels and the margins as its connections pull it, and
# check_regions.tcl holds the density of each of those areas.
set placement_regions [list \
    element_input {u_elem_input/*} [list [dict get $areas margin_west]] \
    beam_output {u_beam_synth/u_filter/*} [list [dict get $areas middle_east] [dict get $areas margin_east]]]

foreach {name patterns boxes} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} { error "placement region $name takes no cells" }
    puts "placement region $name: $count cells in [llength $boxes] boxes"
}
