# Placement

source flow/open.tcl
set report_dir [file dirname $::env(FLOW_OUT)]

# Global placement, timing driven, then electrical repair and legalization
global_placement -timing_driven -density $PLACE_DENSITY
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at SS, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Setup timing at SS with the SDC's derates and uncertainty
estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "flow: setup WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps (target %s ps)" $wns $tns $hold $SETUP_TARGET_PS]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/6_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/6_place.hold.rpt
report_design_area > $report_dir/6_place.area.rpt

save_stage
write_def [file rootname $::env(FLOW_OUT)].def
