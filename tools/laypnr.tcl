# laypnr options beyond OpenROAD's, by flow step

# The tree builder spends skew on timing unless -max_skew bounds it. A tree
# built ahead of the others, as for a divided clock, is built for the least
# latency, since the builder would otherwise hold it back for late inputs.
proc step_options {step} {
    switch $step {
        clock_tree { return [list -max_skew $::CLOCK_SKEW_LIMIT_PS] }
        early_clock_tree { return [list -max_skew $::CLOCK_SKEW_LIMIT_PS -no_timing] }
        default { return {} }
    }
}

# The trunk's nets keep to the upper layers that the level gives them, in
# routing and in the estimates, which price a clock trunk by its layers
proc step_hook {step args} {
    switch $step {
        trunk_nets { set_net_routing -layers $::TRUNK_LAYERS [get_nets [lmap net [lindex $args 0] { $net getName }]] }
        routed_repair { routed_repair {*}$args }
        repair_settings { repair_settings }
    }
}

# After detailed routing: setup and hold on extracted wires in rounds, each
# routed again, keeping the router's marker report current
proc routed_repair {drc_report} {
    repair_routed_timing -setup_margin $::SETUP_MARGIN_PS -hold_margin $::HOLD_MARGIN_PS \
        -extract_args [list -ext_model_file $::kit_rc_rules] -route_args [list -output_drc $drc_report]
}

# The price of area in period for every later repair, which the design keeps
proc repair_settings {} {
    if {[info exists ::REPAIR_AREA_PER_PERIOD]} { set_opt_config -area_per_period $::REPAIR_AREA_PER_PERIOD }
}
