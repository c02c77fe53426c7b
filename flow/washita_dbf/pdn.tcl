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

# M8, dense, since it spreads each bump's current sideways
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.96 -pitch 5.12 -offset 1.0 -extend_to_boundary

# M9, a group of straps under every bump column, each column of one rail
# (the offset is to the strap centre line)
set core_x0 [lindex $::env(CORE_AREA) 0]
foreach net {VDD VSS} column_x [list $bump_x0 [expr {$bump_x0 + $bump_pitch / 2}]] {
    foreach x [pad_straps $column_x] {
        add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
            -offset [expr {$x - $core_x0}] -extend_to_boundary
    }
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

