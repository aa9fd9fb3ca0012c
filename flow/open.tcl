# Open a stage

source flow/kit.tcl
set level $::env(FLOW_LEVEL)
source flow/settings.tcl
source flow/$level/settings.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss"}]
if {![info exists corners]} { set corners [list $corner] }
puts "flow: $level $::env(FLOW_STAGE) at [join $corners { and }]"

# Technology, cells, macros and hardened blocks
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach macro $kit_macros { read_lef [kit_macro_lef $macro] }
source flow/blocks.tcl
foreach {block folder} $block_views { read_lef $folder/$block.lef }

# Liberty of each corner; the SRAMs have one typical view for all of them
proc corner_libs {view_corner} {
    concat [kit_libs [string toupper $view_corner]] [lmap macro $::kit_macros { kit_macro_lib $macro }] \
        [lmap {block folder} $::block_views { set _ $folder/${block}_$view_corner.lib }]
}
define_corners {*}$corners
foreach view_corner $corners {
    foreach lib [corner_libs $view_corner] { read_liberty -corner $view_corner $lib }
}

# Design
if {[file extension $::env(FLOW_IN)] eq ".v"} {
    read_verilog $::env(FLOW_IN)
    link_design $level
} else {
    read_db $::env(FLOW_IN)
}

# Constraints. Clocks that reach only hardened blocks, by wire, have no tree
# at this level and are propagated from the start.
proc read_constraints {} {
    read_sdc constraints/$::level.func.sdc
    if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
    if {[info exists ::WIRED_CLOCKS]} { set_propagated_clock [get_clocks $::WIRED_CLOCKS] }
}
read_constraints

source $kit_rc
if {[info exists SIGNAL_WIRE_LAYERS]} { set_wire_rc -signal -layers $SIGNAL_WIRE_LAYERS }
set_wire_rc -clock [expr {[llength $CLOCK_WIRE_LAYERS] > 1 ? "-layers" : "-layer"}] $CLOCK_WIRE_LAYERS
set_dont_use $kit_dont_use

# Extraction rules, correlated with sign-off's
source flow/extraction.tcl

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {int(round($value * $::dbu))}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }

# Save the stage as a database and its facts for the checks
proc save_stage {} {
    write_db $::env(FLOW_OUT)
    write_facts [file rootname $::env(FLOW_OUT)].facts.json
}
source flow/facts.tcl

# Options and commands of the router beyond OpenROAD's, by step
proc step_options {step} { return {} }
proc step_hook {step args} {}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
