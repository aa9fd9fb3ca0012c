# swi_lane clock roots

# The gates take core_clk straight from the pin, and the ungated registers
# get a root buffer of their own, so that the gates are not balanced against
# the registers and their trees start where the ungated tree does
set pin_net [$block findNet core_clk]
set ungated {}
foreach iterm [$pin_net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name in {u_gate.u_icg u_chain.u_gate.u_icg u_srx_mux.u_mux}} continue
    lappend ungated [sta_pin $iterm]
}
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [insert_buffer -buffer_cell $CLOCK_ROOT_CELL -load_pins $ungated -buffer_name clk_core_root \
    -net_name core_clk_ungated -location [list [to_um [$box xMin]] [to_um [[$block getCoreArea] yMax]]]]
set_dont_touch $root

# Trees: the ungated registers, both gated branches, and the SRX registers behind their mux
proc pin_net {pin} { [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet }
set tree_nets [list [[[$block findInst [get_name $root]] findITerm Y] getNet] \
    [pin_net u_gate.u_icg/GCLK] [pin_net u_chain.u_gate.u_icg/GCLK] [pin_net u_srx_mux.u_mux/Y]]
set balanced [lrange $tree_nets 0 2]
