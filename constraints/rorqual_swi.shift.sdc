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

# Sensor clocks held low by the tester through every shift. The lanes' SRX
# muxes select core_clk in test mode, so srx_clk reaches no register here.
set_case_analysis 0 [get_ports srx*_clk]

# cfg_clk: scan_clk through the CFG_CLK mux, forwarded on cfg_clk_out
# The forwarded clock takes the mux output's clock as its master, as in the
# functional mode. Sourced straight from the mux output with scan_clk as the
# master, it made the timer's path search run without end.
create_generated_clock -name cfg_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
    [get_pins u_clock_root.u_cfg_mux.u_mux/Y]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]
create_generated_clock -name cfg_clk_out -source [get_pins u_clock_root.u_cfg_mux.u_mux/Y] -master_clock cfg_clk \
    -divide_by 1 [get_ports cfg_clk_out]

source constraints/swi_common.sdc

# Every port but the forwarded clock: 3 ns on scan_clk
set shift_inputs [delete_from_list [all_inputs] [get_ports {scan_clk test_mode scan_en srx*_clk}]]
set shift_outputs [delete_from_list [all_outputs] [get_ports cfg_clk_out]]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $shift_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_outputs

# Resets assert asynchronously at their synchronizers and are released
# through them, in this mode as in the functional one, so only their wire is
# bounded, to one scan period, and removal is dropped
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n cfg_rst_n srx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n srx_rst_n}]
