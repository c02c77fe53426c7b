# A partition floorplan that breaks its targets, for the floorplan check
#
# openroad partition_bad_floorplan.tcl with DATABASE (a good floorplan) and
# BAD (the output) in the environment: one weight bank turned to face the die
# edge, the clock pin moved to the north edge, and one M7 strap.

read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}

set die [$block getDieArea]
place_pin -pin_name core_clk -layer M5 -location [list 50.004 [expr {[$die yMax] / 1000.0}]] -pin_size {0.024 0.24} -force_to_die_boundary

set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M7] 20000 1000 20064 90000 STRIPE

write_db $::env(BAD)
