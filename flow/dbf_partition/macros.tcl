# Partition macros, placed along the data flow on the unmirrored outline
#
# Samples enter at the north-west corner and go through the history macros,
# the FFT, the weight multiply and the element sums to the sum pins at the
# south end of the east edge, where the weights also come in. All macro pins
# are on one vertical edge (M4), which always faces the logic. Macros keep to
# R0 and MY, so their pins stay on the M4 tracks.

# ORFS sources this file inside a procedure, so shared values are global
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $::dbu}]
set core_bottom [expr {double([$core yMin]) / $::dbu}]
set core_right [expr {double([$core xMax]) / $::dbu}]
set core_top [expr {double([$core yMax]) / $::dbu}]

# Macros of one master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 2} {
    error "macros.tcl: expected two $master_name macros, found [llength $found]"
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Lower-left corner snapped to the site grid in x (down) and to whole rows
# and M4 tracks in y (2.16 um), down or up so that the macro stays in the core
proc place_at {inst orient x y ydir} {
  global dbu
  set x [expr {floor($x / 0.108 + 1e-6) * 0.108}]
  if {$ydir eq "down"} {
    set y [expr {floor($y / 2.16 + 1e-6) * 2.16}]
  } else {
    set y [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-40s %-24s %-2s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

proc width_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc height_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# History I and Q: west edge below the element pins, pins east
lassign [macros_of fakeregfile_64x64] history_i history_q
set top [expr {$core_top - [height_of $history_i]}]
place_at $history_i MY $core_left $top down
set top [expr {$top - 4.0 - [height_of $history_q]}]
place_at $history_q MY $core_left $top down

# Weight banks: north-east corner, back to back around one channel that holds
# both banks' port registers and hold buffers, with the weight multiply below
set bank_channel 16.2
lassign [macros_of fakeram_256x64] bank0 bank1
set top [expr {$core_top - [height_of $bank1]}]
set x [expr {$core_right - [width_of $bank1]}]
place_at $bank1 R0 $x $top down
set x [expr {$x - $bank_channel - [width_of $bank0]}]
place_at $bank0 MY $x $top down

# Element sums: south edge, pins east toward the sum registers and pins.
# The strip east of them holds the read-out and the east-edge registers.
set sum_channel 14.0
set pin_strip 30.0
lassign [macros_of fakeregfile_32x46] sum0 sum1
set x [expr {$core_right - $pin_strip - [width_of $sum1]}]
place_at $sum1 MY $x $core_bottom up
set x [expr {$x - $sum_channel - [width_of $sum0]}]
place_at $sum0 MY $x $core_bottom up
