# Partition interfaces, budgeted from the mean clock arrival at the registers

# Drivers and loads; the timing views leave the drivers out
if {![info exists partition_drivers] || $partition_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The south edge always takes 40% of the period, and in the scan modes (10 ns)
# every other port does too
set test_delay [expr {0.4 * $core_period}]
set scan_clocking [expr {$core_period > 1000}]

# Reset from the last flop of the top's reset synchronizer. It reaches the
# partition pins about 350 ps after the top's clock, so the top gets 400 ps and
# the partition's reset tree to every flop the rest of the cycle.
set reset_delay [expr {$scan_clocking ? $test_delay : 400}]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# East edge: weights in and sums out, register to register with the top
set east_delay [expr {$scan_clocking ? $test_delay : 550}]
set east_inputs [get_ports {wt_valid wt_addr[*] wt_data[*] wt_swap wt_state[*]}]
set east_outputs [get_ports {sum_data[*] sum_valid sum_sof wt_bank}]
set_input_delay {*}$outside -max $east_delay $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_delay $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# North edge: element input from the top's input registers at the die's west edge
set north_delay [expr {$scan_clocking ? $test_delay : 600}]
set north_inputs [get_ports {elem_data[*] elem_valid elem_sof}]
set_input_delay {*}$outside -max $north_delay $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# South edge: BIST and scan
set south_inputs [get_ports {bist_en bist_start bist_sel[*] test_mode scan_en scan_in[*]}]
set south_outputs [get_ports {bist_done[*] bist_fail[*] scan_out[*]}]
set_input_delay {*}$outside -max $test_delay $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $test_delay $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
