# Placed top: timing at SS with estimated wires, density of the placement
# areas, and global-route congestion

set results $::env(TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set stage [expr {[info exists ::env(TOP_REPORT_STAGE)] ? $::env(TOP_REPORT_STAGE) : "3_place"}]

read_db $results/$stage.odb
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib [glob -nocomplain $::env(PARTITION_VIEWS)/dbf_partition_slow.lib] {
    read_liberty $lib
}
set ::env(TOP_CONSTRAINTS) [file normalize constraints/washita_dbf]
read_sdc constraints/washita_dbf/func.sdc
set placed [expr {![string match {[12]_*} $stage]}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$placed} {
    estimate_parasitics -placement
}

# timing
puts "\n== setup at SS, func mode, ideal clocks, [expr {$placed ? "placement parasitics" : "no wires"}]"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
puts "\n== worst endpoints"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
puts "\n== worst setup slack by module (two levels), core_clk"
set endpoints_file [file dirname [file dirname [file dirname [file dirname $results]]]]/endpoints_$stage.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $endpoints_file
set worst [dict create]
set file [open $endpoints_file]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> register slack]} continue
    set levels [split $register /]
    if {[llength $levels] > 1} { set levels [lrange $levels 0 end-1] }
    set module [join [lrange $levels 0 1] /]
    if {![dict exists $worst $module] || $slack < [lindex [dict get $worst $module] 0]} {
        dict set worst $module [list $slack $register]
    }
}
close $file
foreach entry [lsort -real -index 1 [lmap {module value} $worst { list $module [lindex $value 0] [lindex $value 1] }]] {
    puts [format "%-36s %8.1f  %s" {*}$entry]
}

puts "\n== hold at SS"
report_worst_slack -min
puts "\n== cells"
report_design_area
report_cell_usage

# Vt mix of the standard cells, taps left out
puts "\n== threshold voltage mix"
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set standard_cells [tcl::mathop::+ {*}[dict values $vt_count]]
dict for {vt count} $vt_count {
    puts [format "%-4s %7d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $standard_cells}]]
}
puts "standard cells $standard_cells, taps left out"

if {!$placed} {
    exit
}

# density of the placement areas
puts "\n== placement areas"
source [file join [file dirname [info script]] check_regions.tcl]

# partition-to-top wires
# Each sum and weight bit is one register-to-register wire with no logic: the
# distance from the partition pin to the farthest other pin on its net.
puts "\n== partition to top wires (um)"
set block [ord::get_db_block]
foreach part {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $part]
    foreach bus {sum_data wt_data} {
        set longest 0.0
        set cells 0
        foreach iterm [$inst getITerms] {
            if {![string match "$bus*" [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] -> px py
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                lassign [$other getAvgXY] -> ox oy
                set longest [expr {max($longest, (abs($ox - $px) + abs($oy - $py)) / 1000.0)}]
                if {![string match DFF* [[[$other getInst] getMaster] getName]] && ![string match SDF* [[[$other getInst] getMaster] getName]]} { incr cells }
            }
        }
        puts [format "%-8s %-9s longest %6.1f  other than flops on the nets: %d" $part $bus $longest $cells]
    }
}

# congestion
puts "\n== global route"
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file [file dirname $results]/../../../reports/congestion_$stage.rpt
