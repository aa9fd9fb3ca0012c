# Pin placement

source flow/open.tcl
set stage_dir [file dirname $::env(FLOW_OUT)]

# The plan gives a layer and a place on the die edge to every port
set plan [exec python3 flow/pins.py $level [file rootname $::env(FLOW_IN)].facts.json]
set places {}
foreach line [split $plan \n] {
    if {[llength $line] == 4} { dict set places [lindex $line 0] [lrange $line 1 3] }
}
set placed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $places $name]} { error "the pin plan has no place for $name" }
    lassign [dict get $places $name] layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
}
puts "flow: $placed pins placed"

save_stage
