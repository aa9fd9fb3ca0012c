# swi_lane clock taps

# The step gate, whose tree spans the whole column and comes last, takes
# core_clk straight from the entry buffer. The ungated registers and the
# chain's gate get a tap buffer of their own there, so that each branch can be
# delayed alone and every tree starts where the step tree does.
set port_net [$block findNet core_clk]
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [to_um [$box xMin]]
set tap_y [expr {[to_um [[$block getCoreArea] yMax]] - 1.0}]

# Put one buffer on the pin ahead of every branch. The edge at the pin then
# moves launch and capture alike through a common cell; with branches of
# different cells on the pin itself, a 160 ps edge cost 27 ps of minimum
# period (route-r23's view).
set loads [$port_net getITerms]
set pin_net [trunk_buffer clk_entry $TAP_CELL $pin_x $tap_y $port_net]
foreach iterm $loads { move_pin $iterm $pin_net }
set taps [dict create]
foreach branch {core chain} {
    dict set taps $branch [trunk_buffer clk_tap_$branch $TAP_CELL $pin_x $tap_y $pin_net]
}
foreach iterm [$pin_net getITerms] {
    set name [[$iterm getInst] getName]
    switch -glob $name {
        clk_entry - clk_tap_* - u_srx_mux.* - u_gate.u_icg continue
        u_chain.u_gate.u_icg { move_pin $iterm [dict get $taps chain] }
        default { move_pin $iterm [dict get $taps core] }
    }
}

# The SRX mux takes srx_clk from the south pin, and its test input core_clk
# from the north pin, each by a run of its own
set mux [$block findInst u_srx_mux.u_mux]
set mux_input [$mux findITerm B1]
lassign [$mux_input getAvgXY] found mux_x mux_y
set sensor_net [$block findNet srx_clk]
set box [[lindex [[$block findBTerm srx_clk] getBPins] 0] getBBox]
set sensor_x [to_um [$box xMin]]
set sensor_y [expr {[to_um [[$block getCoreArea] yMin]] + 1.0}]
set sensor_feed [trunk_run clk_sensor $sensor_net [list $sensor_x $sensor_y $sensor_x [to_um $mux_y] [to_um $mux_x] [to_um $mux_y]] $TAP_CELL]
move_pin [$mux findITerm A1] $sensor_feed
set test_feed [trunk_run clk_test $pin_net [list $pin_x $tap_y $pin_x [to_um $mux_y] [to_um $mux_x] [to_um $mux_y]] $TAP_CELL]
move_pin $mux_input $test_feed
set shift_balance [list $test_feed [dict get $taps core]]

# Trees: the ungated registers, both gated branches, and the SRX registers behind their mux
proc pin_net {pin} { [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet }
set tree_nets [list [dict get $taps core] [pin_net u_gate.u_icg/GCLK] [pin_net u_chain.u_gate.u_icg/GCLK] \
    [pin_net u_srx_mux.u_mux/Y]]
set balanced [list [dict get $taps core] [pin_net u_gate.u_icg/GCLK] [dict get $taps chain]]
set balance_target ""
