# Netlist and estimated parasitics of a level

source flow/open.tcl
set out $::env(CHECK_OUT)
file mkdir $out

# The SPEF writer prices wires by layer, so a level without estimate layers
# in its settings is estimated on its own routing layers
if {![info exists SIGNAL_WIRE_LAYERS]} {
    set layers {}
    for {set n [string index $MIN_ROUTING_LAYER end]} {$n <= [string index $MAX_ROUTING_LAYER end]} {incr n} {
        lappend layers M$n
    }
    set_wire_rc -signal -layers $layers
}

# Write the placement estimate as SPEF, for timing flat across the levels
estimate_parasitics -placement -spef_file $out/$level.spef

# Leave the cells without logic (taps, end caps, fill) out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]] || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v
puts "check: $level netlist and estimated parasitics in $out"
