# rorqual_swi clock root, gates and fences

source flow/gates.tcl

# Clock root by the core_clk pin, and the CFG_CLK divider and its mux in the
# middle of the AXI4-Lite pins, by the registers that CFG_CLK runs
proc pin_middle {pattern} {
    set ys {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {[to_um [[$::block getCoreArea] xMin]] + 1.0}] [to_um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
lassign [pin_middle core_clk] core_x core_y
lassign [pin_middle s_axil_*] cfg_x cfg_y
foreach {pattern x y} [list \
    {^u_clock_root\.u_core_mux\.u_mux$}        $core_x $core_y \
    {^u_clock_root\.u_core_mux\.u_select_inv$} $core_x [expr {$core_y + 0.3}] \
    {^u_clock_root\.div_q}                     $cfg_x  $cfg_y \
    {^u_clock_root\.u_cfg_mux\.u_mux$}         [expr {$cfg_x + 2.0}] $cfg_y \
    {^u_clock_root\.u_cfg_mux\.u_select_inv$}  [expr {$cfg_x + 2.0}] [expr {$cfg_y + 0.3}]] {
    set inst [find_inst $pattern]
    puts "flow: [$inst getName] at [place_firm [$inst getName] $x $y]"
}

# Each regional gate in the middle of its macros, its enable flops beside it
foreach {gate macros enables} {
    u_gate_ring_west.u_icg u_ring_west {{^u_seq\.ring_en\[0\]}}
    u_gate_ring_east.u_icg u_ring_east {{^u_seq\.ring_en\[1\]}}
    u_gate_gather.u_icg    u_gather    {{^u_seq\.gather_en} {^u_gather\.gather_busy}}
} {
    lassign [centre_of $macros] x y
    puts "flow: $gate at [place_firm $gate $x $y]"
    set offset 1.1
    foreach pattern $enables {
        set flop [find_inst $pattern]
        puts "flow: [$flop getName] at [place_firm [$flop getName] $x [expr {$y - $offset}]]"
        set offset [expr {$offset + 0.6}]
    }
}

# The receive flops of the output chain in the channel west of lane 0, level
# with the chain pins of the lane, so that the chain's last hop stays short
set top_y 0
foreach iterm [[$block findInst u_lane0] getITerms] {
    if {![string match chain_out_* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set top_y [expr {max($top_y, $y)}]
}
lassign [lmap value [list {*}[[$block getCoreArea] ll]] { to_um $value }] core_x0 core_y0
set region [odb::dbRegion_create $block recv_channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $core_x0] [um $core_y0] [um [expr {$core_x0 + $WEST_CHANNEL}]] [expr {$top_y + [um $RECV_FENCE_MARGIN]}]
set group [odb::dbGroup_create $region recv_flops]
set fenced 0
foreach inst [$block getInsts] {
    if {![regexp {^u_gather\.recv_} [$inst getName]]} continue
    $group addInst $inst
    incr fenced
}
puts "flow: $fenced receive flops fenced west of lane 0, up to [format %.1f [expr {[to_um $top_y] + $RECV_FENCE_MARGIN}]] um"
