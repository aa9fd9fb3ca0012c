# swi_lane clock taps

# The step gate, whose tree spans the whole column and comes last, takes
# core_clk straight from the pin. The ungated registers and the chain's gate
# get a tap buffer of their own there, so that each branch can be delayed
# alone and every tree starts where the step tree does.
set pin_net [$block findNet core_clk]
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [to_um [$box xMin]]
set tap_y [expr {[to_um [[$block getCoreArea] yMax]] - 1.0}]
set taps [dict create]
foreach branch {core chain} {
    dict set taps $branch [trunk_buffer clk_tap_$branch $TAP_CELL $pin_x $tap_y $pin_net]
}
foreach iterm [$pin_net getITerms] {
    set name [[$iterm getInst] getName]
    switch -glob $name {
        clk_tap_* - u_srx_mux.* - u_gate.u_icg continue
        u_chain.u_gate.u_icg { move_pin $iterm [dict get $taps chain] }
        default { move_pin $iterm [dict get $taps core] }
    }
}

# The SRX mux's test input takes core_clk by a run of its own, so that in
# shift mode the SRX registers are clocked with the others
set mux_input [[$block findInst u_srx_mux.u_mux] findITerm B1]
lassign [$mux_input getAvgXY] found mux_x mux_y
set test_feed [trunk_run clk_test $pin_net [list $pin_x $tap_y $pin_x [to_um $mux_y] [to_um $mux_x] [to_um $mux_y]] $TAP_CELL]
move_pin $mux_input $test_feed
set shift_balance [list $test_feed [dict get $taps core]]

# Trees: the ungated registers, both gated branches, and the SRX registers behind their mux
proc pin_net {pin} { [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet }
set tree_nets [list [dict get $taps core] [pin_net u_gate.u_icg/GCLK] [pin_net u_chain.u_gate.u_icg/GCLK] \
    [pin_net u_srx_mux.u_mux/Y]]
set balanced [list [dict get $taps core] [pin_net u_gate.u_icg/GCLK] [dict get $taps chain]]
set balance_target ""
