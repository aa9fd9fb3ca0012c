# Scan flop swap

source flow/open.tcl

# Swap each plain flop for its scan twin in place: clock, data and output keep
# their nets, the scan enable joins scan_en, and the scan input waits for the
# chain stitching. Flops with an asynchronous reset have no twin and stay off
# the chains, and so do the first stages of the synchronizers, so that no
# chain ends on or passes through one.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set twin [kit_scan_twin [$master getName]]
    if {$twin eq "" || [string match $SYNC_FIRST_STAGE [$inst getName]]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "flow: $swapped flops swapped to scan flops, $kept sequential cells kept"

save_stage
