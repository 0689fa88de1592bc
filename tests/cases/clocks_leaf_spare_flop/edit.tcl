# Leaf gate on eight row bits of channel queue 1 and a spare flop
# The spare flop is made here, since 1.0 has no spares.
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_chq1/row_q\[[0-7]\]*} [plain_name $inst]]} {
        lappend registers $inst
    }
}
if {[llength $registers] != 8} {
    error "found [llength $registers] row register bits, not eight"
}
set spare [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] spare_leaf_8]
lappend registers $spare

set regional [$block findInst u_clocking.u_gate_chq1.u_cell]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] \
    {u_chq1.g_leaf\[0\].u_leaf_location.u_cell}]
[$gate findITerm CLK] connect [[[lindex $registers 0] findITerm CLK] getNet]
[$gate findITerm ENA] connect [[$regional findITerm ENA] getNet]
[$gate findITerm SE] connect [[$regional findITerm SE] getNet]
set gated [new_net leaf_location_clock]
[$gate findITerm GCLK] connect $gated
foreach inst $registers {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $gated
}
foreach cell [list $gate $spare] {
    $cell setLocation {*}[[lindex $registers 0] getLocation]
    $cell setPlacementStatus PLACED
}
