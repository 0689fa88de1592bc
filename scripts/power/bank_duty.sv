// Testbench wrapper for the bank table: the released bench run around the flattened A1 design, into which
// scripts/power/banks.py has added a tap on every bank's enable and clock; dumps only the taps and mclk.
`timescale 1ns/1ps

module bank_duty_top;
  string vcd;

  huaraz_sch_tb bench ();

  initial begin
    if ($value$plusargs("duty_vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(0, bench.dut.mclk, bench.dut.bank_en_tap, bench.dut.bank_clk_tap);
    end
  end
endmodule
