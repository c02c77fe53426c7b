# Supply pin shapes of the partition's memories, in partition coordinates
#
# openroad memory_pins.tcl with DATABASE and OUTPUT in the environment.
# One line a shape: instance, net, layer, x0 y0 x1 y1 (um).

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUTPUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] lx ly
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} { error "memory_pins.tcl: [$inst getName] in $orient" }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        if {$orient in {MY R180}} { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
        if {$orient in {MX R180}} { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
        puts $out [format "%s %s %s %.4f %.4f %.4f %.4f" [$inst getName] [[$iterm getNet] getName] \
          [[$box getTechLayer] getName] [expr {($lx + $x0) / double($dbu)}] [expr {($ly + $y0) / double($dbu)}] \
          [expr {($lx + $x1) / double($dbu)}] [expr {($ly + $y1) / double($dbu)}]]
        incr count
      }
    }
  }
}
close $out
if {!$count} { error "memory_pins.tcl: no memory supply pin shapes" }
puts "memory_pins.tcl: $count supply pin shapes"
