# flat_pair functional mode

create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach lane {0 1} {
    create_clock -name srx${lane}_clk -period 1953.125 [get_ports srx${lane}_clk]
    set_clock_uncertainty -setup 59 [get_clocks srx${lane}_clk]
    set_clock_uncertainty -hold 10 [get_clocks srx${lane}_clk]
    set_input_delay -clock srx${lane}_clk 300 [get_ports sensor${lane}]
}

set_output_delay -clock core_clk 300 [get_ports core_data]

# Resets: only the wire from the port is bounded
set_input_delay -clock core_clk 0 [get_ports {core_rst_n srx_rst_n}]
set_max_delay -ignore_clock_latency 740 -from [get_ports {core_rst_n srx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n srx_rst_n}]
