# Leaf gate on eight bits of the result input register, whose D takes the engine's result port through its hold mux
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_kernel/result_data\[[0-7]\]*} [plain_name $inst]]} {
        lappend registers $inst
    }
}
if {[llength $registers] != 8} {
    error "found [llength $registers] result register bits, not eight"
}

set regional [$block findInst u_clocking.u_gate_kernel.u_cell]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] u_kernel.u_leaf_result.u_cell]
[$gate findITerm CLK] connect [[[lindex $registers 0] findITerm CLK] getNet]
[$gate findITerm ENA] connect [[$regional findITerm ENA] getNet]
[$gate findITerm SE] connect [[$regional findITerm SE] getNet]
set gated [new_net leaf_result_clock]
[$gate findITerm GCLK] connect $gated
foreach inst $registers {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $gated
}
$gate setLocation {*}[[lindex $registers 0] getLocation]
$gate setPlacementStatus PLACED
