# Flow checks on a floorplanned or placed database, for one mode's SDC
#
# openroad flow_checks.tcl with DATABASE, SDC and CORNER_LIBS (a list of
# corner and Liberty files, as "WC a.lib b.lib BC c.lib") in the environment.
# Fails on a constraint that matches nothing, an unconstrained endpoint or
# another timing setup fault, an illegal macro and an unconnected supply.

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Libraries, one corner at a time
set corners {}
foreach word $::env(CORNER_LIBS) {
  if {![string match *.lib* $word]} {
    lappend corners $word
    dict set libraries $word {}
  } else {
    dict lappend libraries [lindex $corners end] $word
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Constraints: every name must match
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|matches nothing|no match} $line]} {
    fail "SDC: $line"
  }
}

# Timing setup: no unconstrained endpoint, unclocked register, loop or
# clock fault. OpenSTA passes no rising edge through an ICG whose enable or
# test enable is held at 1, so registers behind such a gate, and the paths
# that they start, read as unconstrained although sign-off times them. Those
# endpoints are listed apart, and any other one fails.
set held_gates {}
foreach icg [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin {SE ENA} {
    if {[sta::pin_sim_logic_value [get_pins [get_full_name $icg]/$pin]] eq "1"} {
      set net [[[sta::sta_to_db_inst $icg] findITerm GCLK] getNet]
      foreach sink [$net getITerms] {
        dict set held_gates [[$sink getInst] getName] 1
      }
    }
  }
}

# True when every register or macro that starts a path to the endpoint (and
# the endpoint's own register) is clocked through a held gate
proc excused {endpoint} {
  global held_gates
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      return 0
    }
    if {[dict exists $held_gates [$inst getName]]} {
      return 1
    }
    set nets [list [[$inst findITerm $pin_name] getNet]]
  } else {
    set nets [list [[$block findBTerm $endpoint] getNet]]
  }
  set seen {}
  set starts 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        if {![dict exists $held_gates [$driver getName]]} {
          return 0
        }
        incr starts
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [expr {$starts > 0}]
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set behind 0
set listing ""
foreach line [split $messages "\n"] {
  if {![regexp {\S} $line]} {
    continue
  }
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set listing endpoints
    continue
  }
  if {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[dict size $held_gates] && [excused $name]} {
      incr behind
    } else {
      fail "unconstrained endpoint $name"
    }
    continue
  }
  set listing ""
  fail "check_setup: $line"
}
if {$behind} {
  puts "note: $behind endpoints lie behind clock gates that case analysis holds open ([dict size $held_gates] gated pins)"
}

# Macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies: every supply pin on a net of its kind, and each grid in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins in all are unconnected"
}

# Cells that placement has not legalized yet meet no rail, so the grid is
# checked with fixed instances alone: macros and taps
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} result]
  set messages [utl::teeStringEnd]
  if {$status} {
    fail "power grid $net: $result"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "power grid $net: $line"
    }
  }
}

if {[llength $failures]} {
  puts "FLOW CHECKS FAILED: [llength $failures] faults in [file tail $::env(SDC)] on [file tail $::env(DATABASE)]"
  exit 1
}
puts "FLOW CHECKS PASSED: [file tail $::env(SDC)] on [file tail $::env(DATABASE)]"
