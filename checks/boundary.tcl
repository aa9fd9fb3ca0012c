# Slack through the ports of the lane instances, for checks/lane_view.py
#
# Sourced by checks/timing.tcl in the flat sessions, where a lane port is a
# hierarchical pin, and by checks/lane_view.tcl, where it is a pin of the
# lane's timing view. write_boundary, which the flat sessions call in the
# functional mode alone, needs lane_instances and out, and writes two files
# to out:
#
# boundary_groups.tsv  the worst setup and hold path through the ports of each
#                      group, over every lane, found by path: clock
#                      reconvergence pessimism removed, as the reports give it
# boundary.tsv         the worst setup and hold slack through each port, from
#                      the timer's slack at the pins, with clock reconvergence
#                      pessimism removal turned off
#
# Why two methods. The timer keeps one required time at a pin, in which the
# reconvergence credit is that of the worst path into the endpoint. A pin on
# another branch into that endpoint inherits the credit, so its slack can read
# higher than any path through it does (16 ps on one lane input on
# route-r23), and the slack at a pin is then not the worst slack through it.
# Without the credit the slack at a pin is exact (sampled against paths
# through the pin, to 0.001 ps), but it is the pessimistic figure. A path
# through a lane port launches on one side of the lane's clock pin and
# captures on the other, so the launch and capture clock paths part in the
# top, at the same pin in the flat session and in the session with the view,
# and the credit is the same in both: the difference of the two sessions is
# the same with and without it. The group figures, which are few, are found
# by path with the credit, so that they read as the reports do.

# Groups of the lane's ports; every port other than a clock must be in one
set port_groups {
    step    {step_*}
    ring    {ring_*}
    rpt     {rpt_*}
    chain   {chain_*}
    scan    {scan_*}
    srx     {srx_data* srx_ctl*}
    srx_rst {srx_rst_n}
    other   {core_rst_n test_mode}
}
set port_clocks {core_clk srx_clk}

proc port_group {port} {
    set bare [regsub {\[\d+\]$} $port {}]
    if {$bare in $::port_clocks} { return clock }
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $bare]} { return $group }
        }
    }
    return -
}

proc finite_value {value} {
    expr {![catch {expr {abs($value) < 1e20}} finite] && $finite}
}

# Leaf loads of a net, down through the hierarchical pins that enter an instance
proc net_loads {net skip} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {$pin eq $skip} continue
        if {[get_property $pin is_hierarchical]} {
            if {[get_property $pin direction] eq "input"} {
                set inner [get_nets -quiet [get_full_name $pin]]
                if {[llength $inner]} { lappend loads {*}[net_loads $inner ""] }
            }
        } elseif {[get_property $pin direction] in {input bidirect}} {
            lappend loads $pin
        }
    }
    return $loads
}

# The leaf pins that every path through a port reaches right after it: a
# pin of the view itself, or for a hierarchical pin the loads on the far side
# of the boundary, inside the lane for an input and outside it for an output.
# Each such load is reached from the net's driver on the near side, so the
# paths through the loads are the paths through the port.
proc crossing_loads {pin} {
    if {![get_property $pin is_hierarchical]} { return [list $pin] }
    if {[get_property $pin direction] eq "input"} {
        set net [get_nets -quiet [get_full_name $pin]]
        return [expr {[llength $net] ? [net_loads $net ""] : {}}]
    }
    set net [get_nets -quiet -of_objects $pin]
    return [expr {[llength $net] ? [net_loads $net $pin] : {}}]
}

proc write_boundary {} {
    global lane_instances out port_groups
    set ports {}
    foreach lane $lane_instances {
        foreach pin [get_pins $lane/*] {
            set port [string range [get_full_name $pin] [string length $lane/] end]
            dict lappend ports [port_group $port] $pin
        }
    }

    # Worst path through each group, with the reconvergence credit
    set groups [open $out/boundary_groups.tsv w]
    puts $groups "group\tside\tslack\tstartpoint\tendpoint"
    foreach {group patterns} $port_groups {
        foreach side {setup hold} delay {max min} {
            set worst [list - - -]
            if {[dict exists $ports $group]} {
                foreach path [find_timing_paths -through [dict get $ports $group] -path_delay $delay \
                                  -group_path_count 1 -sort_by_slack] {
                    set slack [get_property $path slack]
                    if {![finite_value $slack]} continue
                    if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
                        set worst [list $slack [get_full_name [get_property $path startpoint]] \
                                       [get_full_name [get_property $path endpoint]]]
                    }
                }
            }
            puts $groups "$group\t$side\t[join $worst \t]"
        }
    }
    close $groups

    # Worst slack through each port, without the credit
    set crpr $::sta_crpr_enabled
    set ::sta_crpr_enabled 0
    set table [open $out/boundary.tsv w]
    puts $table "pin\tgroup\tdirection\tloads\tsetup_slack\thold_slack"
    dict for {group pins} $ports {
        foreach pin $pins {
            set loads [crossing_loads $pin]
            set slacks {slack_max - slack_min -}
            foreach load $loads {
                dict for {property least} $slacks {
                    set value [get_property $load $property]
                    if {![finite_value $value]} continue
                    if {$least eq "-" || $value < $least} { dict set slacks $property $value }
                }
            }
            puts $table "[get_full_name $pin]\t$group\t[get_property $pin direction]\t[llength $loads]\t[join [dict values $slacks] \t]"
        }
    }
    close $table
    set ::sta_crpr_enabled $crpr
}
