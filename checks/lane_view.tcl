# The top with the lane's timing view at one corner, in the functional mode,
# as the flow and the sign-off time it, for checks/lane_view.py

source flow/kit.tcl
set corner $::env(CHECK_CORNER)
set top $::env(CHECK_TOP)
set lane_cell $::env(CHECK_LANE)
set out $::env(CHECK_OUT)
file mkdir $out

# Cells and macros of the corner, and the lane's view
foreach lib [kit_libs $corner] { read_liberty $lib }
foreach macro $kit_macros { read_liberty [kit_macro_lib $macro] }
read_liberty $::env(CHECK_VIEW)

# The top's netlist and parasitics; the lanes are cells of the view
read_verilog $::env(CHECK_NETLIST)
link_design $top
read_spef $::env(CHECK_SPEF)
set lane_instances [lmap cell [get_cells -quiet * -filter "ref_name == $lane_cell"] { get_full_name $cell }]
if {![llength $lane_instances]} { error "no instance of $lane_cell in $top" }

# The port budgets of the constraints are set against the mean clock arrival
# of the registers, and the flow and the sign-off leave the blocks of their
# database, the SRAMs and the lane, out of it. The timer here has no
# database, so the blocks are named to the procedure that lists them, once
# the constraints have defined it.
proc leave_lanes_out {args} {
    if {[info procs ::clock_arrival::macros] ne ""} {
        proc ::clock_arrival::macros {} [list return [concat $::kit_macros [list $::lane_cell]]]
    }
}
trace add execution source leave leave_lanes_out

# Constraints as the flow's final report reads them, with the clocks propagated
set ::clock_tree_built 1
read_sdc constraints/$top.func.sdc
trace remove execution source leave leave_lanes_out
set_propagated_clock [all_clocks]

set summary [open $out/summary.tsv w]
puts $summary "setup_wns\t[worst_slack -max]"
puts $summary "hold_wns\t[worst_slack -min]"
close $summary
puts "check: $top with the view of $lane_cell at $corner: setup WNS [format %.1f [worst_slack -max]] ps,\
    hold WNS [format %.1f [worst_slack -min]] ps, lanes [join $lane_instances { }]"

source checks/boundary.tcl
write_boundary
puts "check: $top with the view of $lane_cell at $corner: done"
