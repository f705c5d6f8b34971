// ----------------------------------------------------------------------------
// capture.sv : ADC word capture and crossing into core_clk
// ----------------------------------------------------------------------------

module capture (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        core_clk,
  input  logic        read_rst_n,

  input  logic [9:0]  adc_data_i,
  input  logic [9:0]  adc_data_q,
  input  logic        capture_enable,

  output logic [4:0]  fifo_count,
  input  logic        fifo_rd,
  output logic [19:0] fifo_rdata,
  output logic        overflow
);

  logic [19:0] sample;
  logic        enable_synced;
  logic        write_full;
  logic        overflow_toggle;
  logic        overflow_synced;
  logic        overflow_seen;

  // ADC word register, next to the macro
  always_ff @(posedge adc_clk) begin
    sample <= {adc_data_i, adc_data_q};
  end

  sync_bit u_enable_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (capture_enable),
    .q     (enable_synced)
  );

  adc_fifo u_fifo (
    .write_clk     (adc_clk),
    .write_rst_n   (adc_rst_n),
    .write_request (enable_synced),
    .write_data    (sample),
    .write_full    (write_full),
    .read_clk      (core_clk),
    .read_rst_n    (read_rst_n),
    .read_count    (fifo_count),
    .read_pop      (fifo_rd),
    .read_data     (fifo_rdata)
  );

  // ---------------------------------------------------------------------------
  // Overflow event into core_clk
  // ---------------------------------------------------------------------------

  // At most one drop per adc_clk period, and core_clk is about three times
  // faster, so every toggle is seen by the synchronizer.
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (enable_synced && write_full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  sync_bit u_overflow_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
    end
  end

  assign overflow = overflow_synced ^ overflow_seen;

endmodule
