module huaraz_sch (hclk,
    mclk);
 input hclk;
 input mclk;

 wire mclk_leaf;
 wire chq0_clock;

 BUFx4_ASAP7_75t_SL clkbuf_0_mclk (.A(mclk),
    .Y(mclk_leaf));
 ICGx2_ASAP7_75t_SL \u_clocking.u_gate_chq0.u_cell  (.ENA(enable),
    .GCLK(chq0_clock),
    .SE(scan_en),
    .CLK(mclk_leaf));
 SDFHx1_ASAP7_75t_R \u_chq0.valid_q[0]$_DFFE_PP_  (.CLK(chq0_clock));
 SDFHx1_ASAP7_75t_R \u_chq0.valid_q[1]$_DFFE_PP_  (.CLK(chq0_clock));
 SDFHx1_ASAP7_75t_R \u_config.control_q[0]$_DFFE_PP_  (.CLK(mclk_leaf));
 SDFHx1_ASAP7_75t_R \u_ingress.write_bin[0]$_DFF_PN0_  (.CLK(hclk));
 SDFHx1_ASAP7_75t_R \u_ingress.write_bin[1]$_DFF_PN0_  (.CLK(hclk));
endmodule
