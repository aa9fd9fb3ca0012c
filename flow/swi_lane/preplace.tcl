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
