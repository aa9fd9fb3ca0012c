# rorqual_swi clock trunk

source flow/gates.tcl

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [to_um $x] [to_um $y]
}

# Loads of the clock root, by branch
set mux [find_inst {^u_clock_root\.u_core_mux\.u_mux$}]
set mux_net [[$mux findITerm Y] getNet]
set lane_pins {}
set gate_pins {}
set ungated {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend lane_pins [list [lindex [pin_point $iterm] 0] $iterm]
    } elseif {[is_clock_gate $inst]} {
        dict set gate_pins [$inst getName] $iterm
    } elseif {[regexp {^u_clock_root\.div_q} [string map {\\ {}} [$inst getName]]]} {
        set divider_pin $iterm
    } else {
        lappend ungated $iterm
    }
}
set lane_pins [lsort -real -index 0 $lane_pins]

# The trunk runs in the channel over the lanes, each lane's tap just over its pin
set lane_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "swi_lane"} { set lane_top [expr {max($lane_top, [to_um [[$inst getBBox] yMax]])}] }
}
set channel_y [expr {$lane_top + $TRUNK_CHANNEL / 2}]
set tap_y [expr {$lane_top + 1.0}]
# A root buffer takes the mux's load, which is the trunk's first cells
lassign [pin_point [$mux findITerm Y]] mux_x mux_y
set root_net [trunk_buffer trunk_root $TRUNK_CELL $mux_x $mux_y $mux_net]
set centre_x [mean [lmap pin $lane_pins { lindex $pin 0 }]]
set centre [trunk_run trunk_spine $root_net [list $mux_x $mux_y $mux_x $channel_y $centre_x $channel_y] "" 0]

# Lane taps by halves, so that every lane sees the same run of wire and
# buffers. The runs below the spine start at the buffer that ends the run
# above, which is sized for both; a buffer of their own at each branch point
# cost about 20 ps there (route-r23).
set lane_taps {}
proc lane_branch {name net x pins} {
    global channel_y tap_y TAP_CELL
    if {[llength $pins] == 1} {
        lassign [lindex $pins 0] pin_x iterm
        set tap [trunk_run $name $net [list $x $channel_y $pin_x $channel_y $pin_x $tap_y] $TAP_CELL 0]
        move_pin $iterm $tap
        lappend ::lane_taps $tap
        return
    }
    set half [expr {[llength $pins] / 2}]
    foreach side {0 1} part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
        if {[llength $part] == 1} {
            lane_branch ${name}$side $net $x $part
            continue
        }
        set part_x [mean [lmap pin $part { lindex $pin 0 }]]
        set child [trunk_run ${name}$side $net [list $x $channel_y $part_x $channel_y] "" 0]
        lane_branch ${name}$side $child $part_x $part
    }
}
lane_branch trunk_lane $centre $centre_x $lane_pins

# The regional gates, each by a run of its own from the clock root to a tap
# beside it, which is shorter than one through the middle of the channel
set gate_taps {}
dict for {name iterm} $gate_pins {
    lassign [pin_point $iterm] x y
    set label [lindex [split [string map {u_gate_ {}} $name] .] 0]
    set tap [trunk_run trunk_$label $root_net [list $mux_x $mux_y $x $mux_y $x $y] $TAP_CELL]
    move_pin $iterm $tap
    lappend gate_taps $tap
}

# The ungated registers take their tree from a tap in the middle of the channel
set core_tap [trunk_buffer trunk_core_tap $TAP_CELL $centre_x $channel_y $centre]
foreach iterm $ungated { move_pin $iterm $core_tap }

# The CFG_CLK divider takes a point of its own from the clock root, delayed
# to its planned latency
lassign [pin_point $divider_pin] x y
set divider_tap [trunk_run trunk_divider $root_net [list $mux_x $mux_y $x $mux_y $x $y] $TAP_CELL]
move_pin $divider_pin $divider_tap
puts "flow: trunk from [format %.1f $mux_x] [format %.1f $mux_y] to the channel at [format %.1f $channel_y], [llength $lane_taps] lane taps, [llength $gate_taps] gate taps"

# The lane taps to one latency, the gate taps to the least, which the trees
# below them raise later, and the divider to its earlier point
detailed_placement
size_trunk $trunk_cells
estimate_parasitics -placement
balance_trees $lane_taps $CLOCK_BALANCE_CELL $CLOCK_BALANCE_PS $TAP_LATENCY_PS
balance_trees $gate_taps $CLOCK_BALANCE_CELL $CLOCK_BALANCE_PS $TAP_LATENCY_LEAST_PS 0
balance_trees [list $divider_tap] $CLOCK_BALANCE_CELL $CLOCK_BALANCE_PS $DIVIDER_LATENCY_PS

