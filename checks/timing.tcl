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

# End of a Liberty group, from the index of its name
proc group_end {text start} {
    set depth 0
    set index $start
    while {[regexp -indices -start $index {[{}]} $text brace]} {
        set index [lindex $brace 0]
        if {[string index $text $index] eq "\{"} { incr depth } else { incr depth -1 }
        if {$depth == 0} { return $index }
        incr index
    }
    error "unbalanced group at character $start"
}

# Copy kit cells into a library of their own, without the conditional delay
# arcs of any input that also has an unconditional one
proc write_gate_library {cells path name} {
    set library ""
    set files [lsort -unique [lmap cell $cells { get_property [lindex [get_lib_cells */$cell] 0] filename }]]
    foreach file $files {
        set channel [open $file]
        if {[string match *.gz $file]} { zlib push gunzip $channel }
        set text [read $channel]
        close $channel
        if {$library eq ""} {
            regexp -indices {\n\s*cell\s*\(} $text first
            set library [string range $text 0 [lindex $first 0]]
            regsub {library\s*\([^)]*\)} $library "library ($name)" library
        }
        foreach cell $cells {
            if {![regexp -indices "\n\\s*cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} continue
            set body [string range $text [lindex $found 0] [group_end $text [lindex $found 0]]]
            set arcs {}
            set plain {}
            set index 0
            while {[regexp -indices -start $index {\mtiming\s*\(\s*\)\s*\{} $body group]} {
                set start [lindex $group 0]
                set end [group_end $body $start]
                set arc [string range $body $start $end]
                set pin ""
                regexp {related_pin\s*:\s*"?(\w+)} $arc -> pin
                set delay [regexp {\mcell_(rise|fall)\s*\(} $arc]
                set conditional [expr {$delay && [regexp {\mwhen\s*:} $arc]}]
                lappend arcs [list $start $end $pin $conditional]
                if {$delay && !$conditional} { lappend plain $pin }
                set index [expr {$end + 1}]
            }
            set index 0
            foreach arc $arcs {
                lassign $arc start end pin conditional
                if {!$conditional || $pin ni $plain} continue
                append library [string range $body $index [expr {$start - 1}]]
                set index [expr {$end + 1}]
            }
            append library [string range $body $index end] \n
        }
    }
    set channel [open $path w]
    puts $channel "$library\}"
    close $channel
}

# Clock gates that the case analysis holds open
# The timer drops a cell's unconditional arc whenever the `when` of another
# arc between the same pins is true. With SE held at 1, the ICG keeps only
# its conditional combinational_fall arc from CLK to GCLK, and its registers
# get no rising edge. Each such gate is swapped to a copy of its kit cell
# without the conditional delay arcs, so the clock crosses it on the kit's own
# unconditional CLK to GCLK tables and its enable checks stay as they were.
# A gate counts as held open when ENA or SE is at 1. The swap runs as each
# case analysis is set, so that the port budgets which the SDC sets from the
# mean clock arrival already count the registers behind the gates.
set held {}
set gate_libraries 0
proc open_held_gates {args} {
    global held out
    set found {}
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
        set open 0
        foreach pin [get_pins -of_objects $gate] {
            if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} { set open 1 }
        }
        if {!$open} continue
        foreach edge [concat {*}[get_timing_edges -of_objects $gate]] {
            if {[$edge cond] eq "" && [$edge role] eq "combinational" && [$edge is_disabled_constant]
                && [sta::is_clock [$edge from_pin]]} {
                lappend found $gate
                break
            }
        }
    }
    if {![llength $found]} return
    set library clock_gates[incr ::gate_libraries]
    write_gate_library [lsort -unique [lmap gate $found { get_property $gate ref_name }]] $out/$library.lib $library
    read_liberty $out/$library.lib
    foreach gate $found {
        replace_cell $gate $library/[get_property $gate ref_name]
        lappend held [get_full_name $gate]
    }
}

# Constraints as sign-off reads them, with the clocks propagated
set ::clock_tree_built 1
trace add execution set_case_analysis leave open_held_gates
read_sdc constraints/$top.$mode.sdc
trace remove execution set_case_analysis leave open_held_gates
set_propagated_clock [all_clocks]
set gates_open [open $out/gates_open.tsv w]
puts $gates_open "gate\tcell"
foreach gate $held { puts $gates_open "$gate\t[get_property [get_cells $gate] ref_name]" }
close $gates_open
puts "check: $top $mode at $corner: [llength $held] clock gates held open by the case analysis, timed without their conditional arcs"

# Slack figures and paths
set figures [dict create setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $out/hold.rpt

# Unconstrained endpoints, less the inputs that drive nothing and the outputs
# that carry a clock of their own
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints }
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set unconstrained [open $out/unconstrained.tsv w]
puts $unconstrained "endpoint\tset_aside"
set count 0
foreach line [split $gaps \n] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set reason -
    set port [get_ports -quiet $name]
    if {[llength $port] && $name in $clock_sources} {
        set reason "carries a clock"
    } elseif {[llength $port] && [get_property $port direction] eq "input"
              && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        set reason "drives nothing"
    } else {
        incr count
    }
    puts $unconstrained "$name\t$reason"
}
close $unconstrained
dict set figures unconstrained_endpoints $count

# Register and SRAM clock pins that no clock reaches, or without an arrival
# at either edge, early or late
set sinks [all_registers -clock_pins]
set missing [open $out/no_arrival.tsv w]
puts $missing "pin\tcell"
set count 0
foreach pin $sinks {
    set clocked [llength [get_property $pin clocks]]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {[catch {expr {abs($value) < 1e20}} finite] || !$finite} { set clocked 0 }
    }
    if {!$clocked} {
        puts $missing "[get_full_name $pin]\t[get_property [get_cells -of_objects $pin] ref_name]"
        incr count
    }
}
close $missing
dict set figures clock_pins [llength $sinks]
dict set figures clock_pins_without_arrival $count

set summary [open $out/summary.tsv w]
dict for {name value} $figures { puts $summary "$name\t$value" }
close $summary
puts "check: $top $mode at $corner: [dict get $figures unconstrained_endpoints] unconstrained endpoints,\
    $count of [llength $sinks] register and SRAM clock pins without an arrival"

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

# Clock gate above each register, from the walk
proc gate_above {name} {
    global parent object gate_of
    set path {}
    set found ""
    while {$name ne "-"} {
        if {[info exists gate_of($name)]} {
            set found $gate_of($name)
            break
        }
        lappend path $name
        if {[string match */GCLK $name] && [string match ICG* [get_property [get_cells -of_objects $object($name)] ref_name]]} {
            set found [get_full_name [get_cells -of_objects $object($name)]]
            break
        }
        set name $parent($name)
    }
    foreach node $path { set gate_of($node) $found }
    return $found
}

proc lane_of {name} {
    foreach lane $::lane_instances {
        if {[string first $lane/ $name] == 0} { return $lane }
    }
    return ""
}

# Worst hold of each kind of scan hop: every path into a scan input, a lockup
# latch or a scan output, classed by the level of its two ends and, inside one
# lane, by whether either register lies behind one of the lane's clock gates
if {$mode eq "shift"} {
    set gated [dict create]
    foreach name [array names sink_edge] {
        dict set gated [get_full_name [get_cells -of_objects $object($name)]] [gate_above $name]
    }
    set scan_ends [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
    lappend scan_ends {*}[get_pins -quiet -of_objects [all_registers -level_sensitive] -filter "direction == input && is_clock == 0"]
    lappend scan_ends {*}[get_ports -quiet scan_out*]
    set kinds {"within the top" "top to lane" "lane to top" "within a lane, gated"}
    set worst [dict create]
    set tally [dict create]
    set paths {}
    if {[llength $scan_ends]} {
        set paths [find_timing_paths -path_delay min -to $scan_ends -group_path_count [llength $scan_ends] -endpoint_path_count 1]
    }
    foreach path $paths {
        set ends {}
        set lanes {}
        set gates {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $pin]
            lappend ends $name
            if {[get_property $pin is_port]} {
                lappend lanes ""
                lappend gates ""
            } else {
                set instance [get_full_name [get_cells -of_objects $pin]]
                lappend lanes [lane_of $name]
                lappend gates [expr {[dict exists $gated $instance] ? [dict get $gated $instance] : ""}]
            }
        }
        lassign $lanes from to
        if {$from eq "" && $to eq ""} {
            set kind "within the top"
        } elseif {$from eq ""} {
            set kind "top to lane"
        } elseif {$to eq ""} {
            set kind "lane to top"
        } elseif {$from eq $to && [llength [lsearch -all -glob $gates $from/*]]} {
            set kind "within a lane, gated"
        } else {
            continue
        }
        set slack [get_property $path slack]
        dict incr tally $kind
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack {*}$ends]
        }
    }
    set hops [open $out/scan_hops.tsv w]
    puts $hops "hop\tpaths\thold_slack\tstartpoint\tendpoint"
    foreach kind $kinds {
        if {[dict exists $worst $kind]} {
            puts $hops "$kind\t[dict get $tally $kind]\t[join [dict get $worst $kind] \t]"
        } else {
            puts $hops "$kind\t0\t-\t-\t-"
        }
    }
    close $hops
}

# Worst slack through each lane pin, from the leaf pins on the lane's side
set lane_pins [open $out/lane_pins.tsv w]
puts $lane_pins "pin\tdirection\tarrival\tsetup_slack\thold_slack"
foreach lane $lane_instances {
    foreach pin [get_pins $lane/*] {
        set name [get_full_name $pin]
        set nets [get_nets -quiet -of_objects $pin]
        lappend nets {*}[get_nets -quiet $name]
        set leaves [expr {[llength $nets] ? [get_pins -quiet -of_objects $nets -filter "is_hierarchical == 0"] : {}}]
        set arrival 0
        set slacks {slack_max - slack_min -}
        foreach leaf $leaves {
            if {[string first $lane/ [get_full_name $leaf]] != 0} continue
            foreach property {arrival_max_rise arrival_max_fall} {
                set value [get_property $leaf $property]
                if {![catch {expr {abs($value) < 1e20}} finite] && $finite} { set arrival 1 }
            }
            dict for {property least} $slacks {
                set value [get_property $leaf $property]
                if {[catch {expr {abs($value) < 1e20}} finite] || !$finite} continue
                if {$least eq "-" || $value < $least} { dict set slacks $property $value }
            }
        }
        puts $lane_pins "$name\t[get_property $pin direction]\t$arrival\t[join [dict values $slacks] \t]"
    }
}
close $lane_pins
puts "check: $top $mode at $corner: [array size parent] clock pins, [array size sink_edge] sinks"

# Worst setup and hold of each kind of path, by where its two ends lie: a
# port counts to the top, a register to its lane or the top. A search for the
# paths that start in one part (the top, then each lane) gives the worst path
# into every endpoint that they reach, and each path is classed by the part
# of its endpoint, so that no path of one kind hides behind a worse one of
# another kind at the same endpoint. A part's registers are given as the
# points that their paths pass through, their outputs: a search from their
# clock pins runs without end in shift mode (from lane 5's, on route-r23),
# where it searches the clock network again and again.
source checks/boundary.tcl
proc part_of {name} {
    set lane [lane_of $name]
    expr {$lane eq "" ? "top" : $lane}
}

# The input ports that can start a path: not a clock's source, and with a
# load that passes a change on, which a port held by the case analysis, or
# one whose every arc the constants turn off, has not. The timer's search
# from such a port never ends (core_clk and test_mode in shift mode).
proc passes_on {pin} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { return 0 }
    set edges [get_timing_edges -from $pin]
    if {![llength $edges]} { return 1 }
    foreach edge $edges {
        if {![$edge is_disabled_constant]} { return 1 }
    }
    return 0
}
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set start_ports {}
set dead_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    # The port's net bears its name in a netlist read from Verilog
    set net [get_nets -quiet [get_full_name $port]]
    set live [expr {![llength $net]}]
    foreach load [expr {[llength $net] ? [net_loads $net ""] : {}}] {
        if {[passes_on $load]} { set live 1; break }
    }
    if {$live} { lappend start_ports $port } else { lappend dead_ports [get_full_name $port] }
}
puts "check: $top $mode at $corner: [llength $start_ports] input ports start paths[expr {[llength $dead_ports] ?\
    ", and none starts from [join $dead_ports {, }]" : ""}]"

# Searches of each part: the top's input ports, then the outputs of each
# part's registers, latches and SRAMs
set searches [list [list top -from $start_ports]]
set outputs [dict create top {}]
foreach lane $lane_instances { dict set outputs $lane {} }
foreach cell [all_registers] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        dict lappend outputs [part_of [get_full_name $cell]] $pin
    }
}
dict for {part pins} $outputs { lappend searches [list $part -through $pins] }

set kinds {"within the top" "top to lane" "lane to top" "within a lane" "lane to lane"}
# More paths than there are endpoints, so that each search returns all of its own
set endpoint_limit 1000000
set kind_table [open $out/path_kinds.tsv w]
puts $kind_table "kind\tside\tendpoints\tslack\tstartpoint\tendpoint"
foreach side {setup hold} delay {max min} {
    set worst [dict create]
    set reached [dict create]
    foreach search $searches {
        lassign $search from option pins
        if {![llength $pins]} continue
        set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count $endpoint_limit \
                       -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] >= $endpoint_limit} { error "path kinds: $from reaches $endpoint_limit endpoints or more" }
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            if {[part_of $start] ne $from} { error "path kinds: the search of $from found a path from $start" }
            set end [get_full_name [get_property $path endpoint]]
            set to [part_of $end]
            if {$from eq "top"} {
                set kind [expr {$to eq "top" ? "within the top" : "top to lane"}]
            } elseif {$to eq "top"} {
                set kind "lane to top"
            } else {
                set kind [expr {$from eq $to ? "within a lane" : "lane to lane"}]
            }
            set slack [get_property $path slack]
            dict set reached $kind $end 1
            if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slack $start $end]
            }
        }
    }
    foreach kind $kinds {
        if {[dict exists $worst $kind]} {
            puts $kind_table "$kind\t$side\t[dict size [dict get $reached $kind]]\t[join [dict get $worst $kind] \t]"
        } else {
            puts $kind_table "$kind\t$side\t0\t-\t-\t-"
        }
    }
}
close $kind_table

# Slack through each lane port, for the lane view check (checks/lane_view.py)
if {$mode eq "func"} { write_boundary }
puts "check: $top $mode at $corner: done"
