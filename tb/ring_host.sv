// ----------------------------------------------------------------------------
// ring_host.sv : register ring host driver
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_host (
  input  logic ring_clk,
  input  logic rst_n,
  output logic ring_in,
  input  logic chip_out,
  input  logic ring_return
);

  import tukuche_tb_pkg::*;

  real drive_delay_ns = 20.0;

  initial ring_in = 1'b1;

  always @(posedge rst_n)
    ring.release_edge = ring.edges;

  // Sampling and driving in one process, so that the edge count is never
  // raced. A test that waits on ring_stepped sees the state after the step.
  always @(posedge ring_clk) begin
    logic value;
    value = ring.edge_step(rst_n, chip_out, ring_return, $realtime);
    if (ring_noise)
      value = 1'($urandom_range(1));
    ring_in <= #(drive_delay_ns) value;
    ring_step_ps = now_ps();
    -> ring_stepped;
  end

endmodule
