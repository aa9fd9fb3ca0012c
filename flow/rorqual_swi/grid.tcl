# rorqual_swi straps

# M5, M6 and M7 straps, the supply pins on M7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts to the deck's 45 nm, wider than the grid's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lanes: their M5 supply pins meet the M6 straps that cross them
set lane_masters [lsort -unique [lmap cell [get_cells -filter "ref_name == swi_lane"] { get_property $cell ref_name }]]
define_pdn_grid -name lanes -macro -cells $lane_masters -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M5 M6}
