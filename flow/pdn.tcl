source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/1_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 straps are the block's supply pins, so the chip grid lands on them from above.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM grids
# Each SRAM's supply pins are M4 bars. M5 straps over the macro join them, and M6 and M7 straps over it take
# its current straight up to the M8 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
    -halo [expr {$macro_halo / 2}] -grid_over_boundary
foreach {layer strap} [list M5 $macro_strap M6 $macro_m6_strap M7 $macro_m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

write_stage 2_pdn
