# Clock tree walks and figures

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_repeater {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }

# Clock gates, and the test muxes of the clocks, which the arrivals pass
proc is_clock_gate {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] || [string match *_mux.u_mux [$inst getName]]}
}

# Nets of a tree from its root through buffers and inverters, and through
# clock gates when asked
proc tree_nets {root {through_gates 0}} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} continue
            if {![is_repeater $inst] && !($through_gates && [is_clock_gate $inst])} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $nets
}

proc leaf_nets {root} {
    lmap net [tree_nets $root] {
        set ends 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![is_repeater [$iterm getInst]]} { incr ends }
        }
        if {!$ends} continue
        set net
    }
}

proc sta_pin {iterm} { sta::db_to_sta_pin $iterm }

# Latest arrival of a rising clock edge at each register, macro and block
# clock pin of a tree, through its clock gates or up to them
proc tree_arrivals {root {through_gates 1}} {
    set times {}
    foreach net [tree_nets $root $through_gates] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [is_repeater $inst] || ($through_gates && [is_clock_gate $inst])} continue
            if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} continue
            set time [scene_arrival [sta_pin $iterm] $::arrival_scene]
            if {$time ne ""} { lappend times $time }
        }
    }
    return $times
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Delay the trees that come early, with buffers ahead of the cell that drives
# each root, until each one's mean arrival lies within the tolerance of the
# target, or of the latest tree's where no target is given. A tree that comes
# later than the target stays as it is. Delay cells take the larger steps. The
# buffers are held once all are in, since a held cell takes no new neighbour.
proc balance_trees {roots cell tolerance {target ""} {through_gates 1}} {
    set means {}
    foreach root $roots { dict set means [$root getName] [mean [tree_arrivals $root $through_gates]] }
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set added {}
    foreach root $roots {
        set name [$root getName]
        set driver [[net_driver $root] getInst]
        set input [$driver findITerm [expr {[is_clock_gate $driver] ? "CLK" : "A"}]]
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        set count 0
        while {$target - [dict get $means $name] > $tolerance && $count < $::CLOCK_BALANCE_MOST} {
            set step_cell [expr {$target - [dict get $means $name] > $::CLOCK_DELAY_STEP_PS ? $::CLOCK_DELAY_CELL : $cell}]
            lappend added [insert_buffer -buffer_cell $step_cell -load_pins [list [sta_pin $input]] -buffer_name clk_balance \
                -net_name ${name}_balance -location [lmap v [$driver getLocation] { to_um $v }]]
            incr count
            estimate_parasitics -placement
            dict set means $name [mean [tree_arrivals $root $through_gates]]
        }
        $driver setDoNotTouch $held
        puts [format "flow: tree %s: mean arrival %.1f ps against %.1f ps, %d balancing buffers" \
            $name [dict get $means $name] $target $count]
    }
    foreach buffer $added { set_dont_touch $buffer }
}

# A buffer of the planned trunk at a point, driven from a net; returns the
# net that it drives
proc trunk_buffer {name cell x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm Y] connect $net
    lappend ::trunk_cells $name
    step_hook trunk_nets [list $input $net]
    return $net
}

# A buffer at the start where asked, then buffers at even steps of at most
# TRUNK_SPAN along a path through the given points, the last at its end, a tap
# buffer where a cell is given for it; returns the net that the last one drives
proc trunk_run {name input points {tap_cell ""} {start 1}} {
    set legs {}
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $leg]
        set length [expr {$length + $leg}]
    }
    set steps [expr {max(1, int(ceil($length / $::TRUNK_SPAN)))}]

    # Start with a buffer at a pin, so that the port's driver sees one input
    # and not the run's wire
    set net $input
    if {$start} {
        lassign $points x y
        set net [trunk_buffer ${name}_0 $::TRUNK_CELL $x $y $input]
    }
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        lassign [lrange $points end-1 end] x y
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 size
            if {$along <= $size + 1e-6} {
                set share [expr {$size > 0 ? $along / $size : 1.0}]
                set x [expr {$x0 + ($x1 - $x0) * $share}]
                set y [expr {$y0 + ($y1 - $y0) * $share}]
                break
            }
            set along [expr {$along - $size}]
        }
        if {$step == $steps && $tap_cell ne ""} {
            set net [trunk_buffer ${name}_tap $tap_cell $x $y $net]
        } else {
            set net [trunk_buffer ${name}_$step $::TRUNK_CELL $x $y $net]
        }
    }
    return $net
}

