# Top power grid: rails and M5/M6 straps for the top's cells, M7 over everything,
# M8 and M9 from the bumps

# The stage runner sources hooks inside a procedure, so run again at global level.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] geometry.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and lower straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7, one pair every 10.8 um, light enough for the top's vertical signals
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary

# M7 on the centre line of each partition column's supply pins
# The drop analysis draws a partition's whole current from the midpoints of its
# M6 pins, 0.288 um wide, so a VDD strap lies on that line and a VSS strap beside it.
set core_x0 [lindex $::env(CORE_AREA) 0]
set block [ord::get_db_block]
set pin_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbf_partition"} continue
    set pins [[$inst findITerm VDD] getBBox]
    lappend pin_centres [expr {([$pins xMin] + [$pins xMax]) / 2.0 / [$block getDefUnits]}]
}
foreach x [lsort -real -unique $pin_centres] {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -number_of_straps 1 -starts_with POWER \
        -offset [expr {$x - $core_x0}] -extend_to_boundary
}

# M8, dense, since it spreads each bump's current sideways
# (the deck's widest strap, at its 1.0 um spacing beside long edges)
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

# M9, a group of straps under every bump column, each column of one rail
# (the offset is to the strap centre line). Each column is one stripe with its
# spacing given, because pdngen silently dropped every second strap when they
# came one call each at gaps of 1 to 2 um.
set columns {}
foreach bump [bumps] {
    lassign $bump net x
    dict set columns $x $net
}
dict for {x net} $columns {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -spacing [expr {$m9_pitch - $m9_width}] \
        -pitch $m9_pitch -number_of_straps $m9_count -offset [expr {[lindex [pad_straps $x] 0] - $core_x0}] \
        -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias above M6 keep the deck's cut spacing only at these pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partitions -macro -cells dbf_partition -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# kit macros: M4 supply pins join the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_256x256 fakeregfile_64x64} -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

