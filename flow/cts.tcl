# Clock trees and timing repair

set corners {ss ff}
source flow/open.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
set report_dir [file dirname $::env(FLOW_OUT)]

# Take the SRAMs' clock pins off their nets, so that the tree builder does not
# give them a macro tree of their own, far earlier than the registers
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend ram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# The level's own roots or trunk, and the nets that get a tree below them
source flow/$level/trunk.tcl
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $CLOCK_BUFFERS \
    -sink_clustering_size $CLOCK_CLUSTER_SIZE {*}[step_options clock_tree]

# Give each SRAM a leaf buffer of its own, a twin of the nearest leaf driver
# of its tree, so that it is clocked with the registers around it
foreach entry $ram_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach net [leaf_nets $root] {
        lassign [[net_driver $net] getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf [[net_driver $best] getInst]
    set name [[$pin getInst] getName]
    set twin [odb::dbInst_create $block [$leaf getMaster] clkbuf_ram_[regsub -all {[^A-Za-z0-9]+} $name _]]
    $twin setLocation {*}[$leaf getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block [$twin getName]_net]
    [$twin findITerm Y] connect $net
    $pin connect $net
}
puts "flow: [llength $ram_clocks] SRAM clock pins on leaf nets of the register trees"

# Port budgets now follow the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_summary "tree built"

# Gated and ungated branches to one mean arrival
balance_trees $balanced $CLOCK_BALANCE_CELL $CLOCK_BALANCE_PS
detailed_placement
estimate_parasitics -placement
clock_summary "trees balanced"
report_clock_skew -digits 1 > $report_dir/7_cts.skew.rpt
slack_summary "before repair"

# Setup, then hold at SS and FF
repair_and_legalize
estimate_parasitics -placement
slack_summary "repaired"
clock_summary "repaired"
write_path_reports 7_cts

save_stage
