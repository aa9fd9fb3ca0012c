# Scan chain stitching

set scan_dir [file join [file dirname [file dirname $::env(FLOW_OUT)]] scan]
file mkdir $scan_dir

# Clock source of a register: the cell or port that drives its clock net, through buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# List the scan flops and the scan ports for the chain planner
set rows {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend rows [format {{"name": %s, "x": %.3f, "y": %.3f, "edge": "%s", "source": %s}} \
        [json_string [$inst getName]] [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] [expr {[string match SDFL* $master] ? "fall" : "rise"}] \
        [json_string [clock_source [$inst findITerm CLK]]]]
}
set ports {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    lassign [pin_centre $bterm] x y
    lappend ports [format {%s: {"x": %.3f, "y": %.3f}} [json_string [$bterm getName]] $x $y]
}
set list_file [open $scan_dir/flops.json w]
puts $list_file "\{\"flops\": \[\n[join $rows ",\n"]\n\],\n\"ports\": \{[join $ports {, }]\}\}"
close $list_file
puts [exec python3 flow/scan_chains.py $level $scan_dir/flops.json $scan_dir/order.txt $scan_dir/chains.json]

# Net of a pin, made when the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# End a chain at its scan_out port: the port's buffer takes the last flop's
# output through a buffer beside that flop, so that the flop, the CFG_CLK
# divider among them, does not drive the long way to the pin
proc end_chain {chain net last} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::SCAN_END_CELL] scan_end_$chain]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block scan_end_${chain}_net]
    [$buffer findITerm Y] connect $net
    set port_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$buffer getName], not by a port buffer"
        }
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        return $old
    }
    error "scan_out\[$chain\] has no driver"
}

# Stitch each chain in the planned order
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set order [open $scan_dir/order.txt]
set chain ""
set stitched 0
set old_drivers {}
proc close_chain {} {
    global chain net old_drivers last_inst
    if {$chain ne ""} { lappend old_drivers [end_chain $chain $net $last_inst] }
}
while {[gets $order line] >= 0} {
    lassign $line kind name clock_of
    switch $kind {
        chain {
            close_chain
            set chain $name
            set bterm [$block findBTerm "scan_in\[$chain\]"]
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$chain\]"]
                $bterm connect $net
            }
        }
        flop {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $net
            set net [pin_net [$inst findITerm QN] scan_${chain}_$stitched]
            set last_inst $inst
            incr stitched
        }
        lockup {
            # Lockup latch beside the last flop of the group before it, on that flop's clock
            set clock_flop [$block findInst $clock_of]
            set latch [odb::dbInst_create $block $lockup_master $name]
            $latch setLocation {*}[$clock_flop getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$clock_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            set last_inst $latch
        }
    }
}
close $order
close_chain

# Remove the tie cells that held the scan outputs low, once nothing else uses them
foreach old [lsort -unique $old_drivers] {
    if {[llength [$old getITerms]] != 1 || [llength [$old getBTerms]] != 0} continue
    set tie [[lindex [$old getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
}
global_connect
puts "flow: $stitched scan flops stitched into chains, order in $scan_dir/chains.json"
