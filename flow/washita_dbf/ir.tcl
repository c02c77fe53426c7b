# Static IR-drop estimate of the placed top, fed from the two bump arrays
#
# Each bump feeds every M9 node under its 16 um pad. Layer and via resistances are
# the kit's (setRC.tcl per micron times the minimum width; M8 and M9 as M7). Cell
# power is vectorless at TT with a toggle rate of IR_ACTIVITY; the kit macros take
# the limits' figures and each partition IR_PARTITION_MW, by default the top's
# power per cell times 29,000 cells plus its six macros.

set results $::env(TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] geometry.tcl]

read_db $results/3_place.odb
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib]
}
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set ::env(TOP_CONSTRAINTS) [file normalize constraints/washita_dbf]
read_sdc constraints/washita_dbf/func.sdc

# kit resistances, ohm a square and ohm a cut (setRC.tcl gives kohm/um)
set tech [[ord::get_db] getTech]
set per_micron {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02}
foreach {layer ohms} $per_micron {
    set tech_layer [$tech findLayer $layer]
    $tech_layer setResistance [expr {1e3 * $ohms * [ord::dbu_to_microns [$tech_layer getWidth]]}]
}
set m7 [[$tech findLayer M7] getResistance]
puts [format "M7 %.3f ohm a square" $m7]
foreach layer {M8 M9 Pad} { [$tech findLayer $layer] setResistance $m7 }
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $via] setResistance $ohms
}

# power
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set_power_activity -global -activity $activity -duty 0.5
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} { incr cells }
}
set top_watts [sta::design_power [sta::cmd_scene]]
set cell_watts [lindex $top_watts 3]
set partition_mw [expr {[info exists ::env(IR_PARTITION_MW)] ? $::env(IR_PARTITION_MW) : 1e3 * $cell_watts / $cells * 29000 + 7.0}]
set macro_mw [dict create fakeram7_256x256 4.0 fakeregfile_64x64 1.0 dbf_partition $partition_mw]
set total_mw [expr {1e3 * $cell_watts}]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $macro_mw $name]} continue
    set mw [dict get $macro_mw $name]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set total_mw [expr {$total_mw + $mw}]
}
puts [format "power: top cells %.2f mW (%d cells, activity %.2f), partition %.2f mW each, total %.2f mW" \
    [expr {1e3 * $cell_watts}] $cells $activity $partition_mw $total_mw]

# bumps over their pads
set supply 0.70
set build [file dirname [file dirname [file dirname [file dirname $results]]]]
set limit_pct 1.9
set worst_pct 0.0
foreach net {VDD VSS} {
    set sources $build/ir_$net.vsrc
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $sources w]
    set count 0
    foreach bump [bumps] {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y $bump_pad $volts]
        incr count
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts
    puts "$net: $count bumps"
    analyze_power_grid -net $net -vsrc $sources -voltage_file $build/ir_$net.voltage.csv
}

# worst drop by kind of instance
# The solver takes each macro's current at one node, so a partition's figure
# is pessimistic: its current is drawn over its whole M6 grid.
foreach net {VDD VSS} {
    set worst [dict create cells 0.0 partitions 0.0 memories 0.0]
    set file [open $build/ir_$net.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set master [[$block findInst $inst] getMaster]
        set kind [expr {[$master getName] eq "dbf_partition" ? "partitions" : ([$master isBlock] ? "memories" : "cells")}]
        dict set worst $kind [expr {max([dict get $worst $kind], $drop)}]
    }
    close $file
    dict for {kind drop} $worst {
        puts [format "IR %s %-10s worst %5.2f mV  %4.2f%% of %.2f V" $net $kind [expr {1e3 * $drop}] [expr {100 * $drop / $supply}] $supply]
    }
}
