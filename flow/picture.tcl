# Layout picture of a placed level

source flow/kit.tcl
set level $::env(FLOW_LEVEL)
source flow/settings.tcl
source flow/$level/settings.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach macro $kit_macros { read_lef [kit_macro_lef $macro] }
source flow/blocks.tcl
foreach {block folder} $block_views { read_lef $folder/$block.lef }
read_def $::env(FLOW_DEF)

# Draw the instances offscreen with every layer hidden, so that neither the
# supply grid nor the routing covers the cells. Each macro master gets a
# highlight colour of its own and the clock trunk is red. The viewer draws a
# highlighted net one pixel wide, so flow/thumbnail.py widens the red lines.
proc draw {path} {
    set block [ord::get_db_block]
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/*" visible false

    # Colour the macros by master
    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![dict exists $groups [$master getName]]} { dict set groups [$master getName] [dict size $groups] }
        gui::highlight_inst [$inst getName] [dict get $groups [$master getName]]
    }
    puts "picture: macro colours $groups"

    # Mark the clock inputs, the trunk runs of flow/clock_tree.tcl and their balancing nets
    set count 0
    foreach net [$block getNets] {
        set input [expr {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]]}]
        if {$input || [regexp {^(trunk|clk_tap|clk_sensor|clk_test)_} [$net getName]]} {
            gui::highlight_net [$net getName] 4
            incr count
        }
    }
    puts "picture: $count trunk nets in red"

    # Draw at 5 pixels per um. At 3.5 the viewer left the standard cells out,
    # because their rows came to less than a pixel.
    set die [$block getDieArea]
    set width [expr {min(7200, round(5.0 * [$die dx] / [$block getDbUnitsPerMicron]))}]
    save_image -width $width $path
}
gui::show "draw [file normalize $::env(FLOW_OUT)]" false
if {![file exists $::env(FLOW_OUT)]} { error "no picture written" }
