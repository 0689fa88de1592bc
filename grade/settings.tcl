# Layout settings of grade 8000, over those of flow/settings.tcl

# Spare cells
# About one group every 30 um: five columns and eight rows over the core. The kit has no 2:1 multiplexer cell, so
# the second AO22 stands for one (with an inverter of the group on its select).
set spare_grid {5 8}
set spare_cells {
    INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AO22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clearance 2.0
set spare_reach 40
lappend place_steps flow/spares.tcl

# Hold at the roots of scan_en and mrst_n
# scan_en gets hold cells at its root until its tree has the margin and a few ps more at FF in shift. mrst_n gets
# one cell ahead of its synchronizer, paid from the reset ports' 1.0 ns bound.
set scan_en_port_buffer BUFx12f_ASAP7_75t_R
set scan_en_hold_cell HB4xp67_ASAP7_75t_R
set scan_en_hold_extra 5
set scan_en_hold_limit 8
set reset_hold_cell HB1xp67_ASAP7_75t_R
lappend cts_steps flow/root_holds.tcl

# Clock trees
# A tighter bound than 1.0's 40 ps on the skew that the builder may spend inside each tree. At 40 the output
# registers of channel queue 0 came 23.9 ps after the mean of all mclk registers, against the 25 ps allowed. At 25
# the port spread is 22.2 ps, and 15 gave the same trees.
set clock_max_skew 25
