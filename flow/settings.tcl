# Layout settings of both levels

# Floorplan
set MACRO_HALO 2.16

# Routing
set MIN_ROUTING_LAYER M2

# Pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_PITCH_TRACKS 2

# Taps: every cell within 30 um of a tap along both wells
set TAP_DISTANCE 25

# Placement
set PLACE_DENSITY 0.55
set SETUP_TARGET_PS -37
