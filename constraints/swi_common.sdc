# Derates, drivers and loads

# OCV derates on cells and nets, wider on the SRAM macros, which have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port drivers and loads
# The lane's timing views are written without drivers, because a view would
# count the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports $clock_ports]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports $clock_ports]]
}
set_load 10 [all_outputs]

# Clock-path slew of every tree, trunk included (the plan's Clock-path slew)
set_max_transition 80 -clock_path [all_clocks]
