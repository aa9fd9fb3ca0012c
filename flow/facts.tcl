# Facts of a stage for the floorplan checks

proc json_box {box} {
    format {[%.3f, %.3f, %.3f, %.3f]} [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

proc json_list {items} { return "\[[join $items {, }]\]" }

proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

proc write_facts {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    puts $out "\{"
    puts $out "  \"level\": \"$::level\", \"stage\": \"$::env(FLOW_STAGE)\","
    puts $out "  \"die\": [json_box [$block getDieArea]], \"core\": [json_box [$block getCoreArea]],"
    puts $out "  \"rows\": [llength [$block getRows]],"

    # Settings that the checks hold the layout to
    set settings {}
    foreach name {CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_PIN_LAYER TAP_DISTANCE} {
        lappend settings "\"$name\": \"[set ::$name]\""
    }
    puts $out "  \"settings\": \{[join $settings {, }]\},"

    # Instances: name, master, class, box, orientation, placement status
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind [expr {[string match fakeram* [$master getName]] ? "macro" : "block"}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            set kind fill
        } else {
            set kind cell
        }
        lappend rows [format {[%s, "%s", "%s", %s, "%s", "%s"]} \
            [json_string [$inst getName]] [$master getName] $kind \
            [json_box [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus]]
    }
    puts $out "  \"instances\": \[\n    [join $rows ",\n    "]\n  \],"

    # Ports with the layer and box of their pin
    set rows {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [format {["%s", %s]} [[$box getTechLayer] getName] [json_box $box]]
            }
        }
        lappend rows [format {[%s, "%s", "%s", %s]} [json_string [$bterm getName]] [$bterm getIoType] [$bterm getSigType] [json_list $shapes]]
    }
    puts $out "  \"ports\": \[\n    [join $rows ",\n    "]\n  \],"

    # Routing obstructions and placement blockages
    set rows {}
    foreach obstruction [$block getObstructions] {
        lappend rows [format {["%s", %s]} [[[$obstruction getBBox] getTechLayer] getName] [json_box [$obstruction getBBox]]]
    }
    puts $out "  \"obstructions\": [json_list $rows],"
    set rows {}
    foreach blockage [$block getBlockages] { lappend rows [json_box [$blockage getBBox]] }
    puts $out "  \"blockages\": [json_list $rows],"

    # Layers that carry supply wires
    set layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
            }
        }
    }
    puts $out "  \"supply_layers\": [json_list [lmap layer [dict keys $layers] { set _ \"$layer\" }]]"
    puts $out "\}"
    close $out
}
