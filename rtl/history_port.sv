// ----------------------------------------------------------------------------
// history_port.sv : sample history writes and despreader reads
// ----------------------------------------------------------------------------

module history_port (
  input  logic              clk,
  input  logic              rst_n,

  // channel samples
  input  logic              smp_valid,
  input  logic [2:0]        smp_channel,
  input  logic [8:0]        smp_tag,
  input  logic [7:0]        smp_i,
  input  logic [7:0]        smp_q,

  // despreader
  input  logic              hist_rd_req,
  input  logic [10:0]       hist_rd_addr,
  output logic              hist_rd_gnt,
  output logic              hist_rd_valid,
  output logic [31:0]       hist_rd_data,
  output logic [8:0]        hist_written_tag,
  output logic              hist_written_valid,

  // history SRAMs
  output logic [3:0]        sram_enable,
  output logic [3:0]        sram_write,
  output logic [3:0]        sram_read,
  output logic [3:0][8:0]   sram_addr,
  output logic [3:0][31:0]  sram_wdata,
  input  logic [3:0][31:0]  sram_rdata
);

  logic [3:0]       sample_valid;
  logic [3:0][2:0]  sample_channel;
  logic [3:0][8:0]  sample_tag;
  logic [3:0][15:0] sample_data;
  logic [7:0][15:0] even_sample;

  logic             write_valid;
  logic [2:0]       write_channel;
  logic [7:0]       write_chip;
  logic [31:0]      write_data;

  logic [3:0]       write_hit;
  logic [3:0]       read_hit;

  logic             read_valid_1;
  logic             read_valid_2;
  logic [1:0]       read_sram_1;
  logic [1:0]       read_sram_2;
  logic [3:0][31:0] read_word;

  // ---------------------------------------------------------------------------
  // Sample stream, four registers on entry
  // ---------------------------------------------------------------------------

  // The channelizer's output flops also drive the search partition's sample
  // pins on its south edge, while this port sits beyond the partition's north
  // edge. Four relay registers leave each output flop one load towards the
  // north and split the way around the partition into hops of one clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 4'b0000;
    end else begin
      sample_valid <= {sample_valid[2:0], smp_valid};
    end
  end

  always_ff @(posedge clk) begin
    sample_channel <= {sample_channel[2:0], smp_channel};
    sample_tag     <= {sample_tag[2:0], smp_tag};
    sample_data    <= {sample_data[2:0], smp_i, smp_q};
  end

  // ---------------------------------------------------------------------------
  // Sample pairing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (sample_valid[3] && !sample_tag[3][0]) begin
      even_sample[sample_channel[3]] <= sample_data[3];
    end
  end

  // The write's SRAM is decoded ahead into one flop per SRAM, because the
  // read grant leaves here and returns to the despreader in the same clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hit <= 4'b0000;
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_hit[k] <= sample_valid[3] && sample_tag[3][0] && (sample_channel[3][2:1] == 2'(k));
      end
    end
  end

  assign write_valid = |write_hit;

  always_ff @(posedge clk) begin
    if (sample_valid[3] && sample_tag[3][0]) begin
      write_channel <= sample_channel[3];
      write_chip    <= sample_tag[3][8:1];
      write_data    <= {sample_data[3], even_sample[sample_channel[3]]};
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM access, writes first
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_sram
    assign read_hit[k]    = hist_rd_req && (hist_rd_addr[10:9] == k) && !write_hit[k];
    assign sram_enable[k] = write_hit[k] || read_hit[k];
    assign sram_write[k]  = write_hit[k];
    assign sram_read[k]   = read_hit[k];
    assign sram_addr[k]   = write_hit[k] ? {write_channel[0], write_chip} : hist_rd_addr[8:0];
    assign sram_wdata[k]  = write_data;
  end

  assign hist_rd_gnt = |read_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_written_tag   <= 9'd0;
      hist_written_valid <= 1'b0;
    end else if (write_valid && (write_channel == 3'd7)) begin
      hist_written_tag   <= {write_chip, 1'b1};
      hist_written_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, two clocks after the grant
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= hist_rd_gnt;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_sram_1 <= hist_rd_addr[10:9];
    read_sram_2 <= read_sram_1;
  end

  // The SRAM's clock-to-output leaves under a nanosecond of the period, so
  // every output bit goes straight into a flop with no enable in front of it.
  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

  // SRAMs 0 and 2 face each other across the channel, as do 1 and 3, so each
  // facing pair is selected first, beside its own capture flops, and only the
  // two pair results travel on to the despreader.
  logic [1:0][31:0] read_pair;

  for (genvar k = 0; k < 2; k++) begin : g_pair
    assign read_pair[k] = read_sram_2[1] ? read_word[k + 2] : read_word[k];
  end

  assign hist_rd_valid = read_valid_2;
  assign hist_rd_data  = read_sram_2[0] ? read_pair[1] : read_pair[0];

endmodule
