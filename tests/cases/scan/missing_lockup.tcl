# Stitched database with one lockup latch taken out: the flop behind it is fed
# straight from the flop on the other clock branch
#
# openroad -exit missing_lockup.tcl with DATABASE and OUTPUT in the environment.
# The scan check must fail on the result.

read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set loads [[[$inst findITerm Q] getNet] getITerms]
  set sinks [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
  if {[llength $sinks] != 1} {
    continue
  }
  set si [lindex $sinks 0]
  puts "Removing [$inst getName] ahead of [[$si getInst] getName]"
  $si disconnect
  set net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $si connect $data
  break
}
write_db $::env(OUTPUT)
