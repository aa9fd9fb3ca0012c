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

# Draw cells, macros, pins and the supply straps in the viewer, which renders offscreen
proc draw {path} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M1 M5 M6 M7} { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Instances/*" visible true
    save_image -width 1600 $path
}
gui::show "draw [file normalize $::env(FLOW_OUT)]" false
if {![file exists $::env(FLOW_OUT)]} { error "no picture written" }
