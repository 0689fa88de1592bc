# Leaf gates of register banks, sourced by the clock tree stage where tree_steps names it
# Each gate takes a leaf buffer's place: it moves to the middle of its registers, takes the size that drives them
# at a leaf's slew, and the builder treats it as a leaf of the regional tree. Its own net gets no tree.
set leaf_gate_cells [leaf_gates]
if {![llength $leaf_gate_cells]} {
    error "tree_steps names flow/leaf_gates.tcl, but the block has no leaf gates"
}
foreach inst $leaf_gate_cells {
    set registers [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    replace_cell [$inst getName] $leaf_gate_cell
    put $inst {*}[centroid $registers]
}
detailed_placement
mark_leaf_gates [lmap inst $leaf_gate_cells {$inst getName}]
puts "cts: [llength $leaf_gate_cells] leaf gates as $leaf_gate_cell, marked as leaves of the regional trees"
