// ----------------------------------------------------------------------------
// adc_fifo.sv : 16-word asynchronous FIFO with Gray pointers
// ----------------------------------------------------------------------------

module adc_fifo (
  // write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_request,
  input  logic [19:0] write_data,
  output logic        write_full,

  // read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic [4:0]  read_count,
  input  logic        read_pop,
  output logic [19:0] read_data
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [19:0] memory [16];

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] write_binary_next;
  logic [4:0] read_gray_synced;
  logic       write_push;

  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_binary_next;
  logic [4:0] write_gray_synced;
  logic [4:0] write_binary_seen;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign write_full        = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign write_push        = write_request && !write_full;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      memory[write_binary[3:0]] <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer crossings
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 5; b++) begin : g_pointer_sync
    sync_bit u_read_gray_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_synced[b])
    );

    sync_bit u_write_gray_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_synced[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary       <= 5'd0;
      read_gray         <= 5'd0;
      write_binary_seen <= 5'd0;
    end else begin
      write_binary_seen <= gray_to_binary(write_gray_synced);
      if (read_pop) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  assign read_count = write_binary_seen - read_binary;
  assign read_data  = memory[read_binary[3:0]];

endmodule
