# Layout settings of both levels

# Floorplan
set MACRO_HALO 2.16
set MACRO_STACK_GAP 0.96

# Routing
set MIN_ROUTING_LAYER M2

# Pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_PITCH_TRACKS 2

# Taps: every cell within 30 um of a tap along both wells
set TAP_DISTANCE 25

# Scan: synchronizer first stages, which stay plain flops, and the buffer
# that ends each chain
set SYNC_FIRST_STAGE *_sync.stage1*
set SCAN_END_CELL BUFx2_ASAP7_75t_R

# Spare cells: a group in each 20 um tile with logic, and at least the
# groups and flops of the planned fix in each region
set SPARE_TILE 20
set SPARE_MIN_GROUPS 8
set SPARE_MIN_FLOPS 8
# Every register within this distance of a spare flop of its region on the
# spares' trial legalization: the 40 um of the plan less the most that a
# register (3.2 um) and a spare flop (5.2 um) moved from there to the routed
# layout, together 8.4 um. A register's distance grew by at most 3.2 um
# (trial of both levels from route-r23's netlists, 6_place to recover)
set SPARE_FLOP_REACH 31
set SPARE_GATES {inv INVx2_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 2 nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 aoi22 AOI22x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 xor2 XOR2x1_ASAP7_75t_R 1 mux2 AO22x1_ASAP7_75t_R 1}
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_R
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_R
set SPARE_FLOP SDFHx1_ASAP7_75t_R
set SPARE_FALL_FLOP SDFLx1_ASAP7_75t_R

# Placement
set PLACE_DENSITY 0.55
set SETUP_TARGET_PS -37

# Clock trees, in SLVT to keep the insertion short
set CLOCK_BUFFERS {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set CLOCK_CLUSTER_SIZE 32
set CLOCK_TREE_SLEW_PS 40
set CLOCK_SKEW_LIMIT_PS 40
set CLOCK_BALANCE_CELL BUFx2_ASAP7_75t_SL
set CLOCK_BALANCE_PS 8
set CLOCK_BALANCE_MOST 12
set CLOCK_DELAY_CELL HB4xp67_ASAP7_75t_R
set CLOCK_DELAY_STEP_PS 100
set TRUNK_CELL BUFx16f_ASAP7_75t_SL
set TAP_CELL BUFx12f_ASAP7_75t_SL
# Trunk runs of at most 120 um on M6 and M7: runs of 150 um read up to 86 ps
# of slew at the next buffer at SS (route-r21), against the 80 ps limit
set TRUNK_SPAN 120
# Wire that each trunk cell drives at most, summed over its loads. A BUFx16f
# drove a 120 um run in 37 ps (route-r23), and a BUFx24 at the spine's end
# drives both half runs and the core tap; the trunk's worst input slew at SS
# was then 53 ps (trial D of route-r24).
set TRUNK_REACH {BUFx12f_ASAP7_75t_SL 60 BUFx16f_ASAP7_75t_SL 130 BUFx24_ASAP7_75t_SL 250}

# Fill and cells without logic, which the netlist leaves out
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set PHYSICAL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R}

# Cells without a layout of their own: the SRAMs, whose kit ships none
set LAYOUT_EMPTY_CELLS fakeram.*

# Timing repair after the tree, with more setup margin on global routes for
# the detours of detailed routing
set SETUP_MARGIN_PS 10
set ROUTED_SETUP_MARGIN_PS 40
set HOLD_MARGIN_PS 15

# Vt recovery after routing: SLVT cells with setup slack to spare move to
# the first of these flavors that keeps the margin, in batches of the most
# slack first, until SLVT is down to this share of the level's own cells
set RECOVER_VTS {R L}
set RECOVER_SLVT_SHARE 25
set RECOVER_BATCH 500

# Electrical repair on global routes with this slew margin, 0 to skip it
set ROUTED_SLEW_MARGIN_PCT 0
