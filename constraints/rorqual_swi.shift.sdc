# rorqual_swi scan shift mode

source /opt/signoff/sdc.tcl
set clock_ports {scan_clk core_clk srx*_clk}

# Clock: scan_clk through every clock mux, into the lanes on their core_clk pins
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift mode: test clock at every mux, every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/swi_common.sdc

# Every port: 3 ns on scan_clk
set shift_inputs [delete_from_list [all_inputs] [get_ports {scan_clk test_mode scan_en}]]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]
