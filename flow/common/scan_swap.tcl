# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt
#
# Run before placement, since SDFH is wider. SE goes to scan_en. Until the
# chains are stitched, SI takes the flop's own QN, which gives the shift path
# of a neighbour in a chain to placement and hold repair.
#
# SCAN_SWAP_KEEP, if set, lists instance patterns (string match) of flops that
# are not scanned, such as the TAP's: they stay plain and are counted apart.

set block [ord::get_db_block]
set db [ord::get_db]

set keep_patterns {}
if {[info exists ::env(SCAN_SWAP_KEEP)]} {
  set keep_patterns $::env(SCAN_SWAP_KEEP)
}
proc kept_plain {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap.tcl: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# swapMaster refuses a master with other pins, so each flop is made anew
# under its own name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[kept_plain [$inst getName] $keep_patterns]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {[dict get $pins QN] eq "NULL"} {
    dict set pins QN [odb::dbNet_create $block ${name}_qn]
  }
  dict set pins SE $scan_en
  dict set pins SI [dict get $pins QN]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

# Flops that no scan twin replaces
set left 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && [kept_plain [$inst getName] $keep_patterns]} {
    incr kept
  } elseif {[string match DFF* $master]} {
    puts "scan_swap.tcl: [$inst getName] stays $master"
    incr left
  }
}
puts "Scan swap: $swapped flops to SDFH, $left plain flops left"
if {[llength $keep_patterns]} {
  puts "Scan swap: $kept flops kept plain by SCAN_SWAP_KEEP ($keep_patterns)"
}
if {$left} {
  error "scan_swap.tcl: $left plain flops left"
}
