// ----------------------------------------------------------------------------
// scan_en_tb.sv : the chip bench with its scan_en port driven
// ----------------------------------------------------------------------------

// The chip bench ties the scan_en pad to 0 and never reaches into the chip.
// With +scan_en_check this top forces the chip's scan_en port to the bench's
// scan_en_level, which the bench's scan_en check raises for eight clocks
// (Tukuche-PS Chip Testbench, section 8.3). Without the plusarg it is the
// chip bench unchanged.

`timescale 1ns/1ps

module scan_en_tb;

  tukuche_tb bench ();

  initial
    if ($test$plusargs("scan_en_check"))
      force bench.dut.scan_en = bench.scan_en_level;

endmodule
