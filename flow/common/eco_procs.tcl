# Procedures of the ECO round's sessions (eco.tcl, eco_route.tcl)

set start_time [clock seconds]
proc step {name} {
  puts [format "\n== %s (%d s)" $name [expr {[clock seconds] - $::start_time}]]
}

# Setup at the slow corner and hold at the fast one, one table row a stage
set summary_rows {}
proc timing_summary {stage} {
  set row [list $stage]
  foreach {check corner} {max WC min BC} {
    set worst [get_property [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $check -scenes $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    lappend row [format %.1f $worst] [format %.1f $total] $count
  }
  lappend row [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  lappend ::summary_rows $row
  puts [format "%-8s setup WC: WNS %s ps, TNS %s ps, %s endpoints; hold BC: WNS %s ps, TNS %s ps, %s endpoints; slew %s, cap %s" {*}$row]
}

# Pins of a net, to tell which nets the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Both corners' Liberty and a database
proc load_design {database} {
  define_corners WC BC
  foreach library $::env(WC_LIB_FILES) {
    read_liberty -corner WC $library
  }
  foreach library $::env(BC_LIB_FILES) {
    read_liberty -corner BC $library
  }
  read_db $database
  source $::env(LAYER_PARASITICS_FILE)
}
