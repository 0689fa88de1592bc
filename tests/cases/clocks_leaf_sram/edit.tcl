# Leaf gate in front of the descriptor SRAM's clock pin
set block [ord::get_db_block]
set sram [$block findInst u_kernel.u_desc.u_mem]
if {![found $sram]} {
    error "no descriptor SRAM"
}

set regional [$block findInst u_clocking.u_gate_kernel.u_cell]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] u_kernel.u_leaf_desc.u_cell]
set pin [$sram findITerm clk]
set feed [$pin getNet]
[$gate findITerm CLK] connect $feed
[$gate findITerm ENA] connect [[$regional findITerm ENA] getNet]
[$gate findITerm SE] connect [[$regional findITerm SE] getNet]
set gated [new_net leaf_desc_clock]
[$gate findITerm GCLK] connect $gated
$pin disconnect
$pin connect $gated
$gate setLocation {*}[[[driver $feed] getInst] getLocation]
$gate setPlacementStatus PLACED