# Size each buffer inside the trunk, whose loads are trunk buffers alone, for
# the wire that it drives: the sum of the distances to its loads, with the
# smallest cell that reaches that far. Taps keep their cell.
proc size_trunk {cells} {
    set resized 0
    set sized 0
    foreach name $cells {
        set inst [$::block findInst $name]
        lassign [[$inst findITerm Y] getAvgXY] found x y
        set length 0.0
        set inside 1
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getInst] getName] ni $cells} { set inside 0 }
            lassign [$iterm getAvgXY] found load_x load_y
            set length [expr {$length + [to_um [expr {abs($load_x - $x) + abs($load_y - $y)}]]}]
        }
        if {!$inside} continue
        incr sized
        set chosen ""
        foreach {cell reach} $::TRUNK_REACH {
            if {$length <= $reach} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} { error [format "trunk buffer %s drives %.1f um, more than any cell reaches" $name $length] }
        if {[[$inst getMaster] getName] ne $chosen} {
            $inst swapMaster [[ord::get_db] findMaster $chosen]
            incr resized
        }
    }
    puts "flow: $resized of $sized trunk buffers resized for their wire"
}

# Move a pin to a net
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Latest arrival of a rising clock edge at a pin, over the clocks of one scene
proc scene_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set latest ""
    foreach {match late} [regexp -all -inline {\^\) r [-0-9.]+:([-0-9.]+)} $text] {
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    return $latest
}

# Scene whose arrivals the tree walks read: the session's first corner
set arrival_scene [lindex $corners 0]

# Late arrival of a clock's rising edge at a pin, in one scene
proc late_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

# Insertion and skew of each clock at the rising-edge registers that it
# reaches, as sign-off counts them without macros and dividers, latest edge at
# the slow corner with the SDC's derates, and the arrival at the loads of the
# clock's own port
proc clock_summary {label} {
    set figures {}
    set scene [lindex $::corners 0]

    # Registers that divide a clock come early by design and are no sinks
    set dividers {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        foreach source [get_property $clock sources] {
            foreach cell [get_fanin -to $source -flat -only_cells] { lappend dividers [get_full_name $cell] }
        }
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins {}
        set times {}
        foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_full_name $cell] in $dividers} continue
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
            set time [late_arrival $pin $name $scene]
            if {$time eq ""} continue
            lappend pins $pin
            lappend times $time
        }
        if {![llength $times]} continue
        set slews [lmap pin $pins { get_property $pin slew_max }]
        set entry [dict create min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times] \
            mean [mean $times] slew [tcl::mathfunc::max {*}$slews] registers [llength $times]]
        set port [$::block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
        if {$port ne "NULL"} {
            set loads [lmap iterm [[$port getNet] getITerms] { late_arrival [sta_pin $iterm] $name $scene }]
            dict set entry below_pin_mean [expr {[dict get $entry mean] - [mean $loads]}]
        }
        puts [format "flow: %s: %s insertion %.1f to %.1f ps, skew %.1f ps, clock pin slew up to %.1f ps, %d registers" \
            $label $name [dict get $entry min] [dict get $entry max] [expr {[dict get $entry max] - [dict get $entry min]}] \
            [dict get $entry slew] [dict get $entry registers]]
        dict set figures $name $entry
    }
    return $figures
}

# Clock figures as JSON, times in ps
proc write_clock_figures {figures path} {
    set rows {}
    dict for {name entry} $figures {
        lappend rows [format {"%s": {%s}} $name [join [lmap {key value} $entry {
            format {"%s%s": %.1f} $key [expr {$key in {registers} ? "" : "_ps"}] $value
        }] {, }]]
    }
    set out [open $path w]
    puts $out "\{[join $rows {, }]\}"
    close $out
}
