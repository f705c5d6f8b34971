// ----------------------------------------------------------------------------
// compare_tb.sv : chip testbench with a trace of the compared ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module compare_tb;

  tukuche_tb bench ();

  // ==========================================================================
  // Compared ports
  // ==========================================================================

  wire        clk               = bench.dut.u_search.clk;

  wire        det_valid         = bench.dut.u_search.det_valid;
  wire [2:0]  det_channel       = bench.dut.u_search.det_channel;
  wire [8:0]  det_tag           = bench.dut.u_search.det_tag;
  wire [2:0]  det_bin           = bench.dut.u_search.det_bin;
  wire [15:0] det_peak          = bench.dut.u_search.det_peak;
  wire [15:0] det_mean          = bench.dut.u_search.det_mean;
  wire [31:0] sts_hyp_count     = bench.dut.u_search.sts_hyp_count;
  wire        sts_task_overflow = bench.dut.u_search.sts_task_overflow;

  wire        smp_valid         = bench.dut.u_channelizer.smp_valid;
  wire [2:0]  smp_channel       = bench.dut.u_channelizer.smp_channel;
  wire [8:0]  smp_tag           = bench.dut.u_channelizer.smp_tag;
  wire [7:0]  smp_i             = bench.dut.u_channelizer.smp_i;
  wire [7:0]  smp_q             = bench.dut.u_channelizer.smp_q;

  // ==========================================================================
  // Trace
  // ==========================================================================

  // One line per clock in which a port changed: the clocks since the
  // previous line, then a letter and a hex value per changed port.  The
  // hypothesis count is written as its increment, modulo 2^32.
  integer      file;
  string       trace_name;
  longint      clocks = 0;
  longint      written = 0;
  bit          started = 0;

  logic        det_valid_q;
  logic [2:0]  det_channel_q;
  logic [8:0]  det_tag_q;
  logic [2:0]  det_bin_q;
  logic [15:0] det_peak_q;
  logic [15:0] det_mean_q;
  logic [31:0] sts_hyp_count_q;
  logic        sts_task_overflow_q;
  logic        smp_valid_q;
  logic [2:0]  smp_channel_q;
  logic [8:0]  smp_tag_q;
  logic [7:0]  smp_i_q;
  logic [7:0]  smp_q_q;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "compare_tb: no +trace= file");
    file = $fopen(trace_name, "w");
    if (file == 0)
      $fatal(1, "compare_tb: cannot write %s", trace_name);
    $fwrite(file, "# letters V C T B P M H O det_valid det_channel det_tag det_bin det_peak det_mean ");
    $fwrite(file, "sts_hyp_count(increment) sts_task_overflow, v c t i q smp_valid smp_channel smp_tag smp_i smp_q\n");
  end

  always @(posedge clk)
    clocks++;

  // Ports are read at the falling edge, half a period after the rising
  // edge that registered them, so that no read races the clock tree.
  always @(negedge clk) begin
    string line;
    line = "";
    if (!started || det_valid != det_valid_q)
      line = {line, $sformatf(" V%0h", det_valid)};
    if (!started || det_channel != det_channel_q)
      line = {line, $sformatf(" C%0h", det_channel)};
    if (!started || det_tag != det_tag_q)
      line = {line, $sformatf(" T%0h", det_tag)};
    if (!started || det_bin != det_bin_q)
      line = {line, $sformatf(" B%0h", det_bin)};
    if (!started || det_peak != det_peak_q)
      line = {line, $sformatf(" P%0h", det_peak)};
    if (!started || det_mean != det_mean_q)
      line = {line, $sformatf(" M%0h", det_mean)};
    if (!started)
      line = {line, $sformatf(" H%0h", sts_hyp_count)};
    else if (sts_hyp_count != sts_hyp_count_q)
      line = {line, $sformatf(" H%0h", sts_hyp_count - sts_hyp_count_q)};
    if (!started || sts_task_overflow != sts_task_overflow_q)
      line = {line, $sformatf(" O%0h", sts_task_overflow)};
    if (!started || smp_valid != smp_valid_q)
      line = {line, $sformatf(" v%0h", smp_valid)};
    if (!started || smp_channel != smp_channel_q)
      line = {line, $sformatf(" c%0h", smp_channel)};
    if (!started || smp_tag != smp_tag_q)
      line = {line, $sformatf(" t%0h", smp_tag)};
    if (!started || smp_i != smp_i_q)
      line = {line, $sformatf(" i%0h", smp_i)};
    if (!started || smp_q != smp_q_q)
      line = {line, $sformatf(" q%0h", smp_q)};

    if (line.len() > 0) begin
      $fwrite(file, "%0d%s\n", clocks - written, line);
      written = clocks;
    end

    started = 1;
    det_valid_q = det_valid;
    det_channel_q = det_channel;
    det_tag_q = det_tag;
    det_bin_q = det_bin;
    det_peak_q = det_peak;
    det_mean_q = det_mean;
    sts_hyp_count_q = sts_hyp_count;
    sts_task_overflow_q = sts_task_overflow;
    smp_valid_q = smp_valid;
    smp_channel_q = smp_channel;
    smp_tag_q = smp_tag;
    smp_i_q = smp_i;
    smp_q_q = smp_q;
  end

  // Only a run that reaches $finish closes its trace with this line
  final begin
    $fwrite(file, "end %0d\n", clocks);
    $fclose(file);
  end

endmodule
