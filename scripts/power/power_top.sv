// Testbench wrapper that dumps the block's own nets for power
`timescale 1ns/1ps

module power_top;
  string vcd;

  huaraz_sch_tb bench ();

  initial begin
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(1, bench.dut);
    end
  end
endmodule
