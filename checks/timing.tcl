# Flat timing and clock network of one corner and mode

source flow/kit.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set top $::env(CHECK_TOP)
set out $::env(CHECK_OUT)
file mkdir $out

# Cells and macros of the corner; the SRAMs have only their typical view
foreach lib [kit_libs $corner] { read_liberty $lib }
foreach macro $kit_macros { read_liberty [kit_macro_lib $macro] }

# Netlists of every level, linked flat, and parasitics by instance
foreach netlist $::env(CHECK_NETLISTS) { read_verilog $netlist }
link_design $top
foreach {path spef} $::env(CHECK_SPEFS) {
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Constraints as sign-off reads them, with the clocks propagated
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]

# Slack summary
set summary [open $out/summary.tsv w]
puts $summary "setup_wns\t[worst_slack -max]"
puts $summary "setup_tns\t[total_negative_slack -max]"
puts $summary "hold_wns\t[worst_slack -min]"
puts $summary "hold_tns\t[total_negative_slack -min]"
close $summary
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $out/hold.rpt

# Walk the clock network forward from each clock's sources, through wires
# and combinational arcs of clock pins, and stop at the register clock pins
proc walk_clock {clock} {
    global parent object sink_edge
    set queue {}
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {![info exists parent($name)]} { set parent($name) "-" }
        set object($name) $source
        lappend queue $source
    }
    while {[llength $queue]} {
        set next {}
        foreach pin $queue {
            set from [get_full_name $pin]
            foreach vertex [$pin vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    set role [$edge role]
                    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                        set sink_edge($from) [[lindex [$edge timing_arcs] 0] from_edge_name]
                        continue
                    }
                    if {$role ni {wire combinational}} continue
                    set to [$edge to_pin]
                    set name [get_full_name $to]
                    if {[info exists parent($name)] || ![sta::is_clock $to]} continue
                    set parent($name) $from
                    set object($name) $to
                    lappend next $to
                }
                $edges finish
            }
        }
        set queue $next
    }
}

foreach clock [all_clocks] { walk_clock $clock }

# Each pin of the network: parent, clocks, active edge of a sink, whether the
# sink's register generates a clock (a divider), arrivals and slew
set pins [open $out/clock_pins.tsv w]
puts $pins "pin\tparent\tclocks\tsink_edge\tgenerator\tcell\tmax_rise\tmax_fall\tmin_rise\tmin_fall\tslew"
foreach name [array names parent] {
    set pin $object($name)
    set edge "-"
    set generator 0
    if {[get_property $pin is_port]} {
        set cell port
    } else {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
    }
    if {[info exists sink_edge($name)]} {
        set edge $sink_edge($name)
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} { set generator 1 }
        }
    }
    set row [list $name $parent($name) [join [lmap c [get_property $pin clocks] { get_name $c }] ,] $edge $generator $cell]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max} {
        set value [get_property $pin $property]
        lappend row [expr {$value eq "" ? "-" : $value}]
    }
    puts $pins [join $row "\t"]
}
close $pins

# Enable slack of every clock gate
set gates [open $out/gates.tsv w]
puts $gates "pin\tsetup\thold"
foreach pin [get_pins -hierarchical */ENA] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    puts $gates "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $gates

# Clock edges, for latencies from arrivals
set edges [open $out/clocks.tsv w]
puts $edges "clock\tperiod\trise\tfall"
foreach clock [all_clocks] {
    set times [lmap time [$clock waveform] { sta::time_sta_ui $time }]
    puts $edges "[get_name $clock]\t[get_property $clock period]\t[join $times \t]"
}
close $edges
puts "check: $top $mode at $corner: [array size parent] clock pins, [array size sink_edge] sinks"
