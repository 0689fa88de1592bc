// Four-state reset check of the top level, with no traffic
`timescale 1ns/1ps
module reset_x_tb;
  import huaraz_pkg::*;

  localparam real MCLK_NS = 1.1111;
  localparam real HCLK_NS = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 200;

  // Control outputs must be 0 or 1 from this many cycles of their clock after the later release onward
  localparam int KNOWN_FROM = 0;

  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic mrst_n = 1'b0;
  logic hrst_n = 1'b0;

  logic host_req_ready;
  logic host_rsp_valid;
  logic [RSP_W-1:0] host_rsp_hdr;
  logic ch0_cmd_valid;
  logic [63:0] ch0_cmd;
  logic [511:0] ch0_wdata;
  logic ch0_cpl_ready;
  logic ch1_cmd_valid;
  logic [63:0] ch1_cmd;
  logic [511:0] ch1_wdata;
  logic ch1_cpl_ready;
  logic eng_res_ready;

  // Valids low, readies low so that no handshake clears a register, data unknown
  huaraz_sch dut (
    .mclk           (mclk),
    .hclk           (hclk),
    .mrst_n         (mrst_n),
    .hrst_n         (hrst_n),
    .scan_en        (1'b0),
    .scan_in        (),
    .scan_out       (),
    .host_req_valid (1'b0),
    .host_req_ready (host_req_ready),
    .host_req_hdr   ('x),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (1'b0),
    .host_rsp_hdr   (host_rsp_hdr),
    .ch0_cmd_valid  (ch0_cmd_valid),
    .ch0_cmd_ready  (1'b0),
    .ch0_cmd        (ch0_cmd),
    .ch0_wdata      (ch0_wdata),
    .ch0_cpl_valid  (1'b0),
    .ch0_cpl_ready  (ch0_cpl_ready),
    .ch0_cpl_tag    ('x),
    .ch1_cmd_valid  (ch1_cmd_valid),
    .ch1_cmd_ready  (1'b0),
    .ch1_cmd        (ch1_cmd),
    .ch1_wdata      (ch1_wdata),
    .ch1_cpl_valid  (1'b0),
    .ch1_cpl_ready  (ch1_cpl_ready),
    .ch1_cpl_tag    ('x),
    .eng_res_valid  (1'b0),
    .eng_res_ready  (eng_res_ready),
    .eng_res_data   ('x),
    .eng_res_id     ('x)
  );

  always #(MCLK_NS / 2) mclk = ~mclk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  // Each reset is held for its minimum and released between edges
  realtime released = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge mclk);
    @(negedge mclk);
    mrst_n = 1'b1;
    if ($realtime > released) released = $realtime;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1'b1;
    if ($realtime > released) released = $realtime;
  end

  // First unknown of each output, as a time
  localparam int CONTROLS = 7;
  localparam int ITEMS = 10;
  string names [ITEMS] = '{"host_req_ready", "host_rsp_valid", "ch0_cmd_valid", "ch0_cpl_ready", "ch1_cmd_valid",
                           "ch1_cpl_ready", "eng_res_ready", "host_rsp_hdr", "ch0_cmd/ch0_wdata", "ch1_cmd/ch1_wdata"};
  realtime first_x [ITEMS];
  int checks [ITEMS];

  function automatic void note(int item, logic unknown);
    checks[item]++;
    if (unknown && first_x[item] == 0) first_x[item] = $realtime;
  endfunction

  function automatic bit due(real period);
    return mrst_n && hrst_n && $realtime >= released + KNOWN_FROM * period;
  endfunction

  // Outputs are sampled in the middle of each cycle of their clock
  always @(negedge hclk) begin
    if (due(HCLK_NS)) begin
      note(0, $isunknown(host_req_ready));
      note(1, $isunknown(host_rsp_valid));
      if (host_rsp_valid === 1'b1) note(7, $isunknown(host_rsp_hdr));
    end
  end

  always @(negedge mclk) begin
    if (due(MCLK_NS)) begin
      note(2, $isunknown(ch0_cmd_valid));
      note(3, $isunknown(ch0_cpl_ready));
      note(4, $isunknown(ch1_cmd_valid));
      note(5, $isunknown(ch1_cpl_ready));
      note(6, $isunknown(eng_res_ready));
      if (ch0_cmd_valid === 1'b1) note(8, $isunknown({ch0_cmd, ch0_wdata}));
      if (ch1_cmd_valid === 1'b1) note(9, $isunknown({ch1_cmd, ch1_wdata}));
    end
  end

  initial begin
    int passed;
    int failed;
    wait (mrst_n && hrst_n);
    repeat (RUN_CYCLES) @(posedge mclk);
    #1;
    foreach (names[item]) begin
      if (first_x[item] != 0) begin
        $display("FAIL %s unknown at %0.2f ns, %0.2f ns after release", names[item], first_x[item],
                 first_x[item] - released);
        failed++;
      end else if (item < CONTROLS && checks[item] == 0) begin
        $display("FAIL %s never checked", names[item]);
        failed++;
      end else begin
        $display("PASS %s %0d samples%s", names[item], checks[item], item >= CONTROLS ? " with valid = 1" : "");
        passed++;
      end
    end
    $display("reset-x run: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
