# Synthesis of a level with its inner stages kept for eqcheck

# The stages guide the proof and leave the netlist as tools/synth.tcl writes it
rename synthesize synthesize_netlist
proc synthesize {args} { synthesize_netlist {*}$args -stages $::env(EQUIV_STAGES) }
source tools/synth.tcl
