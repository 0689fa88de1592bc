# Layout settings of huaraz_sch, by stage

# Design and kit
set design huaraz_sch
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_tags {R L SL}
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x28}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef_pattern $platform/lef/asap7sc7p5t_28_%s_1x_220121a.lef
set macro_lef_pattern $platform/lef/%s.lef
set slow_lib_pattern $platform/lib/NLDM/asap7sc7p5t_%s_%sVT_SS_*.lib*
set fast_lib_pattern $platform/lib/NLDM/asap7sc7p5t_%s_%sVT_FF_*.lib*
set macro_lib_pattern $platform/lib/NLDM/%s.lib
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers {M2 M7}

# Floorplan
# Outline, fixed at RTL freeze. The specification derives it from the synthesized area at 54% utilization.
set die_area {0 0 157.248 248.4}
set core_margin 2.16
set core_area {2.16 2.16 155.088 246.24}
set utilization_band {53.0 55.0}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# Row pieces narrower than this beside a macro would get no tap, so they are dropped.
set row_min_width 14.0

# Macros
# Macro corners go on a 0.432 x 2.16 um lattice, where sites, rows and the M4 and M5 tracks meet.
set macro_grid {0.432 2.16}
# West-facing macros sit this far east of the lattice; see put_macro.
set west_pin_offset 0.024
set macro_halo 1.08
set pin_keepout 4.32
set side_channel 17.28
set stage_clearance 8.64
set pin_clearance 12.0

# Side that each macro's pin edge faces, first match wins
set macro_facing {
    u_stage*/u_ram_lo/u_mem   west
    u_stage*/u_ram_hi/u_mem   east
    u_kernel/u_desc/u_mem     east
    u_chq*/u_payload_*/u_mem  east
    u_chq*/u_open_row/u_mem   west
    u_throttle/u_table0/u_mem east
    u_throttle/u_table1/u_mem west
    u_ingress/u_rf_*/u_mem    west
    u_egress/u_rf_*/u_mem     west
}

# Pins
# Each group: ports, edge, layers in turn, and the stretch of the edge that they share.
# A stretch is a pair of fractions of the edge, "middle", or the extent of macros given by pattern.
set pin_groups {
    {host_req_*                   west  {M4}    u_ingress/*}
    {hclk                         west  {M4}    middle}
    {host_rsp_*                   west  {M4}    u_egress/*}
    {ch0_wdata*                   east  {M4 M6} u_stage0/*}
    {ch1_wdata*                   east  {M4 M6} u_stage1/*}
    {{ch0_cmd* ch0_cpl*}          east  {M4}    u_chq0/*}
    {{ch1_cmd* ch1_cpl*}          east  {M4}    u_chq1/*}
    {eng_*                        north {M5}    u_stage*/*}
    {mclk                         south {M5}    middle}
    {{mrst_n hrst_n scan_en scan_in*} south {M5} {0.15 0.45}}
    {scan_out*                    south {M5}    {0.55 0.85}}
}
set pin_tolerance 2.0

# Power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 21.6 2.0}
# M8 and M9 carry no signals: near the kit's 2 um width limit, 1.2 um apart (the wide-metal spacing is 1 um).
set m8_strap {1.8 1.2 6.0 1.0}
set m9_strap {1.8 1.2 6.0 1.0}
# Over each SRAM: M5 to its M4 pins, M6 and M7 up to the M8 straps, so an SRAM's current does not cross the
# core's M6 straps sideways to the sparse M7 straps.
set macro_strap {0.12 0.48 1.2 0.3}
set macro_m6_strap {0.288 0.36 2.7 0.3}
set macro_m7_strap {0.544 0.8 2.7 0.6}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan
set scan_max_chain 380
set synchronizers {u_sync_* u_*_sync}
set scan_chain_limit 400
set scan_place_density 0.60
set scan_strip 4.32

# Placement
set place_density 0.62
# Scripts of a grade's own, sourced after global placement
set place_steps {}
# Placement weight of a leaf clock gate's net, against 1 for every other net
set leaf_net_weight 1

# Clock tree
# The trunk runs north from the mclk pin on wide M7. Its last stage drives the stretch
# given as fractions of the core height, and each regional gate sits on that stretch at the point nearest its
# region. The stage count sets the arrival at the gates, 130 to 170 ps after the port at SS.
set trunk_layer M7
# M7 takes only the widths of its width table, which has no 0.064, so the trunk takes the next one up and the
# spacing that wide M7 needs (um).
set trunk_width 0.16
set trunk_spacing 0.072
set trunk_stages 8
set trunk_stretch {0.36 0.68}
set trunk_buffer BUFx12f_ASAP7_75t_R
set gate_clearance 1.08
# The ungated branch leaves the trunk through a buffer of about the gates' own delay at SS.
set ungated_buffer BUFx4_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
    BUFx24_ASAP7_75t_R}
set clock_layers {M6 M7}
set clock_max_skew 40
# Slew that the tree's leaves aim at on register clock pins (ps); empty for the libraries' own aim
set clock_leaf_slew {}
# Regional trees that end early are delayed at the root one buffer at a time, until their mean arrival is within
# the tolerance of the mean over all mclk registers (ps).
set balance_buffer BUFx4_ASAP7_75t_SL
set balance_tolerance 6.0
set clock_vt SL
set sram_leaf_buffer BUFx24_ASAP7_75t_SL
# SRAM clock pins come this much ahead of the registers that drive the SRAM (ps at SS).
set sram_clock_advance 40.0
set sram_feed_reach 40.0
set setup_margin 10
set hold_margin 5
# Scripts of a grade's own, sourced once the tree is timed, ahead of timing repair
set cts_steps {}
# Scripts of a grade's own, sourced just before the clock trees are built
set tree_steps {}
# Scripts of a grade's own, sourced by the ECO stage once its repair is done; each sets violations again
set eco_steps {}
# The kit's hold buffers are weak (xp67) cells, which the dont_use list bars with the others. Hold repair alone may use
# them: one gives the delay of three or four plain buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Percent of each slew limit kept in hand, since sign-off extracts afresh
set slew_margin 10
set sram_clock_pins {clk wclk rclk}

# Targets of the clock check (ps, %)
set gate_arrival {130 170}
set insertion_limit 350
set skew_limit 80
set port_spread_limit 25
set gated_share_floor 90

# Finishing
# Plain fillers of every Vt, since each row segment takes the implant of its neighbours. Decaps added after
# routing could break the spacing to wires already there, so none are used.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set layer_tech $platform/KLayout/asap7.lyt
set cell_gds_pattern $platform/gds/asap7sc7p5t_28_%s_220121a.gds

# Grade overrides
# A grade's build names its own settings file, which changes the values above and adds its own.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
