# swi_lane scan shift mode

source /opt/signoff/sdc.tcl
set clock_ports {core_clk srx_clk}

# Clock: scan_clk reaches the lane on its core_clk pin, and the SRX clock mux
# selects that pin in test mode
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift mode: test clock at every mux, every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/swi_common.sdc

# Every port: 3 ns on scan_clk
set shift_inputs [delete_from_list [all_inputs] [get_ports {core_clk test_mode scan_en}]]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# Scan inputs: 40 ps of hold held in the lane. At the top a lane's scan input
# comes straight from a top scan_in port, and the flat timing of route-r17
# read hold from it into the gated first register of chain 2 at -13.1 to
# -26.4 ps at FF, which the lane alone and the top's functional views of the
# lane cannot see.
set_input_delay {*}[at_mean_arrival scan_clk] -min -40 [get_ports scan_in*]

# Sensor capture flops: no hold check on D of the rising-edge ones
# scan_en holds SE of these scan flops high through every shift, which the
# scan shift bench asserts, so they load SI and their D pins sample nothing.
# The timer checks D whatever SE holds, so the hold check from the sensor
# inputs is cut. The falling-edge registers behind the pins (FIFO entries and
# error toggles) keep theirs, which they meet by half a period, so that every
# sensor input stays timed for hold.
set_false_path -hold -from [get_ports {srx_data* srx_ctl*}] \
    -to [get_pins {u_capture.rise_data[*]*/D u_capture.rise_valid*/D u_capture.rise_start*/D}]

# Resets assert asynchronously at their synchronizers and are released
# through them, in this mode as in the functional one, so only their wire is
# bounded, to one scan period, and removal is dropped
set_max_delay -ignore_clock_latency 10000 -from [get_ports srx_rst_n]
set_false_path -hold -from [get_ports srx_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n] -to [get_cells u_srx_flush_sync.*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_srx_flush_sync.*]
