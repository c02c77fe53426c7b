# Flat timing of the top with its four partitions, one mode and corner a session
#
# sta flat_timing.tcl with FLAT_MODE, FLAT_CORNER (SS or FF), TOP_NETLIST,
# TOP_SPEF, PARTITION_NETLIST, PARTITION_SPEF, PLATFORM_DIR and FLAT_SUMMARY

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set summary_file $::env(FLAT_SUMMARY)
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
    if {![file readable $::env($name)]} {
        error "flat_timing.tcl: $name $::env($name) is missing"
    }
}
set sdc constraints/washita_dbf/$mode.sdc
if {![file readable $sdc]} {
    error "flat_timing.tcl: no constraints for mode $mode ($sdc)"
}

# libraries of the corner
# The macros have a typical view only, which serves at both corners.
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

# parasitics, each partition copy under its own instance
set partitions [lsort [get_full_name [get_cells -filter "ref_name == dbf_partition" *]]]
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)

# constraints
# The tree is built, so the SDC propagates the clocks and counts the port
# budgets from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC gives its own memories the 10% derate of a typical-only view.
# The partition memories have such views too, so they get it here as well.
set partition_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $partition_macros
set_timing_derate -late -cell_delay 1.10 $partition_macros

# set_load after read_spef is timed with the wrong load until the SPEF is read
# again, so both are read once more now that the SDC has set the port loads.
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)

set summary [open $summary_file w]
puts $summary "session $mode $corner"
puts $summary "partitions [llength $partitions] [join $partitions ,]"

# annotation
report_parasitic_annotation
