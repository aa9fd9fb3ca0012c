# Lane abstract: a LEF and one timing view of each corner

set ::clock_tree_built 1
source flow/open.tcl
set views $::env(FLOW_OUT)

# The routed lane with its extracted wires, at this corner alone
read_spef [file join [file dirname [file dirname $::env(FLOW_IN)]] final ${level}_$corner.spef]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
puts "flow: $level views for $corner written"
