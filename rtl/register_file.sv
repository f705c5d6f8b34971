// ----------------------------------------------------------------------------
// register_file.sv : register map, counters, status and soft resets
// ----------------------------------------------------------------------------

module register_file (
  input  logic        clk,
  input  logic        rst_n,

  // ring access
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // settings
  output logic        capture_enable,
  output logic        search_enable,
  output logic        despread_enable,
  output logic        output_enable,
  output logic [7:0]  channel_mask,
  output logic [1:0]  dwell,
  output logic [2:0]  window_shift,
  output logic [15:0] detect_floor,
  output logic [7:0]  detect_ratio,

  // soft resets: capture, search, despreader, output
  output logic [3:0]  soft_reset,
  input  logic [3:0]  unit_in_reset,

  // figures and events
  input  logic [31:0] hyp_count,
  input  logic        det_valid,
  input  logic [2:0]  det_channel,
  input  logic [8:0]  det_tag,
  input  logic [2:0]  det_bin,
  input  logic [15:0] det_peak,
  input  logic [15:0] det_mean,
  input  logic        detect_ignored,
  input  logic        false_alarm,
  input  logic        frame_queued,
  input  logic        task_overflow,
  input  logic        record_dropped,
  input  logic        capture_overflow,
  input  logic [15:0] context_state,

  output logic        irq
);

  import tukuche_pkg::*;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_RESET         = 8'h02;
  localparam logic [7:0] ADDR_SEARCH_CFG    = 8'h03;
  localparam logic [7:0] ADDR_DETECT_CFG    = 8'h04;
  localparam logic [7:0] ADDR_HYP_COUNT     = 8'h05;
  localparam logic [7:0] ADDR_COUNT_DETECT  = 8'h06;
  localparam logic [7:0] ADDR_COUNT_FRAME   = 8'h07;
  localparam logic [7:0] ADDR_COUNT_DROP    = 8'h08;
  localparam logic [7:0] ADDR_COUNT_CAPTURE = 8'h09;
  localparam logic [7:0] ADDR_STATUS        = 8'h0A;
  localparam logic [7:0] ADDR_IRQ_MASK      = 8'h0B;
  localparam logic [7:0] ADDR_LAST_DETECT   = 8'h0C;
  localparam logic [7:0] ADDR_LAST_PEAK     = 8'h0D;
  localparam logic [7:0] ADDR_CONTEXT_STATE = 8'h0E;
  localparam logic [7:0] ADDR_SCRATCH       = 8'h0F;

  localparam logic [31:0] IDENT = {16'h544B, 8'h02, 4'(LANES), 4'(BINS)};  // revision 0x02: release 2.0

  function automatic logic [15:0] count_next(input logic [15:0] value,
                                             input logic        clear,
                                             input logic        event_in);
    if (clear) begin
      return {15'd0, event_in};
    end else if (event_in && (value != 16'hFFFF)) begin
      return value + 16'd1;
    end else begin
      return value;
    end
  endfunction

  logic        write_access;
  logic [15:0] write_select;

  logic [3:0]  enables;
  logic [2:0]  shift_field;
  logic [31:0] scratch;
  logic [6:0]  irq_mask;
  logic [6:0]  irq_mask_next;
  logic [6:0]  status;
  logic [6:0]  status_next;
  logic [6:0]  status_events;

  logic [15:0] count_detections;
  logic [15:0] count_ignored;
  logic [15:0] count_false_alarms;
  logic [15:0] count_frames;
  logic [15:0] count_task_overflows;
  logic [15:0] count_record_drops;
  logic [15:0] count_capture_overflows;

  logic [2:0]  last_channel;
  logic [2:0]  last_bin;
  logic [8:0]  last_tag;
  logic [15:0] last_peak;
  logic [15:0] last_mean;

  logic [3:0]  reset_active;
  logic [3:0]  reset_running;
  logic [3:0][3:0] reset_count;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  assign reg_error    = (reg_address[7:4] != 4'h0);
  assign write_access = reg_request && reg_write && !reg_error;

  for (genvar a = 0; a < 16; a++) begin : g_select
    assign write_select[a] = write_access && (reg_address[3:0] == a);
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enables      <= 4'h0;
      channel_mask <= 8'hFF;
      dwell        <= 2'd3;
      shift_field  <= 3'd2;
      detect_ratio <= 8'h40;
      detect_floor <= 16'h0100;
      irq_mask     <= 7'h00;
      scratch      <= 32'h0;
    end else begin
      if (write_select[ADDR_CTRL[3:0]]) begin
        enables      <= reg_wdata[3:0];
        channel_mask <= reg_wdata[15:8];
      end
      if (write_select[ADDR_SEARCH_CFG[3:0]]) begin
        dwell       <= reg_wdata[1:0];
        shift_field <= reg_wdata[6:4];
      end
      if (write_select[ADDR_DETECT_CFG[3:0]]) begin
        detect_ratio <= reg_wdata[7:0];
        detect_floor <= reg_wdata[31:16];
      end
      irq_mask <= irq_mask_next;
      if (write_select[ADDR_SCRATCH[3:0]]) begin
        scratch <= reg_wdata;
      end
    end
  end

  assign irq_mask_next = write_select[ADDR_IRQ_MASK[3:0]] ? reg_wdata[6:0] : irq_mask;

  assign capture_enable  = enables[0];
  assign search_enable   = enables[1];
  assign despread_enable = enables[2];
  assign output_enable   = enables[3];
  assign window_shift    = shift_field;

  // ---------------------------------------------------------------------------
  // Soft resets
  // ---------------------------------------------------------------------------

  // A unit's reset runs from the write until the unit has left reset, and a
  // second request during that time is ignored.
  assign reset_running = reset_active | unit_in_reset;

  for (genvar u = 0; u < 4; u++) begin : g_soft_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reset_active[u] <= 1'b0;
        reset_count[u]  <= 4'd0;
      end else if (reset_active[u]) begin
        reset_count[u] <= reset_count[u] - 4'd1;
        if (reset_count[u] == 4'd0) begin
          reset_active[u] <= 1'b0;
        end
      end else if (write_select[ADDR_RESET[3:0]] && reg_wdata[u] && !reset_running[u]) begin
        reset_active[u] <= 1'b1;
        reset_count[u]  <= 4'd15;
      end
    end
  end

  assign soft_reset = reset_active;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_detections        <= 16'd0;
      count_ignored           <= 16'd0;
      count_false_alarms      <= 16'd0;
      count_frames            <= 16'd0;
      count_task_overflows    <= 16'd0;
      count_record_drops      <= 16'd0;
      count_capture_overflows <= 16'd0;
    end else begin
      count_detections        <= count_next(count_detections,        write_select[ADDR_COUNT_DETECT[3:0]],  det_valid);
      count_ignored           <= count_next(count_ignored,           write_select[ADDR_COUNT_DETECT[3:0]],  detect_ignored);
      count_false_alarms      <= count_next(count_false_alarms,      write_select[ADDR_COUNT_FRAME[3:0]],   false_alarm);
      count_frames            <= count_next(count_frames,            write_select[ADDR_COUNT_FRAME[3:0]],   frame_queued);
      count_task_overflows    <= count_next(count_task_overflows,    write_select[ADDR_COUNT_DROP[3:0]],    task_overflow);
      count_record_drops      <= count_next(count_record_drops,      write_select[ADDR_COUNT_DROP[3:0]],    record_dropped);
      count_capture_overflows <= count_next(count_capture_overflows, write_select[ADDR_COUNT_CAPTURE[3:0]], capture_overflow);
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status and interrupt
  // ---------------------------------------------------------------------------

  assign status_events = {false_alarm,
                          detect_ignored,
                          record_dropped,
                          task_overflow,
                          capture_overflow,
                          frame_queued,
                          det_valid};

  assign status_next = (status & ~(write_select[ADDR_STATUS[3:0]] ? reg_wdata[6:0] : 7'h00)) | status_events;

  // irq is registered from the next-state values, so that it equals the OR of
  // STATUS AND IRQ_MASK in every clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 7'h00;
      irq    <= 1'b0;
    end else begin
      status <= status_next;
      irq    <= |(status_next & irq_mask_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Latest detection
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_channel <= 3'd0;
      last_bin     <= 3'd0;
      last_tag     <= 9'd0;
      last_peak    <= 16'd0;
      last_mean    <= 16'd0;
    end else if (det_valid) begin
      last_channel <= det_channel;
      last_bin     <= det_bin;
      last_tag     <= det_tag;
      last_peak    <= det_peak;
      last_mean    <= det_mean;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    reg_rdata = 32'h0;
    case (reg_address[3:0])
      ADDR_ID[3:0]:            reg_rdata = IDENT;
      ADDR_CTRL[3:0]:          reg_rdata = {16'h0, channel_mask, 4'h0, enables};
      ADDR_RESET[3:0]:         reg_rdata = {28'h0, reset_running};
      ADDR_SEARCH_CFG[3:0]:    reg_rdata = {25'h0, shift_field, 2'b00, dwell};
      ADDR_DETECT_CFG[3:0]:    reg_rdata = {detect_floor, 8'h0, detect_ratio};
      ADDR_HYP_COUNT[3:0]:     reg_rdata = hyp_count;
      ADDR_COUNT_DETECT[3:0]:  reg_rdata = {count_ignored, count_detections};
      ADDR_COUNT_FRAME[3:0]:   reg_rdata = {count_frames, count_false_alarms};
      ADDR_COUNT_DROP[3:0]:    reg_rdata = {count_record_drops, count_task_overflows};
      ADDR_COUNT_CAPTURE[3:0]: reg_rdata = {16'h0, count_capture_overflows};
      ADDR_STATUS[3:0]:        reg_rdata = {25'h0, status};
      ADDR_IRQ_MASK[3:0]:      reg_rdata = {25'h0, irq_mask};
      ADDR_LAST_DETECT[3:0]:   reg_rdata = {15'h0, last_tag, 1'b0, last_bin, 1'b0, last_channel};
      ADDR_LAST_PEAK[3:0]:     reg_rdata = {last_mean, last_peak};
      ADDR_CONTEXT_STATE[3:0]: reg_rdata = {16'h0, context_state};
      ADDR_SCRATCH[3:0]:       reg_rdata = scratch;
    endcase
  end

endmodule
