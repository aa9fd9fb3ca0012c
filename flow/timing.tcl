# Timing figures of a stage

proc slack_summary {label} {
    set summary [dict create wns [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min]]
    puts [format "flow: %s: setup WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $label \
        [dict get $summary wns] [dict get $summary tns] [dict get $summary hold]]
    return $summary
}

# Setup, then hold at every corner of the session, then legalize
proc repair_and_legalize {{setup_margin ""}} {
    if {$setup_margin eq ""} { set setup_margin $::SETUP_MARGIN_PS }
    repair_timing -setup -setup_margin $setup_margin {*}[step_options repair_setup]
    repair_timing -hold -hold_margin $::HOLD_MARGIN_PS {*}[step_options repair_hold]
    detailed_placement
    check_placement
}

# Worst setup and hold paths of a stage, clock paths expanded
proc write_path_reports {stage} {
    set stem [file dirname $::env(FLOW_OUT)]/$stage
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stem.setup.rpt
    report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $stem.setup_ends.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stem.hold.rpt
}

# Both modes at every corner of the session, so that repairs see the shift
# paths too: func takes the place of the first mode, and shift gets scenes of
# its own before its constraints are read, which measure its clock's arrival.
# Each mode's port budgets count from the register nearest the mean arrival,
# chosen as its constraints are read, so the wires are loaded ahead of both,
# by the given command or else by placement estimates. Chosen on bare pins,
# the reference was an SRAM clocked 28 ps ahead of the registers' mean.
proc read_modes {{load_wires {estimate_parasitics -placement}}} {
    uplevel #0 $load_wires
    read_sdc -mode func constraints/$::level.func.sdc
    set_propagated_clock [all_clocks]
    set_mode shift
    foreach corner $::corners { define_scene shift_$corner -mode shift -liberty [corner_libs $corner] }
    uplevel #0 $load_wires
    read_sdc -mode shift constraints/$::level.shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

# Slack of each mode, over its scenes
proc mode_summary {label} {
    foreach mode {func shift} prefix {{} shift_} {
        set setup [tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -max -scene $prefix$corner }]]
        set hold [tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -min -scene $prefix$corner }]]
        puts [format "flow: %s, %s mode: setup WNS %.1f ps, worst hold %.1f ps" $label $mode $setup $hold]
    }
}
