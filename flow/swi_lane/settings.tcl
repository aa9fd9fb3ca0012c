# swi_lane layout settings

# Floorplan
set CORE_UTILIZATION 64
set UTILIZATION_FLOOR 60
set CORE_MARGIN 0.54
set MACRO_COLUMNS 2
set MACRO_ROWS 3
set LOGIC_COLUMN_MIN 26
set NORTH_STRIP 4.32
# The south band may be dense, because its units spread into the foot of the
# logic column above it, which starts at about 30% density
set BAND_DENSITY_MAX 0.8
set BAND_UNITS {u_capture u_fifo u_chain u_srx_mux u_srx_rst_sync u_srx_flush_sync u_core_flush_sync}

# Spare regions and the tree sources of each
set SPARE_REGIONS {core srx}
set SPARE_SOURCES_CORE {core_clk u_gate.u_icg u_chain.u_gate.u_icg}
set SPARE_SOURCES_SRX {u_srx_mux.u_mux}
# The SRX capture takes half its columns at the falling edge
set SPARE_FALL_REGIONS {srx}

# Routing and supplies
set MAX_ROUTING_LAYER M5
set CLOCK_ROUTING_LAYERS M4-M5
set CLOCK_WIRE_LAYERS M5
set TRUNK_LAYERS M4-M5
# The lane's runs lie on M4 and M5, which have about twice the resistance of
# the top's M6 and M7: a run of 150 um read 101 ps at SS (route-r21)
set TRUNK_SPAN 75
set SUPPLY_PIN_LAYER M5

# Timing repair with more setup margin than the top: the lane's timing view
# carries a minimum period for core_clk that moves with the lane's own slack
set SETUP_MARGIN_PS 30
set ROUTED_SETUP_MARGIN_PS 60

# Electrical repair on global routes with slew margin: after detailed routing
# the sign-off read slews up to 11% over the Liberty limit on lane nets that
# the routed repair's estimate held under it. At the top the same repair
# resized the clock trunk and cost 100 ps of insertion.
set ROUTED_SLEW_MARGIN_PCT 20
