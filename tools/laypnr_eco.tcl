# laypnr steps of the functional ECO, on top of the frozen flow's

source tools/laypnr.tcl
rename step_hook flow_step_hook

# update_layout has the routed design take on the new netlist: cells and
# wires that still serve stay. Its repair is skipped, because the ECO repairs
# on extracted wires with its own margins. follow_edits places and globally
# routes what later edits changed.
proc step_hook {step args} {
    switch $step {
        eco_netlist { update_layout -skip_repair [lindex $args 0] }
        eco_edits { follow_edits }
        eco_repair { eco_repair {*}$args }
        default { flow_step_hook $step {*}$args }
    }
}

# Repair on extracted wires, routed again, without the electrical pass: the
# routed top has no slew or load miss, and the pass would buffer every net
# near its limit. Hold padding goes only to ends that miss the margin, since
# the repair otherwise pads every end that meets it narrowly, hundreds of
# them in the release's layout.
proc eco_repair {drc_report setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $::kit_rc_rules] -route_args [list -output_drc $drc_report]
}
