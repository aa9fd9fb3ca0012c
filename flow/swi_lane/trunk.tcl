# swi_lane clock taps

# The ungated registers and each gate get a tap buffer of their own at the
# core_clk pin, so that each branch can be delayed alone and the gated trees
# start where the ungated one does
set pin_net [$block findNet core_clk]
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [to_um [$box xMin]]
set tap_y [expr {[to_um [[$block getCoreArea] yMax]] - 1.0}]
set taps [dict create]
foreach {branch gate} {core {} step u_gate.u_icg chain u_chain.u_gate.u_icg} {
    dict set taps $branch [trunk_buffer clk_tap_$branch $TAP_CELL $pin_x $tap_y $pin_net]
}
foreach iterm [$pin_net getITerms] {
    set name [[$iterm getInst] getName]
    switch -glob $name {
        clk_tap_* - u_srx_mux.* continue
        u_gate.u_icg { move_pin $iterm [dict get $taps step] }
        u_chain.u_gate.u_icg { move_pin $iterm [dict get $taps chain] }
        default { move_pin $iterm [dict get $taps core] }
    }
}

# Trees: the ungated registers, both gated branches, and the SRX registers behind their mux
proc pin_net {pin} { [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet }
set tree_nets [list [dict get $taps core] [pin_net u_gate.u_icg/GCLK] [pin_net u_chain.u_gate.u_icg/GCLK] \
    [pin_net u_srx_mux.u_mux/Y]]
set balanced [dict values $taps]
set balance_target ""
