# Detailed routing

set corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
set report_dir [file dirname $::env(FLOW_OUT)]

detailed_route -output_drc $report_dir/9_route.drc.rpt {*}[step_options detailed_route]

# Both modes on the extracted wires, so that the port budgets count from the
# register that the final report and sign-off take. Picked on placement
# estimates, the reference read the AXI4-Stream outputs 31 ps better.
read_modes [list extract_parasitics -for_timing -ext_model_file $kit_rc_rules]

# Repair on the extracted wires where the router has the means, and route again
step_hook routed_repair $report_dir/9_route.drc.rpt

# Markers left by the router
set markers 0
set report [open $report_dir/9_route.drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $report
puts "flow: detailed route: $markers DRC markers"

save_stage
