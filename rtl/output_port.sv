// ----------------------------------------------------------------------------
// output_port.sv : record byte port with forwarded clock
// ----------------------------------------------------------------------------

module output_port (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       output_enable,

  // record FIFO
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_last,
  output logic       byte_pop,

  // pads
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_last
);

  logic       divider_out;
  logic       divider_launch;
  logic       launch_clk;
  logic       slot;
  logic       send;
  logic       in_record;
  logic [7:0] stage_data;
  logic       stage_valid;
  logic       stage_last;

  // ---------------------------------------------------------------------------
  // Divide by four
  // ---------------------------------------------------------------------------

  // Two-stage Johnson counter: divider_out is high for two core periods, and
  // divider_launch follows it one core period later. Only chip reset stops it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider_out    <= 1'b0;
      divider_launch <= 1'b0;
    end else begin
      divider_out    <= !divider_launch;
      divider_launch <= divider_out;
    end
  end

  // The generated clocks are defined on these cells' outputs. In test mode
  // both carry core_clk.
  clock_mux u_out_clock_mux (
    .clk0    (divider_out),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (out_clk)
  );

  clock_mux u_launch_clock_mux (
    .clk0    (divider_launch),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (launch_clk)
  );

  // ---------------------------------------------------------------------------
  // Byte sequencer, core_clk
  // ---------------------------------------------------------------------------

  // The stage registers change on the core edge after out_clk falls, two core
  // periods clear of the launch edge on either side.
  assign slot     = !divider_out && divider_launch;
  assign send     = byte_valid && (in_record || output_enable);
  assign byte_pop = slot && send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record   <= 1'b0;
      stage_valid <= 1'b0;
      stage_data  <= 8'h00;
      stage_last  <= 1'b0;
    end else if (slot) begin
      stage_valid <= send;
      stage_data  <= send ? byte_data : 8'h00;
      stage_last  <= send && byte_last;
      if (send) begin
        in_record <= !byte_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output flops, out_launch_clk
  // ---------------------------------------------------------------------------

  // Cleared by chip reset alone: an OUTPUT reset clears the stage, which these
  // flops take at their next launch edge, so the pads change only there.
  always_ff @(posedge launch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'h00;
      out_last  <= 1'b0;
    end else begin
      out_valid <= stage_valid;
      out_data  <= stage_data;
      out_last  <= stage_last;
    end
  end

endmodule
