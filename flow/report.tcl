# Final timing of one corner, in both modes

set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
set final_dir [file join [file dirname [file dirname $::env(FLOW_IN)]] final]
set stem $final_dir/timing_$corner

# Both modes on the extracted wires of this corner, which their port budgets
# need as they are read; the lanes take theirs from their own view
read_modes [list read_spef $final_dir/${level}_$corner.spef]

# Gaps in the constraints, then slack and paths of each mode's scene
proc mode_figures {mode scene} {
    global stem
    set_mode $mode
    with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints }
    set out [open ${stem}_$mode.gaps.rpt w]
    puts $out $gaps
    close $out

    # Unconstrained endpoints, less the inputs that drive nothing and the
    # outputs that carry a clock of their own
    set clock_ports [lmap clock [all_clocks] { get_name [lindex [get_property $clock sources] 0] }]
    set unconstrained 0
    foreach line [split $gaps \n] {
        if {![regexp {^  (\S+)$} $line -> name]} continue
        set port [$::block findBTerm $name]
        if {$port ne "NULL" && $name in $clock_ports} continue
        if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
            set net [$port getNet]
            if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        }
        incr unconstrained
    }
    write_sdc $::final_dir/${::level}_${mode}_$::corner.sdc
    report_checks -scene $scene -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > ${stem}_$mode.setup.rpt
    report_checks -scene $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${stem}_$mode.hold.rpt
    set figures [dict create setup_wns_ps [worst_slack -max -scene $scene] setup_tns_ps [total_negative_slack -max -scene $scene] \
        hold_wns_ps [worst_slack -min -scene $scene] hold_tns_ps [total_negative_slack -min -scene $scene] \
        unconstrained $unconstrained]
    puts [format "flow: %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d unconstrained endpoints" \
        $mode $::corner [dict get $figures setup_wns_ps] [dict get $figures setup_tns_ps] \
        [dict get $figures hold_wns_ps] $unconstrained]
    return $figures
}

set modes [dict create func [mode_figures func $corner] shift [mode_figures shift shift_$corner]]
set_mode func
set clocks [clock_summary "$corner clocks"]

# Figures as JSON, times in ps
set rows {}
dict for {mode figures} $modes {
    lappend rows [format {"%s": {%s}} $mode [join [lmap {key value} $figures { format {"%s": %.1f} $key $value }] {, }]]
}
set out [open $stem.json w]
puts $out "\{\"level\": \"$level\", \"corner\": \"$corner\", \"modes\": \{[join $rows {, }]\}\}"
close $out
write_clock_figures $clocks $stem.clocks.json
