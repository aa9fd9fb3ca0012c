# Placement

source flow/open.tcl
source flow/timing.tcl
set report_dir [file dirname $::env(FLOW_OUT)]

# The level's clock gates on their sites, and its fences
source flow/$level/preplace.tcl

# Global placement, timing driven, then the scan chains by location
global_placement -timing_driven -density $PLACE_DENSITY
source flow/spares.tcl
source flow/stitch.tcl

# The constraints again, which name the lockup latches that the chains brought
read_constraints

# A buffer at every port, then electrical repair and legalization
buffer_ports

# Clock ports of either mode, which stay free for the trunk: those that the
# constraints list in clock_ports for their drivers, and those that a clock
# is defined on. Only the functional constraints are read at this stage.
set clock_port_names [lmap port [get_ports $clock_ports] { get_full_name $port }]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend clock_port_names [get_full_name $source] }
    }
}
set clock_port_names [lsort -unique $clock_port_names]
puts "flow: clock ports left free: [join $clock_port_names]"

# Freeze each data port's net to its one buffer. Hold and setup repairs
# otherwise hang logic or delay cells straight on the port, which leaves it
# unbuffered.
set frozen_ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_port_names} continue
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    set loads [lmap term [$net getITerms] { set _ [[$term getInst] getMaster] }]
    if {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]]} {
        $net setDoNotTouch 1
        incr frozen_ports
    }
}
puts "flow: $frozen_ports port nets held to their buffers"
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
write_path_reports 6_place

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
