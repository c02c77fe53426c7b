# Washita-DBF top constraints, shared by every mode (ps, fF)
# The mode file sets core_period, test_mode and scan_enable before it sources this.

source /opt/signoff/sdc.tcl

set core_inputs [get_ports {elem_data[*] elem_valid elem_sof}]
set core_outputs [get_ports {beam_data[*] beam_valid beam_id beam_sof}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo bist_done bist_fail}]
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {!$test_mode} {
    create_clock -name hclk -period 4000 [get_ports hclk]
}
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# test_mode is static: it selects core_clk for the AHB half and the scan paths
# through the test muxes, so each mode holds it at its own value.
set_case_analysis $test_mode [get_ports test_mode]
if {$scan_enable ne "free"} {
    # Scan enable is constant within a mode: 1 while shifting, 0 in every other mode.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# outside drivers and loads; the timing views leave the drivers out
if {![info exists top_drivers] || $top_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The kit's memory views are typical only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# core_clk: element input (west) and beam output (east)
set core_arrival [at_mean_arrival core_clk]
set port_share [expr {0.4 * $core_period}]
if {$test_mode} {
    set element_delay $port_share
    set beam_delay $port_share
} else {
    set element_delay 375
    set beam_delay 425
}
set_input_delay {*}$core_arrival -max $element_delay $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $beam_delay $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# core_clk: scan control and chains (south)
set_input_delay {*}$core_arrival -max $port_share $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max $port_share $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs

# hclk: AHB-Lite (north)
# In test mode the clock mux gives the AHB half core_clk, so the bus is timed
# against core_clk at 40% of its period, which is longer than the 2 ns budget.
if {$test_mode} {
    set ahb_arrival $core_arrival
    set ahb_delay $port_share
} else {
    set ahb_arrival [at_mean_arrival hclk]
    set ahb_delay 2000
}
set_input_delay {*}$ahb_arrival -max $ahb_delay $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max $ahb_delay $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0 $ahb_outputs

# tck: TAP and BIST status (south)
set tck_arrival [at_mean_arrival tck]
set_input_delay {*}$tck_arrival -max 8000 $tap_inputs
set_input_delay {*}$tck_arrival -min 0 $tap_inputs
set_output_delay {*}$tck_arrival -max 8000 $tap_outputs
set_output_delay {*}$tck_arrival -min 0 $tap_outputs

# asynchronous resets
# core_rst_n only enters its two-stage synchronizer, and trst_n clears the TAP
# at once, so both get a bound of one core period instead of a port budget, and
# no hold check.
set_max_delay $core_period -from [get_ports {core_rst_n trst_n}]
set_false_path -hold -from [get_ports {core_rst_n trst_n}]

# clock domain crossings
# core_clk, hclk and tck are asynchronous to each other, and every crossing goes
# through a synchronizer or is held by a handshake. Each keeps a bound of one
# core period on its wires, without clock latency, and has no hold check.

# TAP to core: BIST enable, start and macro select
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
# BIST enable, start and select are synchronized, so hold across tck to core is meaningless.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# core to TAP: BIST done and fail
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
# BIST status is synchronized into tck, so hold across core to tck is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

if {!$test_mode} {
    # AHB half to core half of the bridge: request, address and write data
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
    # The request is synchronized and address and data are held until it is acknowledged.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

    # core half to AHB half: acknowledge, busy, read data and response, stretched core reset
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
    # The acknowledge and busy levels are synchronized and read data is held until the request falls.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
}
