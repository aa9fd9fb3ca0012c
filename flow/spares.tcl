# Spare cells

# Tree source of a register before the tree is built: the port or the cell
# that drives its clock net
proc spare_source {clock_pin} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [string map {\\ {}} [[$other getInst] getName]] }
    }
    return ""
}

proc spare_mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a spare with its centre at a point, for the legalizer to settle
proc spare_cell {name master x y} {
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $master $name]
    set x0 [expr {[um $x] - [$master getWidth] / 2}]
    set y0 [expr {[um $y] - [$master getHeight] / 2}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    lappend ::placed_at [list $inst $x0 $y0 [$inst getOrient]]
    return $inst
}

# Region of each tree source
set region_of [dict create]
foreach region $SPARE_REGIONS {
    foreach source [set SPARE_SOURCES_[string toupper $region]] { dict set region_of $source $region }
}

# Where global placement left each movable cell, to come back to once the
# spacing has been measured on a trial legalization
set placed_at {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lappend placed_at [list $inst {*}[$inst getLocation] [$inst getOrient]]
}

# Logic of each tile, and the registers of each region in it
set logic [dict create]
set registers [dict create]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[lsearch -exact $PHYSICAL_CELLS [$master getName]] >= 0} continue
    lassign [spare_centre $inst] x y
    set tile [list [expr {int(floor($x / $SPARE_TILE))}] [expr {int(floor($y / $SPARE_TILE))}]]
    dict lappend logic $tile [list $x $y]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ([$inst findITerm QN] eq "NULL" && [$inst findITerm Q] eq "NULL")} continue
    set source [spare_source $clock_pin]
    if {![dict exists $region_of $source]} continue
    dict lappend registers [list $tile [dict get $region_of $source]] [list $x $y [[$clock_pin getNet] getName]]
}

# Regions of a tile, the one with the most registers first
proc tile_regions {tile} {
    set counts {}
    foreach region $::SPARE_REGIONS {
        if {[dict exists $::registers [list $tile $region]]} {
            lappend counts [list $region [llength [dict get $::registers [list $tile $region]]]]
        }
    }
    return [lsort -integer -decreasing -index 1 $counts]
}

# Region of the nearest tile with registers
proc nearest_region {tile} {
    set best ""
    set best_distance inf
    foreach key [dict keys $::registers] {
        lassign $key other region
        set distance [expr {abs([lindex $other 0] - [lindex $tile 0]) + abs([lindex $other 1] - [lindex $tile 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $region
        }
    }
    return $best
}

# One group at the logic cell nearest each tile's centre, named after the
# tile's region, and one flop for each region with registers in the tile, at
# its register nearest the centre
# Point of a list nearest to the centre of a tile
proc nearest_point {points tile} {
    set x [expr {([lindex $tile 0] + 0.5) * $::SPARE_TILE}]
    set y [expr {([lindex $tile 1] + 0.5) * $::SPARE_TILE}]
    set best [lindex $points 0]
    foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
            set best $point
        }
    }
    return [lrange $best 0 1]
}

set groups {}
set flops {}
dict for {tile points} $logic {
    lassign [nearest_point $points $tile] x y
    set regions [tile_regions $tile]
    set region [expr {[llength $regions] ? [lindex $regions 0 0] : [nearest_region $tile]}]
    lappend groups [list $region $x $y]
    foreach pair $regions {
        set own [dict get $registers [list $tile [lindex $pair 0]]]
        set nets {}
        foreach register $own { dict incr nets [lindex $register 2] }
        set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $nets] 0]
        lassign [nearest_point $own $tile] x y
        lappend flops [list [lindex $pair 0] $x $y $net [llength $own]]
    }
}

# Top up each region to the groups and flops of the planned fix, in its
# tiles with the most registers, one step apart so that they do not stack
foreach region $SPARE_REGIONS {
    set own [lsort -integer -decreasing -index 4 [lsearch -all -inline -index 0 $flops $region]]
    if {![llength $own]} { error "spare region $region has no registers" }
    set have_groups [llength [lsearch -all -index 0 $groups $region]]
    set have_flops [llength $own]
    for {set extra 0} {$have_groups + $extra < $SPARE_MIN_GROUPS} {incr extra} {
        lassign [lindex $own [expr {$extra % [llength $own]}]] - x y
        lappend groups [list $region [expr {$x + 2.0 * ($extra / [llength $own] + 1)}] $y]
    }
    for {set extra 0} {$have_flops + $extra < $SPARE_MIN_FLOPS} {incr extra} {
        lassign [lindex $own [expr {$extra % [llength $own]}]] - x y net count
        lappend flops [list $region [expr {$x - 2.0 * ($extra / [llength $own] + 1)}] $y $net $count]
    }
}

