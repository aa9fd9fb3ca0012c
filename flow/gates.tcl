# Clock gates and enable flops on fixed sites

# Place an instance on the free site nearest to a point and hold it there
proc place_firm {name x y} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set width [[$inst getMaster] getWidth]
    set target_x [um $x]
    set target_y [um $y]
    set rows [lsort -integer -index 0 [lmap row [$::block getRows] {
        list [expr {abs([[$row getBBox] yMin] - $target_y)}] $row
    }]]
    foreach entry [lrange $rows 0 20] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set taken {}
        foreach other [$::block getInsts] {
            if {[$other getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
            set obox [$other getBBox]
            if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
            lappend taken [list [$obox xMin] [$obox xMax]]
        }
        set start [expr {[$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 1200} {incr step} {
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                set free 1
                foreach span $taken {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set free 0; break }
                }
                if {!$free} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $candidate [$box yMin]
                $inst setPlacementStatus FIRM
                return [list [to_um $candidate] [to_um [$box yMin]]]
            }
        }
    }
    error "no free site for $name near $x $y"
}

# The one instance whose name, read without escapes, matches a pattern
proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
    return [lindex $found 0]
}

# Middle of the macros whose names start with a prefix
proc centre_of {prefix} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $prefix* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [to_um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [to_um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
