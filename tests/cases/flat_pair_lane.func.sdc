# flat_pair_lane functional mode

create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name srx_clk -period 1953.125 [get_ports srx_clk]
set_input_delay -clock srx_clk 300 [get_ports sensor_data]
set_input_delay -clock core_clk 370 [get_ports core_rst_n]
set_input_delay -clock srx_clk 0 [get_ports srx_rst_n]
set_output_delay -clock core_clk 370 [get_ports core_data]

# SRX to CORE crossings
set_max_delay -ignore_clock_latency 740 -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.u_write_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.u_write_sync.stage1*]
set_max_delay -ignore_clock_latency 740 -from [get_cells u_fifo.storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_fifo.storage*] -to [get_clocks core_clk]

# Reset crossings
set_max_delay -ignore_clock_latency 740 -from [get_ports srx_rst_n]
set_false_path -hold -from [get_ports srx_rst_n]
set_max_delay -ignore_clock_latency 740 -from [get_ports core_rst_n] \
    -to [get_cells u_srx_flush_sync.*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_srx_flush_sync.*]
