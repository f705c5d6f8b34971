// ----------------------------------------------------------------------------
// ring_port.sv : register ring framing, CRC and core handshake
// ----------------------------------------------------------------------------

module ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,

  input  logic        core_clk,
  input  logic        core_rst_n,

  // register access, core_clk
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_POLY = 16'h1021;

  // slot counts ring_clk edges from the edge that sampled bit 63
  localparam logic [6:0] SLOT_REQUEST  = 7'd1;
  localparam logic [6:0] SLOT_START    = 7'd8;
  localparam logic [6:0] SLOT_LAST_BIT = 7'd55;
  localparam logic [6:0] SLOT_END      = 7'd72;

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
    return {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? CRC_POLY : 16'h0000);
  endfunction

  logic        hunting;
  logic [6:0]  ones_count;
  logic [5:0]  bit_count;
  logic        frame_end;
  logic [62:0] frame;
  logic [15:0] check;

  logic [3:0]  frame_hop;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;
  logic [1:0]  frame_status;
  logic        crc_good;
  logic        execute;

  logic [6:0]  slot;
  logic        request_toggle;
  logic        acknowledge_synced;
  logic        answered;

  logic [3:0]  out_hop;
  logic [31:0] out_data;
  logic [1:0]  out_status;
  logic [46:0] transmit;
  logic [15:0] transmit_crc;
  logic        transmit_bit;

  logic        request_synced;
  logic        request_seen;
  logic        request_pulse;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  // A start bit counts only after 64 ones since reset or since the last frame.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hunting    <= 1'b1;
      ones_count <= 7'd0;
      bit_count  <= 6'd0;
    end else if (hunting) begin
      if (ring_in) begin
        if (!ones_count[6]) begin
          ones_count <= ones_count + 7'd1;
        end
      end else if (ones_count[6]) begin
        hunting   <= 1'b0;
        bit_count <= 6'd1;
      end else begin
        ones_count <= 7'd0;
      end
    end else begin
      bit_count <= bit_count + 6'd1;
      if (frame_end) begin
        hunting    <= 1'b1;
        ones_count <= 7'd0;
      end
    end
  end

  assign frame_end = !hunting && (bit_count == 6'd63);

  // Receive shift register and CRC residue. Running the CRC on through the
  // received CRC field leaves zero for a good frame.
  always_ff @(posedge ring_clk) begin
    if (!hunting) begin
      frame <= {frame[61:0], ring_in};
      check <= crc_step(check, ring_in);
    end else if (!ring_in && ones_count[6]) begin
      check <= CRC_INIT;
    end
  end

  assign frame_hop     = frame[62:59];
  assign frame_write   = frame[58];
  assign frame_address = frame[57:50];
  assign frame_data    = frame[49:18];
  assign frame_status  = frame[17:16];
  assign crc_good      = (check == 16'h0000);
  assign execute       = crc_good && (frame_status == 2'b00) && (frame_hop == 4'd0);

  // ---------------------------------------------------------------------------
  // Turnaround and transmit sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      slot <= 7'd0;
    end else if (frame_end) begin
      slot <= 7'd1;
    end else if (slot == SLOT_END) begin
      slot <= 7'd0;
    end else if (slot != 7'd0) begin
      slot <= slot + 7'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
    end else if ((slot == SLOT_REQUEST) && execute) begin
      request_toggle <= !request_toggle;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  assign answered = (acknowledge_synced == request_toggle);

  // Forwarded fields. A request that the core has not answered by the start
  // slot leaves with status 00, as not executed.
  always_comb begin
    out_hop    = frame_hop;
    out_data   = frame_data;
    out_status = frame_status;
    if (!crc_good) begin
      out_status = 2'b11;
    end else if (frame_status == 2'b00) begin
      if (frame_hop != 4'd0) begin
        out_hop = frame_hop - 4'd1;
      end else if (answered) begin
        if (response_error) begin
          out_status = 2'b10;
        end else begin
          out_status = 2'b01;
          if (!frame_write) begin
            out_data = response_data;
          end
        end
      end
    end
  end

  assign transmit_bit = (slot <= SLOT_LAST_BIT) ? transmit[46] : transmit_crc[15];

  always_ff @(posedge ring_clk) begin
    if (slot == SLOT_START) begin
      transmit     <= {out_hop, frame_write, frame_address, out_data, out_status};
      transmit_crc <= CRC_INIT;
    end else begin
      transmit     <= {transmit[45:0], 1'b0};
      transmit_crc <= crc_step(transmit_crc, transmit_bit);
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b1;
    end else if (slot == SLOT_START) begin
      ring_out <= 1'b0;
    end else if ((slot > SLOT_START) && (slot < SLOT_END)) begin
      ring_out <= transmit_bit;
    end else begin
      ring_out <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side of the handshake
  // ---------------------------------------------------------------------------

  // The request fields stay in the receive register until the next start bit,
  // which comes at least 64 bit times after the response. They are taken into
  // core flops on the synchronized request, so the register file sees only
  // core_clk signals.
  sync_bit u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign request_pulse = request_synced ^ request_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen       <= 1'b0;
      reg_request        <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_synced;
      reg_request  <= request_pulse;
      if (reg_request) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_pulse) begin
      reg_write   <= frame_write;
      reg_address <= frame_address;
      reg_wdata   <= frame_data;
    end
    if (reg_request) begin
      response_data  <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule
