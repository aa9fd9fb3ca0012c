# Synthesis of one level

source flow/kit.tcl
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the kit at SS, macros and hardened blocks last
set macro_libs [lmap name $kit_macros { kit_macro_lib $name }]
read_liberty -dont_use $kit_dont_use {*}[kit_libs SS] {*}$macro_libs {*}$::env(SYNTH_BLOCK_LIBS)
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}[lmap name $kit_macros { kit_macro_lef $name }]

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL, hardened blocks as black boxes
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
link_design $top

# Keep the clock gates and the kit-cell clock muxes as instantiated
set_dont_touch [get_cells -quiet {*u_icg *u_mux *u_select_inv}]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort high

# Reports and netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
write_register_record $reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