# Gates and tie cells of each group, every gate input tied low and every
# output open, held from repair and buffer removal
set number 0
set held {}
set tie_nets {}
foreach group $groups {
    lassign $group region x y
    set prefix spare_${region}_g$number
    set low [spare_cell ${prefix}_tielo_0 $SPARE_TIE_LOW $x $y]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$low findITerm L] connect $low_net
    lappend tie_nets $low_net
    set high [spare_cell ${prefix}_tiehi_0 $SPARE_TIE_HIGH $x $y]
    lappend held $low $high
    foreach {type master count} $SPARE_GATES {
        for {set index 0} {$index < $count} {incr index} {
            set gate [spare_cell ${prefix}_${type}_$index $master $x $y]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low_net }
            }
            lappend held $gate
        }
    }
    incr number
}

# Spare flops on the region's tree and the scan enable, D tied low; the
# chains take them in when they are stitched next. Regions with falling-edge
# registers get a falling-edge flop beside each rising one.
proc spare_flop {region x y net} {
    global block SPARE_TIE_LOW SPARE_FLOP SPARE_FALL_FLOP SPARE_FALL_REGIONS scan_enable held tie_nets tie_index
    set prefix spare_${region}_f$tie_index
    set low [spare_cell ${prefix}_tielo_0 $SPARE_TIE_LOW $x $y]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$low findITerm L] connect $low_net
    lappend held $low
    lappend tie_nets $low_net
    set kinds [list flop $SPARE_FLOP]
    if {$region in $SPARE_FALL_REGIONS} { lappend kinds flopn $SPARE_FALL_FLOP }
    foreach {type master} $kinds {
        set inst [spare_cell ${prefix}_${type}_0 $master $x $y]
        [$inst findITerm CLK] connect [$block findNet $net]
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable
    }
    incr tie_index
}
set enable_held [$scan_enable isDoNotTouch]
$scan_enable setDoNotTouch 0
set tie_index 0
foreach flop $flops {
    lassign $flop region x y net
    spare_flop $region $x $y $net
}

# Every register within SPARE_FLOP_REACH of a spare flop of its region on a
# trial legalization. Global placement leaves cells on macro halos, by the
# die's edge and in full fences, and legalization moved registers up to 38 um
# and spare flops up to 32 um from there (the top, route-r23). A register
# beyond the reach gets a flop of its own at its legal place, the farthest
# first, and the round repeats until none is left. The reach leaves the later
# stages' movement to the 40 um of the plan. Every cell then goes back to
# where global placement left it, or a spare to where it was made, so that
# placement goes on as without the trial. The falling-edge flop of a pair
# stands beside the rising one.
proc spare_places {} {
    set places [dict create]
    set registers [dict create]
    foreach inst [$::block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ([$inst findITerm QN] eq "NULL" && [$inst findITerm Q] eq "NULL")} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match spare_* $name]} {
            if {[regexp {^spare_(.+)_f\d+_flop_0$} $name - region]} { dict lappend places $region [spare_centre $inst] }
            continue
        }
        set source [spare_source $clock_pin]
        if {![dict exists $::region_of $source]} continue
        dict lappend registers [dict get $::region_of $source] [list {*}[spare_centre $inst] [[$clock_pin getNet] getName]]
    }
    list $places $registers
}
proc spare_distance {x y points} {
    set best inf
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}
set reach_flops 0
for {set round 1} {1} {incr round} {
    detailed_placement
    lassign [spare_places] places own_registers
    set added 0
    set worst 0.0
    foreach region $SPARE_REGIONS {
        set points {}
        if {[dict exists $places $region]} { set points [dict get $places $region] }
        set own {}
        if {[dict exists $own_registers $region]} { set own [dict get $own_registers $region] }
        set far {}
        foreach register $own {
            set distance [spare_distance {*}[lrange $register 0 1] $points]
            set worst [expr {max($worst, $distance)}]
            if {$distance > $SPARE_FLOP_REACH} { lappend far [list {*}$register $distance] }
        }
        foreach register [lsort -real -decreasing -index 3 $far] {
            lassign $register x y net
            if {[spare_distance $x $y $points] <= $SPARE_FLOP_REACH} continue
            spare_flop $region $x $y $net
            lappend points [list $x $y]
            incr added
        }
    }
    puts "flow: spare flops, round $round: registers at most [format %.1f $worst] um from one, $added added"
    if {!$added} break
    if {$round == 4} { error "spare flops: registers still beyond $SPARE_FLOP_REACH um after $round rounds" }
    incr reach_flops $added
}
foreach place $placed_at {
    lassign $place inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
$scan_enable setDoNotTouch $enable_held
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "flow: [llength $groups] spare groups and [expr {[llength $flops] + $reach_flops}] spare flops in [llength $SPARE_REGIONS] regions, $reach_flops of them for the reach"
