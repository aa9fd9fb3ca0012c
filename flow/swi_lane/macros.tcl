# swi_lane macro placement

source flow/open.tcl

# Counter macros: two columns of three, pins facing the logic column between them
set rams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x128"] { get_full_name $cell }]]
if {[llength $rams] != $MACRO_COLUMNS * $MACRO_ROWS} {
    error "expected [expr {$MACRO_COLUMNS * $MACRO_ROWS}] counter macros, found [llength $rams]"
}
lassign [[$block getCoreArea] ll] core_x0 core_y0
lassign [[$block getCoreArea] ur] core_x1 core_y1
set master [[$block findInst [lindex $rams 0]] getMaster]
set macro_width [to_um [$master getWidth]]
set macro_height [to_um [$master getHeight]]

# Stack the columns under the north strip, their origins on the 2.16 um grid that
# both the rows and the pin tracks of M4 fall on. A gap between stacked macros
# keeps the lowest pin of each clear of the obstruction of the one below.
set stack_top [expr {[to_um $core_y1] - $NORTH_STRIP}]
set pitch [expr {$macro_height + $MACRO_STACK_GAP}]
set stack_bottom [expr {floor(($stack_top - $MACRO_ROWS * $pitch + $MACRO_STACK_GAP) / 2.16) * 2.16}]
set west_x [to_um $core_x0]
set east_x [expr {[to_um $core_x1] - $macro_width}]
foreach name $rams {
    regexp {gen_ram\[([0-9]+)\]} $name -> index
    set column [expr {$index / $MACRO_ROWS}]
    set y [expr {$stack_bottom + ($index % $MACRO_ROWS) * $pitch}]
    if {$column == 0} {
        place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
    puts "flow: $name at [format %.2f [expr {$column == 0 ? $west_x : $east_x}]] [format %.2f $y]"
}

# Rows, taps and end caps around the macros
tapcell -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell -distance $TAP_DISTANCE \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

save_stage
