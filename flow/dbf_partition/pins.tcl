# Partition pins, by interface, on the unmirrored outline
#
# Pins sit on every second M4 track (east edge) or M5 track (north and south
# edges). Both die sides are 0.024 um more than a multiple of the 0.048 um
# pitch, so a pin stays on a track in every orientation that the top uses.

# ORFS sources this file inside a procedure, so shared values are global
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]
set ::track_offset 0.012
set ::track_pitch 0.048

# Ports of the given names, buses in bit order
proc ports_of {names} {
  set found {}
  foreach base $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pins.tcl: no port $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Place names along one edge from track number first, every step tracks
proc place_along {edge names first step} {
  global die_width die_height track_offset track_pitch
  set track $first
  foreach name $names {
    set along [expr {$track_offset + $track * $track_pitch}]
    switch $edge {
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.24 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.24} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    incr track $step
  }
  return $track
}

# Tracks from a distance in um
proc track_at {distance} {
  global track_offset track_pitch
  return [expr {int(ceil(($distance - $track_offset) / $track_pitch))}]
}

# East edge, south end: clock and reset, then the sum bus, then the weight bus.
# The clock keeps four free tracks to the next pin.
set track [place_along east [ports_of {core_clk}] [track_at 2.0] 5]
set track [place_along east [ports_of {rst_n}] $track 2]
set track [place_along east [ports_of {sum_sof sum_valid sum_data}] $track 2]
set track [place_along east [ports_of {wt_bank wt_swap wt_state wt_valid wt_addr wt_data}] $track 2]
puts "East pins end at [expr {$::track_offset + $track * $::track_pitch}] um"

# North edge, west end: element input, east of the history macros
set track [place_along north [ports_of {elem_sof elem_valid elem_data}] [track_at 13.0] 2]
puts "North pins end at [expr {$::track_offset + $track * $::track_pitch}] um"

# South edge, west half: BIST, then scan
set track [place_along south [ports_of {bist_en bist_start bist_sel bist_done bist_fail}] [track_at 30.0] 4]
set track [place_along south [ports_of {test_mode scan_en scan_in scan_out}] [expr {$track + 8}] 4]
puts "South pins end at [expr {$::track_offset + $track * $::track_pitch}] um"
