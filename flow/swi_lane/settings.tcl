# swi_lane layout settings

# Floorplan
set CORE_UTILIZATION 64
set CORE_MARGIN 0.54
set MACRO_COLUMNS 2
set MACRO_ROWS 3
set MACRO_HALO 2.16
set LOGIC_COLUMN_MIN 20
set NORTH_STRIP 4.32
set BAND_DENSITY_MAX 0.6
set BAND_UNITS {u_capture u_fifo u_chain u_srx_mux u_srx_rst_sync u_srx_flush_sync u_core_flush_sync}

# Routing and supplies
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set SUPPLY_PIN_LAYER M5

# Pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_PITCH_TRACKS 2

# Taps
set TAP_DISTANCE 25

# Placement
set PLACE_DENSITY 0.55
set SETUP_TARGET_PS -37
