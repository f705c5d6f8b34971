// ----------------------------------------------------------------------------
// record_fifo.sv : 64-byte output record buffer
// ----------------------------------------------------------------------------

module record_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // records from the despreader
  input  logic        rec_valid,
  input  logic [2:0]  rec_count,
  input  logic [47:0] rec_bytes,
  output logic        rec_ready,
  output logic        rec_dropped,
  output logic        frame_queued,

  // bytes to the output port
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  input  logic        byte_pop
);

  localparam logic [3:0] TYPE_END = 4'd4;

  // eight byte lanes of eight rows, each entry a byte and its last flag
  logic [7:0][7:0][8:0] storage;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   used;
  logic [7:0]   space;
  logic         accept;
  logic [63:0]  padded;
  logic [127:0] rotated_double;
  logic [63:0]  rotated;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  // rst_n is used as data here: a record offered during the output reset is
  // counted as a drop, including the first clock of the reset.
  assign used         = write_pointer - read_pointer;
  assign space        = 8'd64 - {1'b0, used};
  assign rec_ready    = rst_n && (used <= 7'd58);
  assign accept       = rec_valid && rst_n && ({5'd0, rec_count} <= space);
  assign rec_dropped  = rec_valid && !accept;
  // A frame is done at an END with payload 0x01; an END 0x00 closes an
  // abandoned frame and counts in neither FRAMES nor FRAME_DONE.
  assign frame_queued = accept && (rec_bytes[7:4] == TYPE_END) && rec_bytes[8];

  // ---------------------------------------------------------------------------
  // Write, up to six bytes in one clock
  // ---------------------------------------------------------------------------

  // Record byte k goes to lane (write_pointer + k) mod 8. A record holds at
  // most six bytes, so every lane takes at most one of them.
  assign padded         = {16'h0, rec_bytes};
  assign rotated_double = {padded, padded} << {write_pointer[2:0], 3'b000};
  assign rotated        = rotated_double[127:64];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [2:0] offset;
    logic [2:0] row;
    logic       lane_write;
    logic       lane_last;

    assign offset     = 3'(lane) - write_pointer[2:0];
    assign row        = write_pointer[5:3] + {2'b00, (3'(lane) < write_pointer[2:0])};
    assign lane_write = accept && (offset < rec_count);
    assign lane_last  = (offset == rec_count - 3'd1);

    for (genvar r = 0; r < 8; r++) begin : g_row
      always_ff @(posedge clk) begin
        if (lane_write && (row == r)) begin
          storage[r][lane] <= {lane_last, rotated[8 * lane +: 8]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + {4'd0, rec_count};
      end
      if (byte_pop) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  assign byte_valid = (used != 7'd0);
  assign byte_data  = storage[read_pointer[5:3]][read_pointer[2:0]][7:0];
  assign byte_last  = storage[read_pointer[5:3]][read_pointer[2:0]][8];

endmodule
