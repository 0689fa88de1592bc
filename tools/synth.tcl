# Synthesis of huaraz_sch with gatesyn at the SS corner
# gatesyn tools/synth.tcl RTL_LIST SDC OUT_DIR

lassign $argv rtl_list sdc out_dir
set top huaraz_sch
set_thread_count 8
file mkdir $out_dir

# Standard cells at SS in three flavours, then the SRAM macros, whose views are in ns
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
    lappend libraries $kit/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}
set handle [open $out_dir/liberty.txt w]
puts $handle [join $libraries \n]
close $handle

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan step can swap for SDFH. The thin xp and x1p
# cells are barred as in the platform. Flops stay RVT or LVT, and clock gates come only from the RTL.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    DFFHQN*_ASAP7_75t_SL
}

# Vt mix
# SLVT cells are priced up so that LVT and RVT take most of the logic and SLVT stays under 35% of cells.
set_layout_estimate -figures {leak_price 0.2}

# Registers as written
# Constant, equal and complementary registers are kept, at about 5% more cells, because the sign-off RTL check
# pairs registers by name and can't follow one that synthesis dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {mrst_n hrst_n}

# Sources
set rtl_files {}
set handle [open $rtl_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend rtl_files $line }
}
close $handle
read_rtl -top $top $rtl_files

# Constraints
# Port budgets count from the registers' clock, as at sign-off, so they go on virtual clocks here.
set port_clocks_virtual 1
read_sdc -read_dir /opt/signoff $sdc

# Clock gates as instantiated
set_dont_touch [get_cells -hierarchical *u_gate_*.u_cell]

synthesize -effort medium -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# Cell counts by kind and flavour
set total 0
set area 0.0
array set kind {flop 0 clock_gate 0 macro 0 logic 0}
array set flavour {RVT 0 LVT 0 SLVT 0 none 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr kind(macro)
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        incr kind(flop)
    } elseif {[string match ICG* $master]} {
        incr kind(clock_gate)
    } else {
        incr kind(logic)
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { incr flavour(SLVT) }
        *_ASAP7_75t_L  { incr flavour(LVT) }
        *_ASAP7_75t_R  { incr flavour(RVT) }
        default        { incr flavour(none) }
    }
}
set standard [expr {$total - $kind(macro)}]
set handle [open $out_dir/cell_counts.txt w]
puts $handle [format "%-12s %8s %7s" item cells share]
puts $handle [format "%-12s %8d" total $total]
foreach item {logic flop clock_gate macro} {
    puts $handle [format "%-12s %8d %6.1f%%" $item $kind($item) [expr {100.0 * $kind($item) / $total}]]
}
foreach item {RVT LVT SLVT} {
    puts $handle [format "%-12s %8d %6.1f%%" $item $flavour($item) [expr {100.0 * $flavour($item) / $standard}]]
}
puts $handle [format "%-12s %8.1f um2" area $area]
close $handle
