# Detailed routing

set corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
set report_dir [file dirname $::env(FLOW_OUT)]
read_modes

detailed_route -output_drc $report_dir/9_route.drc.rpt {*}[step_options detailed_route]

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
