# Layout settings of grade 8000 revision B0, over those of the grade
source grade/settings.tcl

# Placement
# By their data alone a bank's registers spread over 25 um on average, and a gate that drives them is slower than
# a leaf buffer, so the builder gives every other register of the region a stage more. At 3 the spread is 19 um.
# At 6 it is 13 um, but the builder's leaves then drive 8 or 9 registers and the trees take 40% more cells.
set leaf_net_weight 3

# Clock trees
lappend tree_steps flow/leaf_gates.tcl
set leaf_gate_cell ICGx8DC_ASAP7_75t_R

# Power recovery after routing
# Cells are made smaller where setup keeps the grade's margin of 35 ps at SS in sign-off. The flow's extraction
# reads setup about 10 ps worse than sign-off's (A1: +25.4 ps against +35.5 ps), so 25 ps would do, but the
# recovery ends a little under its margin, and a round that ends under it is taken back whole (at 25 and 28 ps
# here). At 30 ps the round stands.
lappend eco_steps flow/power_recovery.tcl
set recovery_share 100
set recovery_setup_margin 30
