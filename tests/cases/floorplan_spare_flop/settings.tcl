# A 40 x 60 um block with one FIFO regfile, one scan chain and two flops named as spares, one of a spare master

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {R}
set macro_masters {fakeregfile_32x46}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef_pattern $platform/lef/asap7sc7p5t_28_%s_1x_220121a.lef
set macro_lef_pattern $platform/lef/%s.lef
set signal_layers {M1 M7}
set utilization_band {4.0 8.0}
set die_area {0 0 40 60}
set core_margin 2.16
set core_area {2.16 2.16 37.84 57.84}
set tap_master TAPCELL_ASAP7_75t_R
set macro_halo 1.08
set pin_keepout 4.32
set pin_clearance 6.0
set macro_facing {
    u_egress/u_rf_*/u_mem west
}
set pin_groups {
    {rsp         west  {M4} u_egress/*}
    {{clk clk2}  south {M5} middle}
    {scan_in*    south {M5} {0.2 0.4}}
    {scan_out*   south {M5} {0.6 0.8}}
}
set pin_tolerance 2.0
set scan_chain_limit 400
set synchronizers {u_sync_* u_*_sync}
set spare_cells {INVx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
