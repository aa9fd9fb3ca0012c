# Functional ECO on the routed top

set corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
set report_dir [file dirname $::env(FLOW_OUT)]
set started [clock seconds]

# Slack of the start on extracted wires, over both modes
read_modes [list extract_parasitics -for_timing -ext_model_file $kit_rc_rules]
mode_summary "start"
set scenes [concat $corners [lmap corner $corners { set _ shift_$corner }]]
set start_setup [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -scene $scene }]]
set start_hold [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -min -scene $scene }]]

# Record the start cells
proc is_fill {inst} { expr {[[$inst getMaster] getName] in $::FILL_CELLS} }
set start [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "flow: [dict size $start] start cells besides fill"

# Lock every start cell, so that only new cells take places. The fill gives
# way and is laid again by the final stage.
foreach inst [$block getInsts] {
    if {![is_fill $inst]} { $inst setPlacementStatus LOCKED }
}

# Take on the new netlist, keeping every cell and wire that still serves.
# Repair waits for the extracted wires.
step_hook eco_netlist $::env(ECO_NETLIST)

# The update can give a start cell's name to a new gate of another kind in
# another place. Such a cell is new, so it takes a name of its own, and the
# start cell counts as removed.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [is_fill $inst]} continue
    lassign [dict get $start $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        $inst rename eco_gate_$name
        puts "flow: $name, now [[$inst getMaster] getName] in a new place, renamed eco_gate_$name"
        incr renamed
    }
}

# Registers that the new netlist adds
set new_registers {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [[$inst getMaster] isSequential]} { lappend new_registers $inst }
}
puts "flow: [llength $new_registers] new registers"

# Join each new register to the nearest leaf of the tree that the update gave
# it, with at most ECO_LEAF_ADDS new sinks a leaf and ECO_LEAF_FANOUT sinks in
# all. Those leaves clock the same region at the same insertion, and no clock
# buffer is added or moved. The update hangs every new register of a region on
# one leaf, which would slow that leaf's edge for its old sinks.
proc leaf_center {net} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sink_count {net} { expr {[llength [$net getITerms]] - 1} }

set ECO_LEAF_ADDS 8
set ECO_LEAF_FANOUT 35

set added_to [dict create]
foreach inst $new_registers {
    set pin [$inst findITerm CLK]
    set given [$pin getNet]
    regsub {^clknet_leaf_\d+_} [$given getName] {} tree
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_$tree" [$net getName]]} continue
        set adds [expr {[dict exists $added_to [$net getName]] ? [dict get $added_to [$net getName]] : 0}]
        if {$adds >= $ECO_LEAF_ADDS} continue
        set sinks [expr {[sink_count $net] - ($net eq $given ? 1 : 0)}]
        if {$sinks + 1 > $ECO_LEAF_FANOUT} continue
        lassign [leaf_center $net] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { error "[$inst getName]: no leaf of $tree with room" }
    if {$best ne $given} {
        $pin disconnect
        $pin connect $best
    }
    dict incr added_to [$best getName]
    puts [format "flow: %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] [to_um $best_distance]]
}

# Route the changed nets globally, then in detail
set edits [step_hook eco_edits]
if {![dict exists $edits overflow]} { error "the global route of the changes gave no overflow figure" }
puts "flow: global route of the changes: [dict get $edits overflow] overflow"
detailed_route -output_drc $report_dir/eco.drc.rpt {*}[step_options detailed_route]

# Timing of the routed change on extracted wires, kept for diagnosis
read_modes [list extract_parasitics -for_timing -ext_model_file $kit_rc_rules]
mode_summary "routed"

# Worst paths of each mode, for diagnosis
proc write_eco_reports {stem} {
    foreach mode {func shift} {
        set_mode $mode
        report_checks -path_delay min -group_path_count 60 -format end -digits 1 > $stem.$mode.hold_ends.rpt
        report_checks -path_delay max -group_path_count 60 -format end -digits 1 > $stem.$mode.setup_ends.rpt
        report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $stem.$mode.hold.rpt
        report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $stem.$mode.setup.rpt
    }
    set_mode func
}
write_eco_reports $report_dir/eco_routed
write_db $report_dir/eco_routed.odb

# Repair what the change broke. The margins are the budget's, or the start's
# own slack where that is lower, so that no start path is repaired. Hold gets
# 10 ps, not the flow's 15 ps: the flow padded hundreds of start paths to
# exactly 15 ps, and they read a few tenths lower on a new extraction.
set ECO_SETUP_MARGIN_PS 15
set ECO_HOLD_MARGIN_PS 10
set setup_margin [expr {min($ECO_SETUP_MARGIN_PS, $start_setup)}]
set hold_margin [expr {min($ECO_HOLD_MARGIN_PS, $start_hold)}]
puts [format "flow: repair margins: setup %.1f ps, hold %.1f ps" $setup_margin $hold_margin]

# Read the hold of the CORE_CLK to CFG_CLK read paths as sign-off does. Its
# extraction puts the divider's trunk, and with it every CFG_CLK register,
# about 13 ps later at FF than the flow's: the read path into
# u_regs.rdata_q[28] had +12.6 ps here and -2.0 ps at sign-off (eco-r1). For
# the repair those paths take 15 ps of hold uncertainty on top of the
# constraints' 10 ps, in functional mode. The session's time unit is the ps.
set ECO_READ_HOLD_UNCERTAINTY_PS 25
set_mode func
set_clock_uncertainty -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk] $ECO_READ_HOLD_UNCERTAINTY_PS
puts "flow: hold uncertainty from core_clk to cfg_clk for the repair: $ECO_READ_HOLD_UNCERTAINTY_PS ps"

# Hold every start cell for the repair, so that only new cells are sized and
# new buffers are added
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch true
        lappend held $inst
    }
}
step_hook eco_repair $report_dir/eco.drc.rpt $setup_margin $hold_margin
foreach inst $held { $inst setDoNotTouch false }
read_modes [list extract_parasitics -for_timing -ext_model_file $kit_rc_rules]
mode_summary "repaired"
write_eco_reports $report_dir/eco_repaired

# Markers left by the router
set markers 0
set report [open $report_dir/eco.drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $report
puts "flow: detailed route: $markers DRC markers"

# Changes to the start cells
set added {}
set moved {}
set resized {}
set kept [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added [list $name [[$inst getMaster] getName]]
        continue
    }
    dict set kept $name 1
    lassign [dict get $start $name] master location
    if {$master ne [[$inst getMaster] getName]} { lappend resized [list $name $master [[$inst getMaster] getName]] }
    if {$location ne [$inst getLocation]} { lappend moved $name }
}
set removed {}
dict for {name entry} $start {
    if {![dict exists $kept $name]} { lappend removed [list $name [lindex $entry 0]] }
}
set out [open $report_dir/eco.changes.rpt w]
foreach entry $added { puts $out "added [join $entry]" }
foreach entry $removed { puts $out "removed [join $entry]" }
foreach entry $resized { puts $out "resized [join $entry]" }
foreach name $moved { puts $out "moved $name" }
close $out
puts [format "flow: cells added %d, removed %d, resized %d, moved %d, %d s" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [expr {[clock seconds] - $started}]]

# Placement status back as the frozen flow left it
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $entry 2] }
}
save_stage
