# Global routing

set corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
set report_dir [file dirname $::env(FLOW_OUT)]
read_modes

# Route, then repair on the routed estimates and route again where cells changed
set congestion $report_dir/8_grt.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion {*}[step_options global_route]
estimate_parasitics -global_routing
mode_summary "globally routed"
global_route -start_incremental
step_hook repair_settings
if {$ROUTED_SLEW_MARGIN_PCT > 0} { repair_design -slew_margin $ROUTED_SLEW_MARGIN_PCT }
repair_and_legalize $ROUTED_SETUP_MARGIN_PS
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
mode_summary "repaired on global routes"
clock_summary "global routes"
write_path_reports 8_grt

# Gcell edges left over their capacity; the router writes no report without any
set overflow 0
if {[file exists $congestion]} {
    set report [open $congestion]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} { incr overflow }
    }
    close $report
}
puts "flow: global route: $overflow gcell edges over capacity"

save_stage
