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
# Leaves aim at 55 ps on the register clock pins. At the libraries' 33 ps the kernel's leaves drove 10 to 14
# registers and its tree took 158 cells against 78 at 55 ps, and the trees' cells drew 0.9 mW more at full load;
# 55 ps is about the largest register slew of the earlier layout of record (56.9 ps), whose trees met every target.
set clock_leaf_slew 55

# Power recovery after routing
# Cells are made smaller where setup keeps more than the margin at SS in the flow's extraction, which reads setup
# about 10 ps worse than sign-off's (A1: +25.4 ps against +35.5 ps). The recovery ends a little under its margin,
# and a round that ends under it after starting above it is taken back whole: with the routed block at +36.6 ps,
# margins of 25, 30 and 33 ps were all taken back. From under its margin the round mends the paths below it as it
# shrinks the rest, and stands: at 40 ps it resized 4,900 cells and ended at +37.6 ps.
lappend eco_steps flow/power_recovery.tcl
set recovery_share 100
set recovery_setup_margin 40
