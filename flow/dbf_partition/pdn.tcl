# Partition power grid: rails on M1 and M2, straps on M5 and M6, supply pins on
# the M6 straps for the top's M7 grid to land on

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. M6 every 2.7 um: at 5.4 um the two 6.8 mW register
# files on the south edge met 18 M5-M6 vias each and dropped 0.67%. M5 every
# 1.35 um halves the rail run to a strap: at 2.7 um the two-window partition
# dropped 0.515% on VSS at a clock buffer at full load (signoff_05), and M5
# carries under 3% of the signal wire.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: M5 straps of their own every 1.08 um cross their M4 rails, 0.216 um
# wide for four cuts a via to M6. With the core's straps alone a 6 um wide
# register file met one strap of each net and dropped 2.7%. A halo around them left 17 nm M5 channels under the south
# macros that pdngen could not repair (PDN-0179).
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
