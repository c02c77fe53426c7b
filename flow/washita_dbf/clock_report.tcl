# Clock arrivals of the top with its tree, one corner and mode a session
#
# openroad clock_report.tcl with TOP_RESULTS, PARTITION_VIEWS, CLOCK_CORNER
# (SS or FF), CLOCK_MODE (func or shift), and optionally TOP_REPORT_STAGE and
# CLOCK_SPEF (the corner's extraction; placement estimates without)

set results $::env(TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set stage [expr {[info exists ::env(TOP_REPORT_STAGE)] ? $::env(TOP_REPORT_STAGE) : "4_cts"}]
set view [dict get {SS slow FF fast} $corner]

# libraries of the corner, with the platform's dates
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set partition_lib $::env(PARTITION_VIEWS)/dbf_partition_$view.lib
read_liberty $partition_lib

read_db $results/$stage.odb
set ::env(TOP_CONSTRAINTS) [file normalize constraints/washita_dbf]
set ::clock_tree_built 1
read_sdc constraints/washita_dbf/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# the partition's insertion delay, from the max_clock_tree_path arc of core_clk;
# its registers are taken to arrive at its clock pin plus this
set file [open $partition_lib]
set text [read $file]
close $file
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> partition_insertion]} {
    error "clock_report.tcl: no max_clock_tree_path on core_clk in $partition_lib"
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Registers behind a clock gate whose enable is held at 1 get no edge in
# OpenSTA (shift mode), so they are counted apart.
proc clocked {pins} {
    set found {}
    foreach pin $pins {
        if {![string is double -strict [arrival $pin]] || [arrival $pin] < -1e20} continue
        lappend found $pin
    }
    if {[llength $found] < [llength $pins]} {
        puts "[expr {[llength $pins] - [llength $found]}] registers without a clock edge in this mode"
    }
    return $found
}

proc summary {label values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "%-44s %6d  min %6.1f  max %6.1f  mean %6.1f  spread %6.1f" $label [llength $values] \
        [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
    return $mean
}

set block [ord::get_db_block]
proc own_registers {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend found $pin
    }
    return $found
}

puts "\n== clock arrivals, $mode mode, $corner, stage $stage (ps, rising edge, latest)"
puts [format "partition insertion from %s: %.1f ps" [file tail $partition_lib] $partition_insertion]

set ahb_names {}
if {$mode ne "shift" && $mode ne "capture"} {
    set ahb_pins [own_registers hclk]
    set ahb_names [lmap pin $ahb_pins { get_full_name $pin }]
    summary "hclk: AHB registers" [lmap pin $ahb_pins { arrival $pin }]
}
set core_pins {}
set ahb_test_pins {}
foreach pin [own_registers core_clk] {
    if {[get_full_name $pin] in $ahb_names} continue
    if {[string match u_ahb_bridge/* [get_full_name $pin]]} {
        lappend ahb_test_pins $pin
    } else {
        lappend core_pins $pin
    }
}
set core_pins [clocked $core_pins]
set core_mean [summary "core_clk: top registers" [lmap pin $core_pins { arrival $pin }]]
if {[llength $ahb_test_pins]} {
    set ahb_mean [summary "core_clk: AHB registers behind the test mux" [lmap pin $ahb_test_pins { arrival $pin }]]
    puts [format "AHB registers against the top registers' mean: %+.1f ps" [expr {$ahb_mean - $core_mean}]]
}

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbf_partition"} continue
    set pin [get_pins [$inst getName]/core_clk]
    lappend partition_pins [arrival $pin]
    puts [format "%-44s %6.1f  registers at %6.1f" [$inst getName]/core_clk [arrival $pin] [expr {[arrival $pin] + $partition_insertion}]]
}
set pin_mean [summary "core_clk: partition clock pins" $partition_pins]
set partition_mean [expr {$pin_mean + $partition_insertion}]
puts [format "partition registers' mean %.1f, top registers' mean %.1f, difference %+.1f" \
    $partition_mean $core_mean [expr {$core_mean - $partition_mean}]]
set flat [concat [lmap pin $core_pins { arrival $pin }] [lmap time $partition_pins { expr {$time + $partition_insertion} }]]
summary "core_clk: flat, top and partition registers" $flat

puts "\n== port registers"
source flow/washita_dbf/port_registers.tcl
lassign [port_arrivals] port_names port_means
port_summary $stage $port_names $port_means

puts "\n== memory clock pins against their input registers"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_256x256 fakeregfile_64x64}} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        puts [format "%-44s %6.1f" [get_full_name $pin] [arrival $pin]]
    }
}

puts "\n== skew and worst slack"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -digits 1
