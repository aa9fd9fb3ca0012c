# swi_lane functional mode

source /opt/signoff/sdc.tcl
set clock_ports {core_clk srx_clk}

# Clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name srx_clk -period 1953.125 [get_ports srx_clk]
set_clock_uncertainty -setup 59 [get_clocks srx_clk]
set_clock_uncertainty -hold 10 [get_clocks srx_clk]

# Functional mode: the SRX clock mux passes srx_clk and every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/swi_common.sdc

# Step interface and reports: half the period each way
set core_inputs [get_ports {core_rst_n step_* ring_leave* chain_in_*}]
set core_outputs [get_ports {ring_new* rpt_* chain_out_*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 370 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 370 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# Sensor lane: centre-aligned DDR, timed at the pins against srx_clk on both edges
set sensor_inputs [get_ports {srx_data* srx_ctl*}]
set_input_delay -clock srx_clk -max 646.5625 $sensor_inputs
set_input_delay -clock srx_clk -min 330 $sensor_inputs
set_input_delay -clock srx_clk -clock_fall -max 646.5625 -add_delay $sensor_inputs
set_input_delay -clock srx_clk -clock_fall -min 330 -add_delay $sensor_inputs

# Scan ports: idle in this mode. They carry data only in shift mode, which
# times the chains on one clock, so here only the wire is bounded, to one core
# period, and hold is dropped.
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_output_delay -clock core_clk 0 [get_ports scan_out*]
set_max_delay -ignore_clock_latency 740 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 740 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Sensor reset
set_input_delay -clock srx_clk 0 [get_ports srx_rst_n]

# SRX to CORE crossings
# The write pointer crosses in Gray code through a two-flop synchronizer, so
# only its skew matters: bound the wire to one core period and drop hold.
set_max_delay -ignore_clock_latency 740 -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.u_write_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.u_write_sync.stage1*]

# FIFO words are read only after the synchronized pointer shows them written,
# two core cycles after the write at the earliest.
set_max_delay -ignore_clock_latency 740 -from [get_cells u_fifo.storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_fifo.storage*] -to [get_clocks core_clk]

# Error toggles cross through a two-flop synchronizer, one event per SRX cycle at most.
set_max_delay -ignore_clock_latency 740 -from [get_cells u_capture.*_toggle*] -to [get_cells u_ctrl.u_event_sync.stage1*]
set_false_path -hold -from [get_cells u_capture.*_toggle*] -to [get_cells u_ctrl.u_event_sync.stage1*]

# CORE to SRX crossing
# The read pointer crosses in Gray code through a two-flop synchronizer.
set_max_delay -ignore_clock_latency 740 -from [get_cells u_fifo.read_gray*] -to [get_cells u_fifo.u_read_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.read_gray*] -to [get_cells u_fifo.u_read_sync.stage1*]

# Reset crossings
# srx_rst_n asserts the SRX reset synchronizer and core_rst_n the SRX-side
# flush synchronizer asynchronously. The SRX side's reset, from either, asserts
# the core-side flush synchronizer. Release is synchronized, so only the wire
# is bounded.
set_max_delay -ignore_clock_latency 740 -from [get_ports srx_rst_n]
set_false_path -hold -from [get_ports srx_rst_n]
set_max_delay -ignore_clock_latency 740 -from [get_ports core_rst_n] -to [get_cells u_srx_flush_sync.*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_srx_flush_sync.*]
set_max_delay -ignore_clock_latency 740 -from [get_cells {u_srx_rst_sync.stage2* u_srx_flush_sync.stage2*}] \
    -to [get_cells u_core_flush_sync.*]
set_false_path -hold -from [get_cells {u_srx_rst_sync.stage2* u_srx_flush_sync.stage2*}] \
    -to [get_cells u_core_flush_sync.*]
