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
# cfg_clk_out carries scan_clk in this mode and is timed as an output of it.
# A generated clock on that port made the timer's path search run without
# end in the sign-off sessions of this mode.
set shift_inputs [delete_from_list [all_inputs] [get_ports {scan_clk test_mode scan_en}]]
set shift_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $shift_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_outputs

# Resets assert asynchronously at their synchronizers and are released
# through them, in this mode as in the functional one, so only their wire is
# bounded, to one scan period, and removal is dropped
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n cfg_rst_n srx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n srx_rst_n}]
