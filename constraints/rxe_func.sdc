# rxe functional mode, in ps and fF

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
source constraints/rxe_common.sdc

# Mode pins
# Scan shift and the test bypass of the reset synchronizers are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rxe_ports.sdc

# Reset pins
# rst_n and reg_rst_n are asynchronous and feed only the first stage of their reset synchronizers in
# this mode. The timer also finds paths through the test bypass multiplexers, whose select is held at
# 0, so the bound covers every path from each pin. The zero input delay only gives the timer a start,
# and the synchronizers take care of hold.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

source constraints/rxe_crossings.sdc
