# Lane abstract: a LEF and one timing view of each corner

set ::clock_tree_built 1
source flow/open.tcl
set views $::env(FLOW_OUT)

# The routed lane with its extracted wires, at this corner alone
read_spef [file join [file dirname [file dirname $::env(FLOW_IN)]] final ${level}_$corner.spef]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# State the constraints' clock-path slew limit on the clock pins. The view
# otherwise allows the slowest edge that the first cell behind each pin takes
# (about 320 ps), and the level above would be held to nothing tighter.
set sdc [open constraints/swi_common.sdc]
if {![regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} [read $sdc] -> clock_slew]} {
    error "no clock-path slew limit in constraints/swi_common.sdc"
}
close $sdc
set inputs [lmap port [all_inputs] { get_full_name $port }]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] in $inputs} { lappend clock_ports [get_full_name $source] }
    }
}
set lib [open $views/${level}_$corner.lib]
set lines [split [read $lib] "\n"]
close $lib
set port ""
set bounded 0
set lines [lmap line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} { set port $name }
    if {$port in $clock_ports && [regexp {^(\s*max_transition : )[0-9.]+;} $line -> head]} {
        set line "$head$clock_slew;"
        incr bounded
    }
    set line
}]
if {$bounded != [llength [lsort -unique $clock_ports]]} {
    error "clock-path slew stated on $bounded of the clock pins [lsort -unique $clock_ports]"
}
set lib [open $views/${level}_$corner.lib w]
puts -nonewline $lib [join $lines "\n"]
close $lib
puts "flow: $level view for $corner bounds [join [lsort -unique $clock_ports] {, }] to $clock_slew ps"
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Open the notch and the layers above the level's own in the abstract. The
# bloated abstract blocks the whole rectangle on every layer that the notch's
# blockage names, which would keep the chip's own cells and wires out of the
# notch and off the block.
set notch ""
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} { set notch $box }
}
if {$corner eq "ss" && $notch ne ""} {
    lassign [lmap value [list [$die xMax] [$die yMax] [$notch xMin] [$notch yMin]] { to_um $value }] die_x die_y notch_x notch_y
    set own_layers {}
    foreach layer [[$block getTech] getLayers] {
        lappend own_layers [$layer getName]
        if {[$layer getName] eq $MAX_ROUTING_LAYER} break
    }
    set lef [open $views/$level.lef]
    set text [read $lef]
    close $lef
    set full [format {RECT  0 0 %s %s ;} [expr {double($die_x)}] [expr {double($die_y)}]]
    set lines {}
    set layer ""
    set inside 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "OBS"} { set inside 1 }
        if {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            if {$layer in $own_layers} { lappend lines $line }
            continue
        }
        if {$inside && [regexp {^\s*RECT\s+0 0 (\S+) (\S+) ;} $line -> x y] && abs($x - $die_x) < 1e-3 && abs($y - $die_y) < 1e-3} {
            if {$layer in $own_layers} {
                lappend lines [format "     RECT  0 0 %.3f %.3f ;" $die_x $notch_y]
                lappend lines [format "     RECT  0 %.3f %.3f %.3f ;" $notch_y $notch_x $die_y]
            }
            continue
        }
        if {$inside && [string trim $line] eq "END"} { set inside 0 }
        lappend lines $line
    }
    set lef [open $views/$level.lef w]
    puts -nonewline $lef [join $lines "\n"]
    close $lef
    puts "flow: $level abstract open over the notch from [format %.3f $notch_x] [format %.3f $notch_y] and above $MAX_ROUTING_LAYER"
}
puts "flow: $level views for $corner written"
