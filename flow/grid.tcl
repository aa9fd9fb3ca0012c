# Power grid

source flow/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, then the level's straps and supply pins
define_pdn_grid -name core -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
source flow/$level/grid.tcl

# SRAM macros: their M4 supply bars meet the M5 straps
set ram_masters [lsort -unique [lmap cell [get_cells -filter "ref_name =~ fakeram*"] { get_property $cell ref_name }]]
define_pdn_grid -name rams -macro -cells $ram_masters -halo [lrepeat 4 $MACRO_HALO]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
save_stage
