# Leaf gate on eight row bits of channel queue 0's first entry, named as in the B0 netlist, with SE tied low
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_chq0/row_q\[[0-7]\]*} [plain_name $inst]]} {
        lappend registers $inst
    }
}
if {[llength $registers] != 8} {
    error "found [llength $registers] row register bits, not eight"
}

set regional [$block findInst u_clocking.u_gate_chq0.u_cell]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] \
    {u_chq0.g_leaf\[0\].u_leaf_location.u_cell}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] leaf_scan_tie]
set low [new_net leaf_scan_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] connect $low
[$gate findITerm CLK] connect [[[lindex $registers 0] findITerm CLK] getNet]
[$gate findITerm ENA] connect [[$regional findITerm ENA] getNet]
set gated [new_net leaf_location_clock]
[$gate findITerm GCLK] connect $gated
foreach inst $registers {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $gated
}
foreach cell [list $gate $tie] {
    $cell setLocation {*}[[lindex $registers 0] getLocation]
    $cell setPlacementStatus PLACED
}
