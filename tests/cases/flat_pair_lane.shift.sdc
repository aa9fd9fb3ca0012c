# flat_pair_lane scan shift mode

create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_input_delay -clock scan_clk 3000 [get_ports {core_rst_n srx_rst_n sensor_data}]
set_output_delay -clock scan_clk 3000 [get_ports core_data]

# Resets
set_max_delay -ignore_clock_latency 10000 -from [get_ports srx_rst_n]
set_false_path -hold -from [get_ports srx_rst_n]
