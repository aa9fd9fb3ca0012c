# Extraction settings

# Sign-off's extractor puts the coupling of a straight wire on its far node,
# where the router's spreads it along the wire, so sign-off reads coupled
# wires slower. Each level therefore extracts with the kit's rules scaled: the
# capacitance of each routing layer to sign-off's, and the resistance of all
# of them by one factor that gives the worst paths sign-off's wire delays.
# The values are derived in flow/README.rst.
set EXTRACTION_FACTORS {
    rorqual_swi {capacitance {M2 0.831 M3 0.929 M4 0.936 M5 0.935 M6 0.996 M7 1.049} resistance 1.16}
    swi_lane {capacitance {M2 0.869 M3 0.938 M4 0.944 M5 0.965} resistance 1.15}
}

# Write a copy of the rules with the level's factors
proc write_extraction_rules {source target factors} {
    set scales {}
    foreach {name factor} [dict get $factors capacitance] {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "extraction: $name is no routing layer" }
        dict set scales [$layer getRoutingLevel] [list $name $factor 0]
    }

    # Scale the last column, the resistance, of every row of a layer's
    # tables, and the two before it, coupling and fringe, outside its
    # RESOVER tables
    set in [open $source]
    set lines {}
    set metal 0
    set kind ""
    while {[gets $in line] >= 0} {
        if {[regexp {^Metal (\d+) (\S+)} $line -> metal kind]} {
        } elseif {[dict exists $scales $metal] && [llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
            lassign [dict get $scales $metal] name factor rows
            lassign $line spacing coupling fringe resistance
            if {$kind ne "RESOVER"} {
                set coupling [expr {$coupling * $factor}]
                set fringe [expr {$fringe * $factor}]
            }
            set resistance [expr {$resistance * [dict get $factors resistance]}]
            set line [format "%s %.6g %.6g %.6g" $spacing $coupling $fringe $resistance]
            dict set scales $metal [list $name $factor [incr rows]]
        }
        lappend lines $line
    }
    close $in

    # Stop on rules without a listed layer, which would extract unscaled
    dict for {metal entry} $scales {
        if {[lindex $entry 2] == 0} { error "extraction: no table of [lindex $entry 0] in $source" }
    }

    # Write under a name of this session, then rename, since sessions of one
    # level can run side by side
    set temporary $target.[pid]
    set out [open $temporary w]
    puts $out [join $lines \n]
    close $out
    file rename -force $temporary $target
}

# Point every extraction of the session at the copy
if {![dict exists $EXTRACTION_FACTORS $level]} { error "extraction: no factors for $level" }
set extraction_rules [file join $build_folder $level extraction.rules]
file mkdir [file dirname $extraction_rules]
write_extraction_rules $kit_rc_rules $extraction_rules [dict get $EXTRACTION_FACTORS $level]
set kit_rc_rules $extraction_rules
