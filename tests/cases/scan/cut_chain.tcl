# Stitched database with chain 3 cut: the 150th flop's SI loses its driver
#
# openroad -exit cut_chain.tcl with DATABASE and OUTPUT in the environment.
# The shift simulation and the scan check must both fail on the result.

read_db $::env(DATABASE)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[3]}] getNet]
set position 0
while {$position < 150} {
  set next NULL
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} {
      set next [$inst findITerm QN]
      incr position
      set cut $iterm
    } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
      set next [$inst findITerm Q]
    }
  }
  if {$next eq "NULL"} {
    error "cut_chain.tcl: chain 3 ends before position 150"
  }
  set net [$next getNet]
}

puts "Cutting chain 3 at [[$cut getInst] getName]"
$cut disconnect
$cut connect [odb::dbNet_create $block scan_cut]
write_db $::env(OUTPUT)
