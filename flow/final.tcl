# Fill, final views and parasitics

set corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
set final_dir [file join [file dirname [file dirname $::env(FLOW_OUT)]] final]
file mkdir $final_dir

# Fill every gap in the rows, so that the wells and rails run through
filler_placement $FILL_CELLS
global_connect
check_placement

# Supply pins left without a net, and signal nets that join pins without wire
set open_supplies 0
set unrouted {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set facts [open $final_dir/layout.json w]
puts $facts [format {{"level": "%s", "open_supply_pins": %d, "unrouted_nets": %d, "unrouted_examples": [%s]}} \
    $level $open_supplies [llength $unrouted] [join [lmap name [lrange $unrouted 0 4] { json_string $name }] {, }]]
close $facts
puts "flow: $open_supplies supply pins without a net, [llength $unrouted] signal nets without wire"

# Database, DEF and netlist, before extraction, which drops the router's patches
save_stage
write_def $final_dir/$level.def
write_verilog -remove_cells $PHYSICAL_CELLS $final_dir/$level.v

# Parasitics: the kit has one set of extraction rules, written once for each corner
extract_parasitics -ext_model_file $kit_rc_rules
foreach spef_corner {ss tt ff} { write_spef $final_dir/${level}_$spef_corner.spef }
foreach spef_corner $corners { read_spef -corner $spef_corner $final_dir/${level}_$spef_corner.spef }

# Read the constraints again, as a new first mode, so that their port budgets
# count from the register nearest the mean arrival on the extracted wires
read_sdc -mode func constraints/$level.func.sdc
set_propagated_clock [all_clocks]
slack_summary "extracted"
write_path_reports 10_final
write_clock_figures [clock_summary "extracted"] $final_dir/clocks.json

# Inputs of the GDS merge: the cells' layouts, and the lanes' own at the top
set layouts $kit_cell_gds
foreach {block folder} $block_views { lappend layouts [file join [file dirname $folder] final $block.gds] }
set lefs [list $kit_tech_lef {*}$kit_cell_lefs {*}[lmap macro $kit_macros { kit_macro_lef $macro }]]
foreach {block folder} $block_views { lappend lefs $folder/$block.lef }
set stream [open $final_dir/stream.json w]
puts $stream [format {{"top": "%s", "def": "%s", "technology": "%s", "lefs": [%s], "layouts": [%s], "empty": "%s"}} \
    $level [file normalize $final_dir/$level.def] $kit_layer_tech \
    [join [lmap path $lefs { json_string [file normalize $path] }] {, }] \
    [join [lmap path $layouts { json_string [file normalize $path] }] {, }] $LAYOUT_EMPTY_CELLS]
close $stream
