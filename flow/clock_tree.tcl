# Clock tree walks and figures

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_repeater {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }

# Nets of a tree from its root through buffers and inverters
proc tree_nets {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_repeater $inst]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $nets
}

# Pins at the ends of a tree: registers, gates, macros and ports' cells
proc tree_sinks {root} {
    set sinks {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [is_repeater [$iterm getInst]]} continue
            lappend sinks $iterm
        }
    }
    return $sinks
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

# Latest arrival of a rising clock edge at each register clock pin of a tree
proc tree_arrivals {root} {
    set times {}
    foreach iterm [tree_sinks $root] {
        if {![[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} continue
        set time [get_property [sta_pin $iterm] arrival_max_rise]
        if {$time ne ""} { lappend times $time }
    }
    return $times
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Delay the trees that come early, with buffers at their roots, until each
# one's mean arrival lies within the tolerance of the latest tree's. The
# buffers are held once all are in, since a held cell takes no new neighbour.
proc balance_trees {roots cell tolerance} {
    set means {}
    foreach root $roots { dict set means [$root getName] [mean [tree_arrivals $root]] }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added {}
    foreach root $roots {
        set name [$root getName]
        set count 0
        while {$target - [dict get $means $name] > $tolerance && $count < 8} {
            set driver [[net_driver $root] getInst]
            set loads [lmap iterm [$root getITerms] {
                if {[$iterm isOutputSignal]} continue
                sta_pin $iterm
            }]
            lappend added [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name clk_balance \
                -net_name ${name}_balance -location [lmap v [$driver getLocation] { to_um $v }]]
            incr count
            estimate_parasitics -placement
            dict set means $name [mean [tree_arrivals $root]]
        }
        puts [format "flow: tree %s: mean arrival %.1f ps, %d balancing buffers" $name [dict get $means $name] $count]
    }
    foreach buffer $added { set_dont_touch $buffer }
}

# Insertion and skew of each clock at the rising-edge registers that sign-off
# counts, latest edge at the slow corner with the SDC's derates
proc clock_summary {label} {
    set figures {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins {}
        dict for {corner latencies} [::clock_arrival::sinks $name] {
            foreach pin [dict keys $latencies] { dict set pins $pin 1 }
        }
        if {![dict size $pins]} continue
        set times [lmap pin [dict keys $pins] { get_property $pin arrival_max_rise }]
        set slews [lmap pin [dict keys $pins] { get_property $pin slew_max }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set slew [tcl::mathfunc::max {*}$slews]
        puts [format "flow: %s: %s insertion %.1f to %.1f ps, skew %.1f ps, clock pin slew up to %.1f ps, %d registers" \
            $label $name $low $high [expr {$high - $low}] $slew [dict size $pins]]
        dict set figures $name [list $low $high $slew]
    }
    return $figures
}
