# flat_pair scan shift mode

create_clock -name scan_clk -period 10000 [get_ports {core_clk srx0_clk srx1_clk}]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

set_input_delay -clock scan_clk 3000 [get_ports {core_rst_n srx_rst_n sensor*}]
set_output_delay -clock scan_clk 3000 [get_ports core_data]
