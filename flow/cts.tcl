# Clock trees and timing repair

set corners {ss ff}
source flow/open.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
set report_dir [file dirname $::env(FLOW_OUT)]

# The level's own taps or trunk, held once legal, and the nets that get a tree below them
set_propagated_clock [all_clocks]
set trunk_cells {}
set early_tree_nets {}
source flow/$level/trunk.tcl
detailed_placement
foreach name $trunk_cells { set_dont_touch [get_cells $name] }
puts "flow: [llength $trunk_cells] trunk and tap buffers"

# Build the trees to half the clock-path slew limit. The tree builder takes
# the constraints' limit as its target, and at 80 ps it built leaves of up to
# 60 ps with twice the skew before balancing (route-r19), where release 1.1's
# trees stayed under 36 ps. The constraints are read again once the trees
# stand.
set_max_transition $CLOCK_TREE_SLEW_PS -clock_path [all_clocks]
foreach nets [list $early_tree_nets $tree_nets] step {early_clock_tree clock_tree} {
    if {![llength $nets]} continue
    clock_tree_synthesis -clk_nets [lmap net $nets { $net getName }] -buf_list $CLOCK_BUFFERS \
        -sink_clustering_size $CLOCK_CLUSTER_SIZE {*}[step_options $step]
}

# Move each lockup latch two buffers up its tree, beside the buffer that
# clocked it there. A negative-level latch is timed at the clock's fall, which
# runs about 45 ps behind the rise through the tree, so at a leaf it would come
# out latest of every sink; one buffer up it still read 646.1 ps at SS on
# route-r13. Its scan path runs at the scan clock and has time for the detour.
foreach latch [all_registers -level_sensitive] {
    set inst [$block findInst [get_full_name $latch]]
    set clock_pin [$inst findITerm CLK]
    set driver ""
    set upper [$clock_pin getNet]
    for {set climb 0} {$climb < 2} {incr climb} {
        set output [$upper getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} break
        set driver [$output getInst]
        set upper [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} continue
    $clock_pin disconnect
    $clock_pin connect $upper
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    puts "flow: [get_full_name $latch] clocked from [$upper getName] beside [$driver getName]"
}

# Port budgets now follow the built tree, in both modes
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
clock_summary "tree built"

# Gated and ungated branches to one mean arrival
balance_trees $balanced $CLOCK_BALANCE_CELL $CLOCK_BALANCE_PS $balance_target

# The test clock's own feeds to the registers that it reaches apart, in shift mode
set_mode shift
set arrival_scene shift_[lindex $corners 0]
foreach {root reference} $shift_balance {
    balance_trees [list $root] $CLOCK_BALANCE_CELL $CLOCK_BALANCE_PS [mean [tree_arrivals $reference]]
}
set arrival_scene [lindex $corners 0]
set_mode func
detailed_placement
estimate_parasitics -placement
set balanced_figures [clock_summary "trees balanced"]

# The SRAMs must be clocked with their registers, not from a macro tree of
# their own, which would come far earlier
set registers [dict get $balanced_figures core_clk]
set apart {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set time [late_arrival [sta_pin [$inst findITerm clk]] core_clk [lindex $corners 0]]
    if {$time < [dict get $registers min] - $CLOCK_SKEW_LIMIT_PS || $time > [dict get $registers max] + $CLOCK_SKEW_LIMIT_PS} {
        lappend apart "[$inst getName] [format %.1f $time]"
    }
}
if {[llength $apart]} { error "SRAMs clocked apart from their registers: [lrange $apart 0 3]" }
puts "flow: every SRAM clocked within the registers' range"
report_clock_skew -digits 1 > $report_dir/7_cts.skew.rpt
mode_summary "before repair"

# Hold the trunk's and the balancing buffers' wires as built. With the
# clock-path slew limit in the constraints, setup repair otherwise splits the
# trunk's runs with small buffers on the placement estimate, which made the
# west ring's tap 70 ps late (route-r18). The runs are sized to the limit.
set held_nets 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ni $trunk_cells && ![string match clk_balance* $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            incr held_nets
        }
    }
}
puts "flow: $held_nets trunk and balancing nets held"

# Setup, then hold at SS and FF, in both modes
repair_and_legalize
estimate_parasitics -placement
mode_summary "repaired"
clock_summary "repaired"
write_path_reports 7_cts

save_stage
