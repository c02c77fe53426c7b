# Flat timing of the top with its partitions, one mode and corner a session
#
# sta flat_timing.tcl with FLAT_MODE, FLAT_CORNER (SS or FF), TOP_NETLIST,
# PARTITION_NETLIST, FLAT_SPEF (flat_spef.py), FLAT_SDC_DIR, PLATFORM_DIR and
# FLAT_SUMMARY

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
foreach name {TOP_NETLIST PARTITION_NETLIST FLAT_SPEF} {
    if {![file readable $::env($name)]} {
        error "flat_timing.tcl: $name $::env($name) is missing"
    }
}
set sdc $::env(FLAT_SDC_DIR)/$mode.sdc
if {![file readable $sdc]} {
    error "flat_timing.tcl: no constraints for mode $mode ($sdc)"
}

# libraries of the corner
# The memories have a typical view only, which serves at both corners.
if {$corner ni {SS FF}} {
    error "flat_timing.tcl: corner $corner is neither SS nor FF"
}
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeram_256x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design washita_dbf
set partitions [lsort [lmap cell [get_cells -filter "ref_name == dbf_partition" *] { get_full_name $cell }]]
set black_boxes [lsort -unique [lmap cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell liberty_cell] ne ""} continue
    get_property $cell ref_name
}]]

# parasitics
read_spef $::env(FLAT_SPEF)

# constraints
# The tree is built, so the SDC propagates the clocks and counts the port
# budgets from the registers' mean arrival. Recovery, removal and clock gating
# checks count with setup and hold.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# With SE held at 1 OpenSTA passes no edge through an ICG, which would leave
# every gated register of the shift mode unclocked. The enable is left free
# here instead, so shift paths are timed together with the capture paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The top's SDC gives its own memories the 10% derate of a typical-only view.
# The partition memories have such views too, so they get it here as well.
set partition_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $partition_macros
set_timing_derate -late -cell_delay 1.10 $partition_macros

# A set_load after read_spef is timed with the wrong load until the SPEF is
# read again, so it is read once more now that the SDC has set the port loads.
read_spef $::env(FLAT_SPEF)

# summary, one item a line
set summary [open $::env(FLAT_SUMMARY) w]
puts $summary "session $mode $corner"
puts $summary "partitions [llength $partitions] [join $partitions ,]"
puts $summary "black_boxes [llength $black_boxes] [join $black_boxes ,]"

# annotation
# Drivers without parasitics count only where their net has a load, and any
# that can't be found again count too.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing.tcl: report_parasitic_annotation gave no counts"
}
set drivers [lmap line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] "\n"] {
    if {[string trim $line] eq ""} continue
    string trim $line
}]
if {[llength $drivers] != $count} {
    error "flat_timing.tcl: report_parasitic_annotation counts $count drivers and lists [llength $drivers]"
}
set unannotated {}
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [$pin net]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        set net ""
    }
    if {$net eq "NULL"} continue
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
puts $summary "unannotated [llength $unannotated] [join [lrange $unannotated 0 4] ,]"
puts $summary "partially_annotated $partial"

# slack
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts $summary [format "%s_wns %.1f" $check $worst]
    puts $summary "${check}_failing [sta::endpoint_violation_count $side]"
}
puts $summary [format "setup_tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# worst paths, one endpoint each
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 2] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        puts $summary [format "path %s %.1f %s %s %s %s" $check [get_property $path slack] \
            [expr {$launch eq "" ? "none" : [get_name $launch]}] [expr {$capture eq "" ? "none" : [get_name $capture]}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# core_clk arrival at the sinks
# Each sink's latest arrival of the clock's rising edge, from the core_clk
# port, whichever edge it takes at the pin. Clock gates are not sinks, and a
# register that no clock reaches is counted apart.
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\m(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
                dict set found $clock $time
            }
        }
        $paths finish
    }
    return $found
}

set registers {all {} partition {} top {}}
set macros {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set name [get_full_name $pin]
    set found [arrivals $pin]
    if {![dict size $found]} {
        lappend unclocked $name
        continue
    }
    if {![dict exists $found core_clk]} continue
    set time [dict get $found core_clk]
    if {[string match fake* $cell]} {
        lappend macros [list $time $name]
        continue
    }
    set level [expr {[lindex [split $name /] 0] in $partitions ? "partition" : "top"}]
    dict lappend registers all [list $time $name]
    dict lappend registers $level [list $time $name]
}
puts $summary "unclocked [llength $unclocked] [join [lrange $unclocked 0 4] ,]"

proc spread {label sinks} {
    upvar summary summary
    if {![llength $sinks]} {
        puts $summary "sinks $label 0"
        return
    }
    set sinks [lsort -real -index 0 $sinks]
    set earliest [lindex $sinks 0]
    set latest [lindex $sinks end]
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
    puts $summary [format "sinks %s %d earliest %.1f latest %.1f mean %.1f skew %.1f %s %s" $label [llength $sinks] \
        [lindex $earliest 0] [lindex $latest 0] $mean [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
        [lindex $earliest 1] [lindex $latest 1]]
}
spread registers [dict get $registers all]
spread partition_registers [dict get $registers partition]
spread top_registers [dict get $registers top]
foreach instance $partitions {
    spread ${instance}_registers [lsearch -all -inline -index 1 -glob [dict get $registers partition] $instance/*]
}
spread macros $macros
spread all [concat [dict get $registers all] $macros]

puts $summary "done"
close $summary

# full reports for the log
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
