# Placement

source flow/open.tcl
set report_dir [file dirname $::env(FLOW_OUT)]

proc slack_summary {label} {
    set summary [dict create wns [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min]]
    puts [format "flow: %s: setup WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $label \
        [dict get $summary wns] [dict get $summary tns] [dict get $summary hold]]
    return $summary
}

# Global placement, timing driven, then electrical repair and legalization
global_placement -timing_driven -density $PLACE_DENSITY
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
set before [slack_summary "after electrical repair"]

# Setup repair at SS, then legalize again
repair_timing -setup
detailed_placement
check_placement

# Setup timing at SS with the SDC's derates and uncertainty
estimate_parasitics -placement
set after [slack_summary "placed (target $SETUP_TARGET_PS ps)"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/6_place.setup.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $report_dir/6_place.setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/6_place.hold.rpt

# Figures for the run record
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set metrics [open $report_dir/6_place.metrics.json w]
puts $metrics [format {{"wns_before_repair_ps": %.1f, "tns_before_repair_ps": %.1f, "wns_ps": %.1f, "tns_ps": %.1f, "hold_ps": %.1f, "cells": %d, "cell_area_um2": %.1f}} \
    [dict get $before wns] [dict get $before tns] [dict get $after wns] [dict get $after tns] [dict get $after hold] $cells $cell_area]
close $metrics

save_stage
write_def [file rootname $::env(FLOW_OUT)].def
