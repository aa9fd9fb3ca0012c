# Floorplan

source flow/open.tcl
set stage_dir [file dirname $::env(FLOW_OUT)]

# Measure the netlist by unit, with the growth of the flops that become scan flops
set units {}
set macros {}
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros [format {{"name": %s, "master": "%s", "width": %.3f, "height": %.3f}} \
            [json_string [$inst getName]] [$master getName] [to_um [$master getWidth]] [to_um [$master getHeight]]]
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {[string index $unit 0] eq "_"} { set unit "" }
    dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $area : $area}]
    set twin [kit_scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin [[ord::get_db] findMaster $twin]
        set scan_growth [expr {$scan_growth + [to_um [$twin getWidth]] * [to_um [$twin getHeight]] - $area}]
    }
}
set measure [open $stage_dir/measure.json w]
puts $measure "\{\"units\": \{[join [lmap {unit area} $units { format {%s: %.3f} [json_string $unit] $area }] {, }]\},"
puts $measure " \"scan_growth\": $scan_growth, \"macros\": \[[join $macros {, }]\]\}"
close $measure

# Derive the outline and apply it
set outline [exec python3 flow/floorplan.py $level $stage_dir/measure.json]
set plan [open $stage_dir/outline.tcl w]
puts $plan $outline
close $plan
source $stage_dir/outline.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site $kit_site
source $kit_tracks

# Notch: no rows, no cells and no wires on any layer. Rows end a halo short
# of it, so that no sliver of rows is left between it and the macros below.
if {[info exists notch_box]} {
    lassign [lmap value $notch_box { um $value }] notch_x0 notch_y0 notch_x1 notch_y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $notch_y0 - [um $MACRO_HALO] || [$box xMax] <= $notch_x0} continue
        set site [$row getSite]
        set sites [expr {($notch_x0 - [$box xMin]) / [$site getWidth]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
        }
    }
    create_blockage -region $notch_box
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $notch_x1 $notch_y1
    }
    puts "flow: notch $notch_box blocked on every layer"
}

save_stage
