# Lane abstract: a LEF and one timing view of each corner

source flow/open.tcl
set views $::env(FLOW_OUT)
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
puts "flow: $level views for $corner written"
