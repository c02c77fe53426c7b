# Constraints that the partition's flow checks must refuse: a clock alone, so
# that every port is unconstrained, and a delay on a port that does not exist

create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports elem_strobe]
