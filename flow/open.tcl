# Open a stage

source flow/kit.tcl
set level $::env(FLOW_LEVEL)
source flow/settings.tcl
source flow/$level/settings.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss"}]
puts "flow: $level $::env(FLOW_STAGE) at $corner"

# Technology, cells, macros and hardened blocks
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach macro $kit_macros { read_lef [kit_macro_lef $macro] }
set block_views [expr {[info exists BLOCK_VIEWS] ? $BLOCK_VIEWS : {}}]
foreach {block folder} $block_views { read_lef $folder/$block.lef }

foreach lib [kit_libs [string toupper $corner]] { read_liberty $lib }
foreach macro $kit_macros { read_liberty [kit_macro_lib $macro] }
foreach {block folder} $block_views { read_liberty $folder/${block}_$corner.lib }

# Design
if {[file extension $::env(FLOW_IN)] eq ".v"} {
    read_verilog $::env(FLOW_IN)
    link_design $level
} else {
    read_db $::env(FLOW_IN)
}
read_sdc constraints/$level.func.sdc
source $kit_rc
if {[info exists SIGNAL_WIRE_LAYERS]} { set_wire_rc -signal -layers $SIGNAL_WIRE_LAYERS }
set_dont_use $kit_dont_use

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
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
