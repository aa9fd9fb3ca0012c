# rorqual_swi functional mode

source /opt/signoff/sdc.tcl
set lanes {0 1 2 3 4 5 6 7}
set clock_ports [concat core_clk scan_clk [lmap lane $lanes { set _ srx${lane}_clk }]]

# core_clk
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk: core_clk divided by 2 after the test mux, defined on the output of
# the CFG_CLK mux rather than on the divider register
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 \
    [get_pins u_clock_root.u_cfg_mux.u_mux/Y]
set_clock_uncertainty -setup 44 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# cfg_clk_out forwards cfg_clk to the AXI4-Lite master
create_generated_clock -name cfg_clk_out -source [get_pins u_clock_root.u_cfg_mux.u_mux/Y] -divide_by 1 \
    [get_ports cfg_clk_out]

# srx0_clk to srx7_clk, one forwarded clock per lane
foreach lane $lanes {
    create_clock -name srx${lane}_clk -period 1953.125 [get_ports srx${lane}_clk]
    set_clock_uncertainty -setup 59 [get_clocks srx${lane}_clk]
    set_clock_uncertainty -hold 10 [get_clocks srx${lane}_clk]
}

# Functional mode: core_clk and the divider at the muxes, clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/swi_common.sdc

# Sensor lanes: centre-aligned DDR, timed at the pins against each lane's clock on both edges
foreach lane $lanes {
    set sensor_inputs [get_ports "srx${lane}_data* srx${lane}_ctl*"]
    set_input_delay -clock srx${lane}_clk -max 646.5625 $sensor_inputs
    set_input_delay -clock srx${lane}_clk -min 330 $sensor_inputs
    set_input_delay -clock srx${lane}_clk -clock_fall -max 646.5625 -add_delay $sensor_inputs
    set_input_delay -clock srx${lane}_clk -clock_fall -min 330 -add_delay $sensor_inputs
}

# AXI4-Stream on core_clk
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 330 $stream_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $stream_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 330 $stream_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $stream_outputs

# AXI4-Lite on cfg_clk
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 740 $register_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $register_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 740 $register_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $register_outputs

# Scan ports: idle in this mode. They carry data only in shift mode, which
# times the chains on one clock, so here only the wire is bounded, to one core
# period, and hold is dropped.
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_output_delay -clock core_clk 0 [get_ports scan_out*]
set_max_delay -ignore_clock_latency 740 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 740 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# The lanes' timing views count their own clock insertion in the arc to
# scan_out, which -ignore_clock_latency cannot take out, so the chains that
# leave a lane get the SRX insertion budget (380 ps) on top.
set_max_delay -ignore_clock_latency 1120 -through [get_pins u_lane*/scan_out*] -to [get_ports scan_out*]

# The layout joins the gather's chain to the CFG_CLK registers' chain through
# a lockup latch, which like the chain carries data only in shift mode: its
# wire is bounded in the same way.
set_max_delay -ignore_clock_latency 740 -through [get_pins -quiet scan_lockup_*/Q]
set_false_path -hold -through [get_pins -quiet scan_lockup_*/Q]

# Resets
# Each reset asserts asynchronously at its synchronizers and is released
# through them, so only the wire from the port is bounded: one core period to
# the synchronizers of core_rst_n and cfg_rst_n here, one SRX period to those
# of srx_rst_n inside the eight lanes, which span the die.
set reset_ports [get_ports {core_rst_n cfg_rst_n srx_rst_n}]
set_input_delay -clock core_clk 0 $reset_ports
set_max_delay -ignore_clock_latency 740 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 1953 -from [get_ports srx_rst_n]
set_false_path -hold -from [get_ports srx_rst_n]

# A lane's core_rst_n also asserts the SRX-side flush synchronizer inside the
# lane, which its timing view shows as a check against srx_clk. Bound it as
# the lane does instead of timing it between unrelated clocks.
set lane_resets [get_pins u_lane*/core_rst_n]
set sensor_clocks [get_clocks srx*_clk]
set_max_delay -ignore_clock_latency 740 -through $lane_resets -to $sensor_clocks
set_false_path -hold -through $lane_resets -to $sensor_clocks
