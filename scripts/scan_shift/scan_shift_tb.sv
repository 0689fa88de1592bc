// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;
  import scan_shift_size::*;

  localparam real PERIOD_NS = 10.0;

  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [CYCLES];
  string file;

  // Functional inputs stay open, since with scan_en = 1 no flop reads them
  huaraz_sch dut (
    .mclk     (mclk),
    .hclk     (hclk),
    .mrst_n   (1'b1),
    .hrst_n   (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) begin
    mclk = ~mclk;
    hclk = ~hclk;
  end

  // Each falling edge reads every scan output and sets the next bit of every chain
  initial begin
    if (!$value$plusargs("patterns=%s", file)) begin
      $fatal(1, "no +patterns= file");
    end
    $readmemb(file, patterns);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $display("%0d %b", cycle, scan_out);
      scan_in = patterns[cycle];
      @(negedge mclk);
    end
    $display("scan shift done");
    $finish;
  end

endmodule
