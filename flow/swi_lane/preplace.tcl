# swi_lane clock gates

source flow/gates.tcl

# Both gates and their enable flops stand by the core_clk pin, so that the
# gated trees start where the ungated one does
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
set pin_y [to_um [[$block getCoreArea] yMax]]
foreach {name dx dy} {
    u_gate.u_icg                -2.0 -0.5
    u_ctrl.gate_enable$_DFF_P_  -2.0 -1.6
    u_chain.u_gate.u_icg         2.0 -0.5
    u_chain.gate_enable$_DFF_P_  2.0 -1.6
} {
    puts "flow: $name at [place_firm $name [expr {$pin_x + $dx}] [expr {$pin_y + $dy}]]"
}

# The SRX clock mux halfway up the column, so that the sensor clock from the
# south pin and the test clock from the north pin take about the same time to
# reach it. In shift mode the SRX registers then come with the core ones, and
# the port budgets, which follow the mean clock arrival, stay put.
set box [[lindex [[$block findBTerm srx_clk] getBPins] 0] getBBox]
set srx_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
set core_box [$block getCoreArea]
set mux_y [to_um [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]
foreach {name dy} {u_srx_mux.u_mux 0.0 u_srx_mux.u_select_inv -1.1} {
    puts "flow: $name at [place_firm $name $srx_x [expr {$mux_y + $dy}]]"
}
