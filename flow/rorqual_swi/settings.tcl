# rorqual_swi layout settings

# Floorplan
set CORE_UTILIZATION 62
set UTILIZATION_FLOOR 50
set CORE_MARGIN 2.16
set BLOCK_VIEWS {swi_lane swi_lane/views}
set LANE_COUNT 8
# Lane channels carry only the chain wires, straight across on M4 from pin to
# pin, and no cells
set LANE_CHANNEL 4.2
set PORT_STRIP 4.32
set LANE_PITCH_GRID 0.432
set WEST_CHANNEL 17.28
set RECV_FENCE_MARGIN 10
set TRUNK_CHANNEL 17.28
set NOTCH_WIDTH_SHARE 0.35
set NOTCH_HEIGHT_SHARE 0.41
# Pin channels of 18.36 um filled their rows, and the tree's leaf buffers for
# the SRAMs then landed 260 um away
set RING_PIN_CHANNEL 19.44
# Horizontal channel between the row under the notch and the lowest row west of
# it: 18 um overflowed at global route, 29 um routed clean
set RING_ROW_CHANNEL 29.0
set RING_ROWS_NORTH_WEST 3
set RING_PER_ROW 8
set STREAM_PIN_PITCH 0.384

# Spare regions and the tree sources of each
set SPARE_REGIONS {ring_west ring_east gather cfg core}
set SPARE_SOURCES_RING_WEST {u_gate_ring_west.u_icg}
set SPARE_SOURCES_RING_EAST {u_gate_ring_east.u_icg}
set SPARE_SOURCES_GATHER {u_gate_gather.u_icg}
set SPARE_SOURCES_CFG {u_clock_root.u_cfg_mux.u_mux}
set SPARE_SOURCES_CORE {u_clock_root.u_core_mux.u_mux}
set SPARE_FALL_REGIONS {}

# Routing and supplies
# Long top-level wires are estimated on M4 to M7, where the router puts them,
# rather than on the kit's mean of all layers.
set MAX_ROUTING_LAYER M7
set SIGNAL_WIRE_LAYERS {M4 M5 M6 M7}
set CLOCK_ROUTING_LAYERS M6-M7
set CLOCK_WIRE_LAYERS {M6 M7}
set TRUNK_LAYERS M6-M7

# The sensor clocks run from their ports straight to the lanes' pins. Ideal,
# they would take off the lanes' own insertion (about 234 ps), which the
# lanes' timing views already count in their setup times.
set WIRED_CLOCKS {srx*_clk}

# Clock trunk at SS, from the latency budget of the plan: the lane taps, which
# the trunk reaches unpadded at about 316 ps, the least of any tap, and the
# CFG_CLK divider's earlier point. The least is the plan's floor for the
# regional gates' enables (300 ps) plus the balancing tolerance
# (CLOCK_BALANCE_PS, 8 ps) and the 7 ps by which a gate tap came earlier once
# routed (route-r24's second candidate).
set TAP_LATENCY_PS 310
set TAP_LATENCY_LEAST_PS 315
set DIVIDER_LATENCY_PS 420
set SCAN_TRUNK_SPAN 80

# The top's trees are built to 25 ps of skew and balanced to the mean of the
# lanes' registers. A tree that comes later stays so: lifting the others to
# it, the ring trees below their 300 ps gate taps held the whole top at a mean
# of 607 ps (trial C of route-r24).
set CLOCK_SKEW_LIMIT_PS 25

# Balance the taps and trees with the trees' own SL buffers alone. The hold
# buffers that otherwise take the larger steps run about 30% quicker at FF than
# the buffers around them, so the output gather's tap, which held one, brought
# its port registers 40 ps ahead of the top's mean arrival at FF (route-r13),
# where 37 ps is allowed.
set CLOCK_DELAY_STEP_PS 100000
set CLOCK_BALANCE_MOST 24
set SUPPLY_PIN_LAYER M7

# Timing repair with 20 ps more setup margin than the common settings: the
# per-corner report read the m_axis_tready paths into the gather up to 15 ps
# worse than the repair's own two-corner session
set SETUP_MARGIN_PS 30

# Repair on global routes aims at only 10 ps, with 20% of area worth 1% of
# the period from there on. Aiming at 60 ps on the global routes' pessimistic
# wires, the repair added 13,700 buffers that read 101 ps short once
# extracted (route-r20); at 10 ps and 20% it ended at +10.8 ps.
set ROUTED_SETUP_MARGIN_PS 10
set REPAIR_AREA_PER_PERIOD 20