# The scan clock from its pin to each mux, by runs of its own. Their legs
# down the west column take M7 between the supply stripes, with some 40 jogs
# in 120 um, which read up to 75 ps of slew at the next buffer (trial B of
# route-r24), so they are cut shorter. Shift mode has time for the extra
# buffers.
set TRUNK_SPAN $SCAN_TRUNK_SPAN
set scan_net [[$block findBTerm scan_clk] getNet]
set box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
set scan_y [to_um [[$block getCoreArea] yMax]]
set core_input [[find_inst {^u_clock_root\.u_core_mux\.u_mux$}] findITerm B1]
lassign [pin_point $core_input] x y
move_pin $core_input [trunk_run trunk_scan_core $scan_net [list $scan_x $scan_y $x $scan_y $x $y] $TAP_CELL]

# In shift mode the CFG_CLK registers take the scan clock straight from
# their mux. Their feed therefore runs the way of the trunk to the middle of
# the channel and back, so that it scales with the trunk from corner to
# corner, and is delayed to the ungated registers once the trees stand.
set cfg_input [[find_inst {^u_clock_root\.u_cfg_mux\.u_mux$}] findITerm B1]
lassign [pin_point $cfg_input] x y
set cfg_feed [trunk_run trunk_scan_cfg $scan_net [list $scan_x $scan_y $mux_x $scan_y $mux_x $channel_y \
    $centre_x $channel_y $x $channel_y $x $y] $TAP_CELL]
move_pin $cfg_input $cfg_feed
set shift_balance [list $cfg_feed $core_tap]

# Remove the buffers that placement's repair put on scan_clk while it was a
# data net in the functional mode. With the muxes on the runs they drive
# nothing, yet still switched with the scan clock and read 73.8 ps of slew in
# shift mode (route-r24's first candidate).
proc prune_buffers {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_repeater $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        incr removed [prune_buffers $output]
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}
puts "flow: [prune_buffers $scan_net] buffers without loads removed from scan_clk"

# The forwarded CFG_CLK leaves through a buffer of its own by its pin, so
# that the mux drives the tree alone
set cfg_mux [find_inst {^u_clock_root\.u_cfg_mux\.u_mux$}]
set port_net [[$cfg_mux findITerm Y] getNet]
set cfg_net [odb::dbNet_create $block cfg_clk_root]
move_pin [$cfg_mux findITerm Y] $cfg_net
foreach iterm [$port_net getITerms] { move_pin $iterm $cfg_net }
set box [[lindex [[$block findBTerm cfg_clk_out] getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $TAP_CELL] trunk_cfg_out]
$port_buffer setLocation [[$block getCoreArea] xMin] [$box yMin]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $cfg_net
[$port_buffer findITerm Y] connect $port_net
lappend trunk_cells trunk_cfg_out

# Trees below the taps: the CFG_CLK registers behind their mux first, so that
# the tree builder does not hold that tree back to the latency of the others,
# then the ungated registers and the three gated regions
proc pin_net {pattern pin} { [[find_inst $pattern] findITerm $pin] getNet }
set early_tree_nets [list [pin_net {^u_clock_root\.u_cfg_mux\.u_mux$} Y]]
set tree_nets [list $core_tap \
    [pin_net {^u_gate_ring_west\.u_icg$} GCLK] [pin_net {^u_gate_ring_east\.u_icg$} GCLK] \
    [pin_net {^u_gate_gather\.u_icg$} GCLK]]

# After the trees, the top's regions meet the lanes' registers, whose
# insertion below their pins the lane's own run gives
set balanced [concat [list $core_tap] $gate_taps]
set lane_pin_arrival [mean [lmap tap $lane_taps { mean [tree_arrivals $tap] }]]
set lane_clocks [exec python3 -c {import json,sys; print(json.load(open(sys.argv[1]))["core_clk"]["below_pin_mean_ps"])} \
    [file join [file dirname [lindex $::block_views 1]] final clocks.json]]
set balance_target [expr {$lane_pin_arrival + $lane_clocks}]
puts [format "flow: lane pins at %.1f ps, lane registers %.1f ps below them" $lane_pin_arrival $lane_clocks]
