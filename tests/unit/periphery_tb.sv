// ----------------------------------------------------------------------------
// periphery_tb.sv : directed tests of ring, registers, capture and output
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module periphery_tb;

  // ===========================================================================
  // Clocks and stimulus
  // ===========================================================================

  localparam realtime CORE_HALF = 4.1665ns;
  localparam realtime ADC_HALF  = 12.5ns;
  localparam realtime RING_HALF = 50ns;

  logic core_clk    = 1'b0;
  logic adc_clk_in  = 1'b0;
  logic ring_clk_in = 1'b0;
  logic adc_running = 1'b1;
  logic rst_n       = 1'b1;
  logic test_mode   = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk_in = !ring_clk_in;
  always #(ADC_HALF) begin
    if (adc_running) begin
      adc_clk_in = !adc_clk_in;
    end
  end

  int errors = 0;

  // Monitors judge nothing until the first chip reset has acted, because a
  // simulator that starts flops at random values resets some of them only at
  // their first clock edge.
  bit started = 1'b0;

  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (8) @(posedge core_clk);
    started = 1'b1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t  MISS  %s", $realtime, message);
    end
  endtask

  // ===========================================================================
  // Units under test
  // ===========================================================================

  // clocks and resets
  logic       adc_clk;
  logic       ring_clk;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic       adc_rst_n;
  logic       capture_read_rst_n;
  logic       capture_in_reset;
  logic       history_rst_n;
  logic       register_rst_n;
  logic       search_rst_n;
  logic       despread_rst_n;
  logic       record_rst_n;
  logic       output_rst_n;
  logic       divider_rst_n;
  logic [3:0] soft_reset;
  logic [3:0] unit_in_reset;

  // ring
  logic        ring_a_in = 1'b1;
  logic        ring_a_out;
  logic        ring_b_out;
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reg_b_request;
  logic        reg_b_write;
  logic [7:0]  reg_b_address;
  logic [31:0] reg_b_wdata;
  logic [31:0] reg_b_rdata;
  logic        reg_b_error;

  // settings
  logic        capture_enable;
  logic        search_enable;
  logic        despread_enable;
  logic        output_enable;
  logic [7:0]  channel_mask;
  logic [1:0]  dwell;
  logic [2:0]  window_shift;
  logic [15:0] detect_floor;
  logic [7:0]  detect_ratio;
  logic        irq;

  // events driven by the bench
  logic [31:0] hyp_count        = 32'h0;
  logic        det_valid;
  logic [2:0]  det_channel      = 3'd0;
  logic [8:0]  det_tag          = 9'd0;
  logic [2:0]  det_bin          = 3'd0;
  logic [15:0] det_peak         = 16'd0;
  logic [15:0] det_mean         = 16'd0;
  logic        detect_ignored;
  logic        false_alarm;
  logic        task_overflow    = 1'b0;
  logic [15:0] context_state    = 16'h0;

  // capture
  logic [9:0]  adc_word = 10'd0;
  logic [4:0]  fifo_count;
  logic        fifo_rd = 1'b0;
  logic [19:0] fifo_rdata;
  logic        capture_overflow;

  // records and output
  logic        rec_valid = 1'b0;
  logic [2:0]  rec_count = 3'd0;
  logic [47:0] rec_bytes = 48'h0;
  logic        rec_ready;
  logic        rec_dropped;
  logic        frame_queued;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_pop;
  logic        out_clk;
  logic [7:0]  out_data;
  logic        out_valid;
  logic        out_last;

  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .adc_clk_in         (adc_clk_in),
    .ring_clk_in        (ring_clk_in),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .capture_reset      (soft_reset[0]),
    .capture_in_reset   (capture_in_reset),
    .adc_clk            (adc_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .adc_rst_n          (adc_rst_n),
    .capture_read_rst_n (capture_read_rst_n)
  );

  // unit reset stages, wired as at the chip top
  reset_stage u_history_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n_out (history_rst_n)
  );

  reset_stage u_register_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  reset_stage u_search_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .hold      (soft_reset[1]),
    .test_mode (test_mode),
    .rst_n_out (search_rst_n)
  );

  reset_stage u_despread_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .hold      (soft_reset[2]),
    .test_mode (test_mode),
    .rst_n_out (despread_rst_n)
  );

  reset_stage u_record_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .hold      (soft_reset[3]),
    .test_mode (test_mode),
    .rst_n_out (record_rst_n)
  );

  reset_stage u_output_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .hold      (soft_reset[3]),
    .test_mode (test_mode),
    .rst_n_out (output_rst_n)
  );

  reset_stage u_divider_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n_out (divider_rst_n)
  );

  assign unit_in_reset = {!record_rst_n, !despread_rst_n, !search_rst_n, capture_in_reset};

  // Every unit leaves a chip reset in the core clock after core_rst_n rises
  int chip_releases = 0;

  always @(posedge core_rst_n) begin
    if (started && !test_mode) begin
      #1ns;
      check(!history_rst_n && !register_rst_n && !search_rst_n && !despread_rst_n && !record_rst_n &&
            !output_rst_n && !divider_rst_n, "unit resets held in the clock core_rst_n rises");
      @(posedge core_clk);
      #1ns;
      check(history_rst_n && register_rst_n && search_rst_n && despread_rst_n && record_rst_n &&
            output_rst_n && divider_rst_n, "every unit leaves a chip reset one core clock after core_rst_n");
      chip_releases++;
    end
  end

  capture u_capture (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .core_clk       (core_clk),
    .read_rst_n     (capture_read_rst_n),
    .adc_data_i     (adc_word),
    .adc_data_q     (~adc_word),
    .capture_enable (capture_enable),
    .fifo_count     (fifo_count),
    .fifo_rd        (fifo_rd),
    .fifo_rdata     (fifo_rdata),
    .overflow       (capture_overflow)
  );

  ring_port u_ring_a (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_a_in),
    .ring_out    (ring_a_out),
    .core_clk    (core_clk),
    .core_rst_n  (register_rst_n),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  register_file u_registers_a (
    .clk              (core_clk),
    .rst_n            (register_rst_n),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .capture_enable   (capture_enable),
    .search_enable    (search_enable),
    .despread_enable  (despread_enable),
    .output_enable    (output_enable),
    .channel_mask     (channel_mask),
    .dwell            (dwell),
    .window_shift     (window_shift),
    .detect_floor     (detect_floor),
    .detect_ratio     (detect_ratio),
    .soft_reset       (soft_reset),
    .unit_in_reset    (unit_in_reset),
    .hyp_count        (hyp_count),
    .det_valid        (det_valid),
    .det_channel      (det_channel),
    .det_tag          (det_tag),
    .det_bin          (det_bin),
    .det_peak         (det_peak),
    .det_mean         (det_mean),
    .detect_ignored   (detect_ignored),
    .false_alarm      (false_alarm),
    .frame_queued     (frame_queued),
    .task_overflow    (task_overflow),
    .record_dropped   (rec_dropped),
    .capture_overflow (capture_overflow),
    .context_state    (context_state),
    .irq              (irq)
  );

  record_fifo u_record_fifo (
    .clk          (core_clk),
    .rst_n        (record_rst_n),
    .rec_valid    (rec_valid),
    .rec_count    (rec_count),
    .rec_bytes    (rec_bytes),
    .rec_ready    (rec_ready),
    .rec_dropped  (rec_dropped),
    .frame_queued (frame_queued),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .byte_last    (byte_last),
    .byte_pop     (byte_pop)
  );

  output_port u_output_port (
    .clk           (core_clk),
    .core_rst_n    (divider_rst_n),
    .rst_n         (output_rst_n),
    .test_mode     (test_mode),
    .output_enable (output_enable),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_last     (byte_last),
    .byte_pop      (byte_pop),
    .out_clk       (out_clk),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last)
  );

  // second part on the ring, for hop tests
  ring_port u_ring_b (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_a_out),
    .ring_out    (ring_b_out),
    .core_clk    (core_clk),
    .core_rst_n  (register_rst_n),
    .reg_request (reg_b_request),
    .reg_write   (reg_b_write),
    .reg_address (reg_b_address),
    .reg_wdata   (reg_b_wdata),
    .reg_rdata   (reg_b_rdata),
    .reg_error   (reg_b_error)
  );

  register_file u_registers_b (
    .clk              (core_clk),
    .rst_n            (register_rst_n),
    .reg_request      (reg_b_request),
    .reg_write        (reg_b_write),
    .reg_address      (reg_b_address),
    .reg_wdata        (reg_b_wdata),
    .reg_rdata        (reg_b_rdata),
    .reg_error        (reg_b_error),
    .capture_enable   (),
    .search_enable    (),
    .despread_enable  (),
    .output_enable    (),
    .channel_mask     (),
    .dwell            (),
    .window_shift     (),
    .detect_floor     (),
    .detect_ratio     (),
    .soft_reset       (),
    .unit_in_reset    (4'h0),
    .hyp_count        (32'h0),
    .det_valid        (1'b0),
    .det_channel      (3'd0),
    .det_tag          (9'd0),
    .det_bin          (3'd0),
    .det_peak         (16'd0),
    .det_mean         (16'd0),
    .detect_ignored   (1'b0),
    .false_alarm      (1'b0),
    .frame_queued     (1'b0),
    .task_overflow    (1'b0),
    .record_dropped   (1'b0),
    .capture_overflow (1'b0),
    .context_state    (16'h0),
    .irq              ()
  );

  // sample history
  logic              smp_valid   = 1'b0;
  logic [2:0]        smp_channel = 3'd0;
  logic [8:0]        smp_tag     = 9'd0;
  logic [7:0]        smp_i       = 8'd0;
  logic [7:0]        smp_q       = 8'd0;
  logic              hist_rd_req  = 1'b0;
  logic [10:0]       hist_rd_addr = 11'd0;
  logic              hist_rd_gnt;
  logic              hist_rd_valid;
  logic [31:0]       hist_rd_data;
  logic [8:0]        hist_written_tag;
  logic              hist_written_valid;
  logic [3:0]        hist_enable;
  logic [3:0]        hist_write;
  logic [3:0]        hist_read;
  logic [3:0][8:0]   hist_addr;
  logic [3:0][31:0]  hist_wdata;
  logic [3:0][31:0]  hist_rdata;

  history_port u_history_port (
    .clk                (core_clk),
    .rst_n              (history_rst_n),
    .smp_valid          (smp_valid),
    .smp_channel        (smp_channel),
    .smp_tag            (smp_tag),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .hist_rd_req        (hist_rd_req),
    .hist_rd_addr       (hist_rd_addr),
    .hist_rd_gnt        (hist_rd_gnt),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_data       (hist_rd_data),
    .hist_written_tag   (hist_written_tag),
    .hist_written_valid (hist_written_valid),
    .sram_enable        (hist_enable),
    .sram_write         (hist_write),
    .sram_read          (hist_read),
    .sram_addr          (hist_addr),
    .sram_wdata         (hist_wdata),
    .sram_rdata         (hist_rdata)
  );

  for (genvar k = 0; k < 4; k++) begin : g_hist
    sram_512x32 u_hist (
      .clk    (core_clk),
      .enable (hist_enable[k]),
      .write  (hist_write[k]),
      .read   (hist_read[k]),
      .addr   (hist_addr[k]),
      .wdata  (hist_wdata[k]),
      .rdata  (hist_rdata[k])
    );
  end

  // ===========================================================================
  // Register ring host
  // ===========================================================================

  localparam logic [7:0] ID            = 8'h00;
  localparam logic [7:0] CTRL          = 8'h01;
  localparam logic [7:0] RESET         = 8'h02;
  localparam logic [7:0] SEARCH_CFG    = 8'h03;
  localparam logic [7:0] DETECT_CFG    = 8'h04;
  localparam logic [7:0] HYP_COUNT     = 8'h05;
  localparam logic [7:0] COUNT_DETECT  = 8'h06;
  localparam logic [7:0] COUNT_FRAME   = 8'h07;
  localparam logic [7:0] COUNT_DROP    = 8'h08;
  localparam logic [7:0] COUNT_CAPTURE = 8'h09;
  localparam logic [7:0] STATUS        = 8'h0A;
  localparam logic [7:0] IRQ_MASK      = 8'h0B;
  localparam logic [7:0] LAST_DETECT   = 8'h0C;
  localparam logic [7:0] LAST_PEAK     = 8'h0D;
  localparam logic [7:0] CONTEXT_STATE = 8'h0E;
  localparam logic [7:0] SCRATCH       = 8'h0F;

  // Frame bit k is held in frame[63 - k].
  function automatic logic [15:0] frame_crc(input logic [63:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 1; k <= 47; k++) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[63 - k]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_frame(input logic [3:0]  hop,
                                             input logic        write,
                                             input logic [7:0]  address,
                                             input logic [31:0] data,
                                             input logic [1:0]  status);
    logic [63:0] frame;
    frame        = {1'b0, hop, write, address, data, status, 16'h0000};
    frame[15:0]  = frame_crc(frame);
    return frame;
  endfunction

  // Updated after the edge, so a process woken by the edge reads the count
  // of earlier edges.
  int unsigned ring_edge = 0;
  always @(posedge ring_clk_in) begin
    ring_edge <= ring_edge + 1;
  end

  // receiver on the last part's output
  logic [63:0] received_frames [$];
  int unsigned received_edges [$];
  logic [63:0] receive_shift;
  int          receive_bits = -1;
  int unsigned receive_start;

  always @(posedge ring_clk_in) begin
    if (receive_bits < 0) begin
      if ((ring_b_out === 1'b0) && rst_n) begin
        receive_bits  = 1;
        receive_shift = 64'h0;
        receive_start = ring_edge + 1;
      end
    end else begin
      receive_shift[63 - receive_bits] = ring_b_out;
      receive_bits++;
      if (receive_bits == 64) begin
        received_frames.push_back(receive_shift);
        received_edges.push_back(receive_start);
        receive_bits = -1;
      end
    end
  end

  int unsigned last_start_edge;

  // Bits are launched just after a rising edge, so bit 0 is sampled at the
  // following edge.
  task automatic send_frame(input logic [63:0] frame);
    for (int k = 0; k < 64; k++) begin
      @(posedge ring_clk_in);
      #5ns;
      if (k == 0) begin
        last_start_edge = ring_edge + 1;
      end
      ring_a_in = frame[63 - k];
    end
    @(posedge ring_clk_in);
    #5ns;
    ring_a_in = 1'b1;
  endtask

  task automatic idle_bits(input int count);
    repeat (count) @(posedge ring_clk_in);
  endtask

  // Send one frame, wait for it to come back and check its CRC and delay.
  task automatic transact(input  logic [63:0] frame,
                          input  int          parts,
                          output logic [63:0] answer,
                          output bit          returned);
    int unsigned waited;
    received_frames.delete();
    received_edges.delete();
    send_frame(frame);
    waited   = 0;
    returned = 0;
    while ((received_frames.size() == 0) && (waited < 200)) begin
      @(posedge ring_clk_in);
      waited++;
    end
    if (received_frames.size() != 0) begin
      returned = 1;
      answer   = received_frames.pop_front();
      check(answer[15:0] == frame_crc(answer), "returned frame CRC");
      check(received_edges[0] == last_start_edge + 72 * parts,
            $sformatf("frame delay %0d bit times, expected %0d", received_edges[0] - last_start_edge, 72 * parts));
    end
    idle_bits(70);
  endtask

  task automatic ring_access(input  logic        write,
                             input  logic [7:0]  address,
                             input  logic [31:0] data,
                             output logic [31:0] result,
                             output logic [1:0]  status);
    logic [63:0] answer;
    bit          returned;
    transact(make_frame(4'd0, write, address, data, 2'b00), 2, answer, returned);
    check(returned, $sformatf("no frame returned for address %02h", address));
    result = answer[49:18];
    status = answer[17:16];
    check(answer[62:59] == 4'd0, "hop unchanged after execution");
    check(answer[57:50] == address, "address unchanged");
    check(answer[58] == write, "write bit unchanged");
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    logic [1:0]  status;
    ring_access(1'b1, address, data, result, status);
    check(status == 2'b01, $sformatf("write %02h status %b", address, status));
    check(result == data, $sformatf("write %02h data field changed", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, 32'hDEAD_BEEF, value, status);
    check(status == 2'b01, $sformatf("read %02h status %b", address, status));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // ===========================================================================
  // Core-side event injection
  // ===========================================================================

  // Events are driven on the falling edge so that they are steady at the
  // next rising edge.
  task automatic pulse_event(ref logic signal, input int cycles);
    @(negedge core_clk);
    signal = 1'b1;
    repeat (cycles) @(negedge core_clk);
    signal = 1'b0;
  endtask

  logic det_valid_drive      = 1'b0;
  logic detect_ignored_drive = 1'b0;
  logic false_alarm_drive    = 1'b0;
  logic detect_injected      = 1'b0;
  logic alarm_injected       = 1'b0;
  logic inject_detect        = 1'b0;
  logic inject_status        = 1'b0;

  assign det_valid      = det_valid_drive || detect_injected;
  assign detect_ignored = detect_ignored_drive || detect_injected;
  assign false_alarm    = false_alarm_drive || alarm_injected;

  // Inject an event in the very clock of the next register request.
  always @(negedge core_clk) begin
    detect_injected = 1'b0;
    alarm_injected  = 1'b0;
    if (reg_request && inject_detect) begin
      detect_injected = 1'b1;
      inject_detect   = 1'b0;
    end
    if (reg_request && inject_status) begin
      alarm_injected = 1'b1;
      inject_status  = 1'b0;
    end
  end

  // ===========================================================================
  // ADC and FIFO reader
  // ===========================================================================

  // ADC data changes 10 ns after its clock edge.
  always @(posedge adc_clk_in) begin
    adc_word <= #10ns adc_word + 10'd1;
  end

  bit          reader_on = 1'b0;
  bit          have_word = 1'b0;
  logic [9:0]  previous_word;
  int          word_gaps = 0;
  int          words_dropped = 0;
  int          words_read = 0;

  always @(negedge core_clk) begin
    fifo_rd = reader_on && (fifo_count != 5'd0);
  end

  always @(posedge core_clk) begin
    if (started && (capture_read_rst_n === 1'b0)) begin
      check(fifo_count == 5'd0, "FIFO count is zero while the read side is in reset");
    end
    if (fifo_rd) begin
      check(fifo_rdata[9:0] == ~fifo_rdata[19:10], "capture word halves");
      if (have_word) begin
        if (fifo_rdata[19:10] != previous_word + 10'd1) begin
          word_gaps++;
          words_dropped += int'(10'(fifo_rdata[19:10] - previous_word - 10'd1));
          check(10'(fifo_rdata[19:10] - previous_word) < 10'd512, "capture word stale or repeated");
        end
      end
      previous_word = fifo_rdata[19:10];
      have_word     = 1'b1;
      words_read++;
    end
  end

  // ===========================================================================
  // Output port monitor
  // ===========================================================================

  logic [8:0] expected_bytes [$];
  int         bytes_seen = 0;
  int         out_clk_rises = 0;
  realtime    out_clk_rise = 0;
  bit         phase_checked = 0;
  bit         monitor_on = 1'b0;
  bit         sent_last = 1'b0;

  initial begin
    wait (started);
    monitor_on = 1'b1;
  end

  // the divider restarts after a chip reset
  always @(negedge core_rst_n) begin
    out_clk_rise = 0;
  end

  always @(posedge out_clk) begin
    out_clk_rises++;
    if (monitor_on && (out_clk_rise != 0)) begin
      check(($realtime - out_clk_rise) > 33.3 && ($realtime - out_clk_rise) < 33.4,
            $sformatf("out_clk period %0.3f ns", $realtime - out_clk_rise));
    end
    out_clk_rise = $realtime;
    if (monitor_on && (output_rst_n === 1'b1)) begin
      if (out_valid === 1'b1) begin
        bytes_seen++;
        if (expected_bytes.size() == 0) begin
          check(0, $sformatf("unexpected output byte %02h", out_data));
        end else begin
          logic [8:0] expected;
          expected = expected_bytes.pop_front();
          check({out_last, out_data} == expected,
                $sformatf("output byte %01b_%02h, expected %01b_%02h", out_last, out_data, expected[8], expected[7:0]));
        end
        sent_last = out_last;
      end else begin
        check(out_data == 8'h00 && out_last == 1'b0, "out_data and out_last are 0 when out_valid is 0");
      end
    end
  end

  always @(negedge out_clk) begin
    if (monitor_on && out_clk_rise != 0) begin
      check(($realtime - out_clk_rise) > 16.6 && ($realtime - out_clk_rise) < 16.7,
            $sformatf("out_clk high for %0.3f ns", $realtime - out_clk_rise));
    end
  end

  // out_ data changes one core period after the rising edge of out_clk
  always @(out_valid or out_data or out_last) begin
    if (monitor_on && core_rst_n && output_rst_n && out_clk_rise != 0) begin
      check(($realtime - out_clk_rise) > 8.32 && ($realtime - out_clk_rise) < 8.34,
            $sformatf("out_ data changed %0.3f ns after out_clk rose", $realtime - out_clk_rise));
      phase_checked = 1;
    end
  end

  // Offer one record and note its bytes if the FIFO takes it.
  task automatic offer_record(input logic [2:0] count, input logic [47:0] bytes, output bit accepted);
    @(negedge core_clk);
    rec_valid = 1'b1;
    rec_count = count;
    rec_bytes = bytes;
    @(posedge core_clk);
    accepted = !rec_dropped;
    if (accepted) begin
      for (int k = 0; k < count; k++) begin
        expected_bytes.push_back({(k == int'(count) - 1), bytes[8 * k +: 8]});
      end
    end
    @(negedge core_clk);
    rec_valid = 1'b0;
  endtask

  function automatic logic [47:0] detect_record(input logic [2:0] channel, input logic [7:0] seed);
    return {seed + 8'd4, seed + 8'd3, seed + 8'd2, 8'h01, seed, 4'd1, 1'b0, channel};
  endfunction

  function automatic logic [47:0] short_record(input logic [3:0] kind, input logic [2:0] channel, input logic [7:0] payload);
    return {32'h0, payload, kind, 1'b0, channel};
  endfunction

  // Keeps the record FIFO nearly full with DETECT records.
  bit feeding = 1'b0;
  always @(negedge core_clk) begin
    if (feeding && rec_ready && !rec_valid && (output_rst_n === 1'b1)) begin
      bit taken;
      offer_record(3'd6, detect_record(3'd6, 8'h60), taken);
    end
  end

  task automatic wait_output_drained();
    int unsigned waited;
    waited = 0;
    while (((expected_bytes.size() != 0) || byte_valid) && (waited < 20000)) begin
      @(posedge core_clk);
      waited++;
    end
    check(expected_bytes.size() == 0, $sformatf("%0d output bytes never sent", expected_bytes.size()));
    repeat (12) @(posedge core_clk);
  endtask

  // ===========================================================================
  // Reset tasks
  // ===========================================================================

  // rst_n rises mid-way between ring edges, 300 ns after it fell.
  task automatic chip_reset();
    #1ns;
    rst_n = 1'b0;
    #300ns;
    @(negedge ring_clk_in);
    rst_n = 1'b1;
  endtask

  function automatic logic unit_reset_n(input int unit);
    case (unit)
      0:       return capture_read_rst_n;
      1:       return search_rst_n;
      2:       return despread_rst_n;
      default: return output_rst_n;
    endcase
  endfunction

  // length of a unit reset in core clocks, counted from its assertion
  task automatic measure_reset(input int unit, output int length);
    int waited;
    waited = 0;
    while ((unit_reset_n(unit) !== 1'b0) && (waited < 100000)) begin
      @(posedge core_clk);
      #1ns;
      waited++;
    end
    length = 0;
    while ((unit_reset_n(unit) === 1'b0) && (length < 1000)) begin
      @(posedge core_clk);
      #1ns;
      length++;
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  logic [63:0] answer;
  bit          returned;
  logic [31:0] value;
  logic [1:0]  status;
  bit          accepted;
  int          length;
  int          drops_before;
  int          words_before;
  int          capture_pulses;
  bit          count_pulses = 1'b0;

  always @(posedge core_clk) begin
    if (count_pulses && soft_reset[0]) begin
      capture_pulses++;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 14);
  end

  initial begin : watchdog
    #20ms;
    $error("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Background checks started by the tests
  // ---------------------------------------------------------------------------

  // These run beside a register access, in place of fork and join.
  int measure_unit = -1;
  int measured_length;
  bit measure_done;

  task automatic start_measure(input int unit);
    measure_done = 1'b0;
    measure_unit = unit;
  endtask

  task automatic finish_measure(output int measured);
    wait (measure_done);
    measured = measured_length;
  endtask

  initial begin
    forever begin
      wait (measure_unit >= 0);
      measure_reset(measure_unit, measured_length);
      measure_unit = -1;
      measure_done = 1'b1;
    end
  end

  // OUTPUT reset while records stream: a record offered during the reset
  // is dropped and one in the first clock after it is accepted.
  bit watching_reset = 1'b0;
  int rises_at_reset;
  bit reset_accepted;

  initial begin
    forever begin
      wait (watching_reset);
      wait (output_rst_n === 1'b0);
      feeding        = 1'b0;
      rises_at_reset = out_clk_rises;
      repeat (2) @(posedge core_clk);
      expected_bytes.delete();
      offer_record(3'd2, short_record(4'd3, 3'd3, 8'h33), reset_accepted);
      check(!reset_accepted, "record during the OUTPUT reset is dropped");
      #1ns;
      check(out_valid === 1'b0 && out_data == 8'h00, "out_valid is 0 during the OUTPUT reset");
      @(posedge output_rst_n);
      check(out_clk_rises >= rises_at_reset + 3, "out_clk runs during the OUTPUT reset");
      @(negedge core_clk);
      rec_valid = 1'b1;
      rec_count = 3'd2;
      rec_bytes = short_record(4'd3, 3'd4, 8'h44);
      @(posedge core_clk);
      check(!rec_dropped, "record in the first clock after the OUTPUT reset is accepted");
      expected_bytes.push_back({1'b0, rec_bytes[7:0]});
      expected_bytes.push_back({1'b1, rec_bytes[15:8]});
      @(negedge core_clk);
      rec_valid      = 1'b0;
      watching_reset = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing after reset: a start bit at the 66th edge is refused, at the
  // 67th it is taken.
  // ---------------------------------------------------------------------------

  task automatic test_framing();
    chip_reset();
    wait (ring_edge > 0);
    begin
      int unsigned rise_edge;
      rise_edge = ring_edge;
      received_frames.delete();
      while (ring_edge < rise_edge + 64) begin
        @(posedge ring_clk_in);
        #1ns;
      end
      send_frame(make_frame(4'd0, 1'b0, ID, 32'h0, 2'b00));
      check(last_start_edge == rise_edge + 66, $sformatf("start bit sampled at edge %0d", last_start_edge - rise_edge));
      idle_bits(160);
      check(received_frames.size() == 0, "frame with only 63 idle bits after reset was refused");
    end

    chip_reset();
    begin
      int unsigned rise_edge;
      rise_edge = ring_edge;
      while (ring_edge < rise_edge + 65) begin
        @(posedge ring_clk_in);
        #1ns;
      end
      transact(make_frame(4'd0, 1'b0, ID, 32'h0, 2'b00), 2, answer, returned);
      check(last_start_edge == rise_edge + 67, $sformatf("start bit sampled at edge %0d", last_start_edge - rise_edge));
      check(returned, "frame with 64 idle bits after reset accepted");
      check(answer[17:16] == 2'b01 && answer[49:18] == 32'h544B_0238, "ID read at the earliest start bit");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset values
  // ---------------------------------------------------------------------------

  task automatic test_reset_values();
    expect_register(ID,            32'h544B_0238, "ID");
    expect_register(CTRL,          32'h0000_FF00, "CTRL");
    expect_register(RESET,         32'h0000_0000, "RESET");
    expect_register(SEARCH_CFG,    32'h0000_0023, "SEARCH_CFG");
    expect_register(DETECT_CFG,    32'h0100_0040, "DETECT_CFG");
    expect_register(HYP_COUNT,     32'h0000_0000, "HYP_COUNT");
    expect_register(COUNT_DETECT,  32'h0000_0000, "COUNT_DETECT");
    expect_register(COUNT_FRAME,   32'h0000_0000, "COUNT_FRAME");
    expect_register(COUNT_DROP,    32'h0000_0000, "COUNT_DROP");
    expect_register(COUNT_CAPTURE, 32'h0000_0000, "COUNT_CAPTURE");
    expect_register(STATUS,        32'h0000_0000, "STATUS");
    expect_register(IRQ_MASK,      32'h0000_0000, "IRQ_MASK");
    expect_register(LAST_DETECT,   32'h0000_0000, "LAST_DETECT");
    expect_register(LAST_PEAK,     32'h0000_0000, "LAST_PEAK");
    expect_register(CONTEXT_STATE, 32'h0000_0000, "CONTEXT_STATE");
    expect_register(SCRATCH,       32'h0000_0000, "SCRATCH");
    check(irq == 1'b0 && out_valid == 1'b0 && out_data == 8'h00, "outputs idle after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Writes, reserved bits and read-only registers
  // ---------------------------------------------------------------------------

  task automatic test_register_access();
    write_register(SCRATCH, 32'hA5C3_0F96);
    expect_register(SCRATCH, 32'hA5C3_0F96, "SCRATCH after write");
    write_register(CTRL, 32'hFFFF_FFF0);
    expect_register(CTRL, 32'h0000_FF00, "CTRL reserved bits");
    check(channel_mask == 8'hFF && !capture_enable && !output_enable, "CTRL outputs");
    write_register(CTRL, 32'h0000_5A00);
    check(channel_mask == 8'h5A, "CHANNEL_MASK output");
    write_register(SEARCH_CFG, 32'hFFFF_FFFF);
    expect_register(SEARCH_CFG, 32'h0000_0073, "SEARCH_CFG reserved bits");
    check(dwell == 2'd3 && window_shift == 3'd7, "SEARCH_CFG outputs");
    write_register(DETECT_CFG, 32'hFFFF_FFFF);
    expect_register(DETECT_CFG, 32'hFFFF_00FF, "DETECT_CFG reserved bits");
    write_register(DETECT_CFG, 32'h1234_0056);
    check(detect_floor == 16'h1234 && detect_ratio == 8'h56, "DETECT_CFG outputs");
    write_register(IRQ_MASK, 32'hFFFF_FFFF);
    expect_register(IRQ_MASK, 32'h0000_007F, "IRQ_MASK reserved bits");
    write_register(IRQ_MASK, 32'h0);
    write_register(ID, 32'h0);
    expect_register(ID, 32'h544B_0238, "ID after a write");
    hyp_count     = 32'h89AB_CDEF;
    context_state = 16'h9A65;
    expect_register(HYP_COUNT, 32'h89AB_CDEF, "HYP_COUNT");
    expect_register(CONTEXT_STATE, 32'h0000_9A65, "CONTEXT_STATE");
    write_register(HYP_COUNT, 32'h0);
    expect_register(HYP_COUNT, 32'h89AB_CDEF, "HYP_COUNT after a write");
  endtask

  // ---------------------------------------------------------------------------
  // Address error, CRC error, status and hop handling
  // ---------------------------------------------------------------------------

  task automatic test_ring_errors();
    ring_access(1'b1, 8'h10, 32'h1111_2222, value, status);
    check(status == 2'b10 && value == 32'h1111_2222, "write to 0x10 gives status 10, data unchanged");
    ring_access(1'b0, 8'hFF, 32'h3333_4444, value, status);
    check(status == 2'b10 && value == 32'h3333_4444, "read of 0xFF gives status 10, data unchanged");

    begin
      logic [63:0] frame;
      frame     = make_frame(4'd0, 1'b1, SCRATCH, 32'h0BAD_0BAD, 2'b00);
      frame[30] = !frame[30];
      transact(frame, 2, answer, returned);
      check(returned, "frame with a CRC error comes back");
      check(answer[17:16] == 2'b11, "CRC error status");
      check(answer[62:18] == frame[62:18], "CRC error leaves the other fields");
      expect_register(SCRATCH, 32'hA5C3_0F96, "SCRATCH after a frame with a CRC error");

      frame     = make_frame(4'd0, 1'b1, SCRATCH, 32'h0BAD_0BAD, 2'b00);
      frame[3]  = !frame[3];
      transact(frame, 2, answer, returned);
      check(returned && answer[17:16] == 2'b11, "CRC field error gives status 11");
      expect_register(SCRATCH, 32'hA5C3_0F96, "SCRATCH after a frame with a bad CRC field");
    end

    transact(make_frame(4'd0, 1'b1, SCRATCH, 32'h0BAD_0BAD, 2'b01), 2, answer, returned);
    check(returned && answer[63:0] == make_frame(4'd0, 1'b1, SCRATCH, 32'h0BAD_0BAD, 2'b01), "status 01 passes unchanged");
    transact(make_frame(4'd0, 1'b1, SCRATCH, 32'h0BAD_0BAD, 2'b11), 2, answer, returned);
    check(returned && answer[17:16] == 2'b11, "status 11 passes unchanged");
    expect_register(SCRATCH, 32'hA5C3_0F96, "SCRATCH after frames already executed");

    transact(make_frame(4'd1, 1'b1, SCRATCH, 32'h7777_0001, 2'b00), 2, answer, returned);
    check(returned && answer[17:16] == 2'b01 && answer[62:59] == 4'd0, "hop 1 is executed by the second part");
    expect_register(SCRATCH, 32'hA5C3_0F96, "first part's SCRATCH untouched by hop 1");
    transact(make_frame(4'd1, 1'b0, SCRATCH, 32'h0, 2'b00), 2, answer, returned);
    check(returned && answer[49:18] == 32'h7777_0001, "second part's SCRATCH read with hop 1");
    transact(make_frame(4'd2, 1'b1, SCRATCH, 32'h5555_0002, 2'b00), 2, answer, returned);
    check(returned && answer[17:16] == 2'b00 && answer[62:59] == 4'd0 && answer[49:18] == 32'h5555_0002,
          "hop 2 comes back not executed with hop 0");
    transact(make_frame(4'd9, 1'b0, ID, 32'h0, 2'b00), 2, answer, returned);
    check(returned && answer[62:59] == 4'd7 && answer[17:16] == 2'b00, "hop 9 comes back as hop 7");

    // a start bit after only 63 idle bits is refused
    send_frame(make_frame(4'd0, 1'b1, SCRATCH, 32'h1, 2'b00));
    idle_bits(62);
    received_frames.delete();
    send_frame(make_frame(4'd0, 1'b1, SCRATCH, 32'h2, 2'b00));
    idle_bits(220);
    check(received_frames.size() == 1, $sformatf("frame after 63 idle bits refused (%0d frames back)", received_frames.size()));
    expect_register(SCRATCH, 32'h0000_0001, "SCRATCH holds the first of two close frames");
  endtask

  // ---------------------------------------------------------------------------
  // Counters, status and interrupt
  // ---------------------------------------------------------------------------

  task automatic test_counters();
    det_channel = 3'd5;
    det_tag     = 9'h1A7;
    det_bin     = 3'd6;
    det_peak    = 16'hBEEF;
    det_mean    = 16'h0123;
    pulse_event(det_valid_drive, 1);
    det_channel = 3'd0;
    det_peak    = 16'h0;
    repeat (3) pulse_event(detect_ignored_drive, 1);
    pulse_event(false_alarm_drive, 2);
    pulse_event(task_overflow, 4);
    expect_register(COUNT_DETECT, 32'h0003_0001, "COUNT_DETECT");
    expect_register(COUNT_FRAME,  32'h0000_0002, "COUNT_FRAME");
    expect_register(COUNT_DROP,   32'h0000_0004, "COUNT_DROP");
    expect_register(LAST_DETECT,  32'h0001_A765, "LAST_DETECT");
    expect_register(LAST_PEAK,    32'h0123_BEEF, "LAST_PEAK");
    expect_register(STATUS,       32'h0000_0069, "STATUS after events");
    check(irq == 1'b0, "irq masked");
    write_register(IRQ_MASK, 32'h0000_0008);
    repeat (2) @(posedge core_clk);
    check(irq == 1'b1, "irq for TASK_OVERFLOW");
    write_register(STATUS, 32'h0000_0008);
    check(irq == 1'b0, "irq drops with its status bit");
    expect_register(STATUS, 32'h0000_0061, "STATUS after clearing bit 3");
    @(negedge core_clk);
    task_overflow = 1'b1;
    @(posedge core_clk);
    #1ns;
    task_overflow = 1'b0;
    check(irq == 1'b1, "irq set in the clock that sets its status bit");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0000_0000, "STATUS cleared");
    write_register(IRQ_MASK, 32'h0);

    write_register(COUNT_DETECT, 32'h0);
    expect_register(COUNT_DETECT, 32'h0, "COUNT_DETECT cleared");
    inject_detect = 1'b1;
    write_register(COUNT_DETECT, 32'hFFFF_FFFF);
    check(!inject_detect, "event injected with the clearing write");
    expect_register(COUNT_DETECT, 32'h0001_0001, "counters read 1 after an event with the clearing write");
    expect_register(STATUS, 32'h0000_0021, "DETECT and DETECT_IGNORED set by the injected events");
    inject_status = 1'b1;
    write_register(STATUS, 32'h7F);
    expect_register(STATUS, 32'h0000_0040, "STATUS bit stays set when its event meets a write of 1");
    write_register(STATUS, 32'h7F);

    // saturation at 0xFFFF
    write_register(COUNT_DROP, 32'h0);
    pulse_event(task_overflow, 65540);
    expect_register(COUNT_DROP, 32'h0000_FFFF, "TASK_OVERFLOWS saturates");
    write_register(COUNT_DROP, 32'h0);
    expect_register(COUNT_DROP, 32'h0000_0000, "COUNT_DROP cleared after saturation");
    write_register(COUNT_FRAME, 32'h0);
    write_register(STATUS, 32'h7F);
  endtask

  // ---------------------------------------------------------------------------
  // Capture: order, overflow and the capture soft reset
  // ---------------------------------------------------------------------------

  task automatic test_capture();
    reader_on = 1'b1;
    write_register(CTRL, 32'h0000_FF01);
    idle_bits(20);
    check(words_read > 40, $sformatf("capture words arrive (%0d)", words_read));
    check(word_gaps == 0, "no capture word lost while read");
    reader_on = 1'b0;
    #2us;
    reader_on = 1'b1;
    #1us;
    check(word_gaps == 1, $sformatf("one gap after the reader stalled (%0d)", word_gaps));
    check(words_dropped > 40, $sformatf("words dropped while stalled (%0d)", words_dropped));
    expect_register(COUNT_CAPTURE, 32'(words_dropped), "CAPTURE_OVERFLOWS equals the words dropped");
    expect_register(STATUS, 32'h0000_0004, "CAPTURE_OVERFLOW status");
    write_register(COUNT_CAPTURE, 32'h0);
    write_register(STATUS, 32'h7F);

    // a full FIFO with capture disabled counts no overflow
    reader_on = 1'b0;
    write_register(CTRL, 32'h0000_FF00);
    write_register(COUNT_CAPTURE, 32'h0);
    write_register(STATUS, 32'h7F);
    check(fifo_count == 5'd16, $sformatf("FIFO full while the reader is stopped (%0d)", fifo_count));
    idle_bits(30);
    expect_register(COUNT_CAPTURE, 32'h0, "no overflow counted with capture disabled");
    expect_register(STATUS, 32'h0, "no CAPTURE_OVERFLOW with capture disabled");
    reader_on = 1'b1;
    idle_bits(2);
    have_word = 1'b0;
    write_register(CTRL, 32'h0000_FF01);
    idle_bits(10);

    drops_before = word_gaps;
    start_measure(0);
    write_register(RESET, 32'h1);
    finish_measure(length);
    check(length >= 16 && length < 25 + 6, $sformatf("capture read side held %0d core clocks", length));
    idle_bits(20);
    check(word_gaps <= drops_before + 1, "capture reset leaves one gap at most");
    words_before = words_read;
    idle_bits(5);
    check(words_read > words_before + 10, "capture words flow after the capture reset");
    expect_register(COUNT_CAPTURE, 32'h0, "no overflow counted across the capture reset");
    expect_register(RESET, 32'h0, "RESET reads 0 once the capture reset ends");

    // a second request while the capture reset runs changes nothing
    adc_running = 1'b0;
    write_register(RESET, 32'h1);
    expect_register(RESET, 32'h1, "RESET.CAPTURE reads 1 while adc_clk is stopped");
    capture_pulses = 0;
    count_pulses   = 1'b1;
    write_register(RESET, 32'h1);
    count_pulses   = 1'b0;
    check(capture_pulses == 0, "RESET.CAPTURE written while running has no effect");
    adc_running = 1'b1;
    idle_bits(4);
    expect_register(RESET, 32'h0, "RESET.CAPTURE ends once adc_clk runs");
    write_register(CTRL, 32'h0000_FF00);
    idle_bits(4);
    reader_on = 1'b0;
    expect_register(COUNT_CAPTURE, 32'h0, "no overflow after the capture resets");
  endtask

  // ---------------------------------------------------------------------------
  // Soft reset lengths
  // ---------------------------------------------------------------------------

  task automatic test_soft_resets();
    start_measure(1);
    write_register(RESET, 32'h2);
    finish_measure(length);
    check(length == 16, $sformatf("SEARCH reset %0d core clocks", length));
    start_measure(2);
    write_register(RESET, 32'h4);
    finish_measure(length);
    check(length == 16, $sformatf("DESPREAD reset %0d core clocks", length));
    start_measure(3);
    write_register(RESET, 32'h8);
    finish_measure(length);
    check(length == 16, $sformatf("OUTPUT reset %0d core clocks", length));
    expect_register(RESET, 32'h0, "RESET reads 0 after the unit resets");
  endtask

  // ---------------------------------------------------------------------------
  // Output port: records, order and phase
  // ---------------------------------------------------------------------------

  task automatic test_output_records();
    write_register(CTRL, 32'h0000_FF08);
    offer_record(3'd6, detect_record(3'd2, 8'h40), accepted);
    check(accepted, "DETECT record accepted");
    offer_record(3'd2, short_record(4'd2, 3'd2, 8'h14), accepted);
    offer_record(3'd2, short_record(4'd3, 3'd2, 8'hC3), accepted);
    offer_record(3'd2, short_record(4'd4, 3'd2, 8'h01), accepted);
    check(accepted, "END record accepted");
    wait_output_drained();
    check(bytes_seen == 12, $sformatf("12 bytes sent (%0d)", bytes_seen));
    check(phase_checked, "output phase was checked");
    expect_register(COUNT_FRAME, 32'h0001_0000, "FRAMES counts the END record");
    expect_register(STATUS, 32'h0000_0002, "FRAME_DONE status");
    write_register(STATUS, 32'h7F);

    // back-to-back records of different channels
    for (int r = 0; r < 8; r++) begin
      offer_record(3'd2, short_record(4'd3, 3'(r), 8'(r * 17)), accepted);
      check(accepted, "short record accepted");
    end
    wait_output_drained();

    // FIFO full: whole records only
    write_register(CTRL, 32'h0000_FF00);
    for (int r = 0; r < 10; r++) begin
      offer_record(3'd6, detect_record(3'(r), 8'(r * 8)), accepted);
      check(accepted, $sformatf("DETECT record %0d fits", r));
    end
    check(!rec_ready, "rec_ready low with 60 bytes held");
    offer_record(3'd6, detect_record(3'd7, 8'hF0), accepted);
    check(!accepted, "a six-byte record that does not fit is dropped");
    offer_record(3'd2, short_record(4'd3, 3'd1, 8'hAA), accepted);
    check(accepted, "a two-byte record still fits");
    offer_record(3'd2, short_record(4'd4, 3'd1, 8'h01), accepted);
    check(accepted, "the FIFO fills to 64 bytes");
    offer_record(3'd2, short_record(4'd4, 3'd2, 8'h01), accepted);
    check(!accepted, "an END record into a full FIFO is dropped");
    idle_bits(4);
    check(!out_valid && expected_bytes.size() == 64, "nothing sent while OUTPUT_EN is 0");
    expect_register(COUNT_DROP, 32'h0002_0000, "RECORD_DROPS");
    expect_register(COUNT_FRAME, 32'h0002_0000, "FRAMES counts only queued END records");
    expect_register(STATUS, 32'h0000_0012, "RECORD_DROP and FRAME_DONE status");
    write_register(STATUS, 32'h7F);
    write_register(CTRL, 32'h0000_FF08);
    wait_output_drained();

    // OUTPUT_EN cleared while records stream: the record in progress is
    // finished, then nothing is sent
    feeding = 1'b1;
    write_register(CTRL, 32'h0000_FF00);
    feeding = 1'b0;
    repeat (40) @(posedge core_clk);
    begin
      int held;
      held = expected_bytes.size();
      check(held > 0 && (held % 6) == 0, $sformatf("output stopped at a record boundary (%0d bytes held)", held));
      check(sent_last, "last byte sent before the stop carried out_last");
      repeat (40) @(posedge core_clk);
      check(expected_bytes.size() == held, "nothing sent after the record in progress");
    end
    write_register(CTRL, 32'h0000_FF08);
    wait_output_drained();

    // OUTPUT reset while records stream, a record during the reset and one in
    // the first clock after it
    feeding       = 1'b1;
    watching_reset = 1'b1;
    write_register(RESET, 32'h8);
    wait (!watching_reset);
    wait_output_drained();
    expect_register(COUNT_DROP, 32'h0003_0000, "RECORD_DROPS counts the record during reset");
  endtask

  // ---------------------------------------------------------------------------
  // Test mode: every clock is core_clk and resets follow rst_n
  // ---------------------------------------------------------------------------

  task automatic test_test_mode();
    monitor_on = 1'b0;
    test_mode  = 1'b1;
    #20ns;
    check(ring_clk === core_clk && adc_clk === core_clk && out_clk === core_clk, "test mode clocks follow core_clk");
    check(core_rst_n && ring_rst_n && adc_rst_n && capture_read_rst_n && history_rst_n && register_rst_n &&
          search_rst_n && despread_rst_n && record_rst_n && output_rst_n && divider_rst_n,
          "test mode resets follow rst_n high");
    rst_n = 1'b0;
    #1ns;
    check(!core_rst_n && !ring_rst_n && !adc_rst_n && !capture_read_rst_n && !history_rst_n && !register_rst_n &&
          !search_rst_n && !despread_rst_n && !record_rst_n && !output_rst_n && !divider_rst_n,
          "test mode resets follow rst_n low");
    rst_n = 1'b1;
    test_mode = 1'b0;
    #1us;
  endtask

  // ---------------------------------------------------------------------------
  // Sample history: pairing, writes first, read latency and written tag
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] sample_value(input logic [2:0] channel, input logic [8:0] tag);
    return {tag[7:0] ^ {5'd0, channel}, ~tag[7:0] + {channel, 5'd0}};
  endfunction

  int hist_requests = 0;
  int hist_grants   = 0;
  int hist_refused  = 0;
  int hist_returns  = 0;
  logic [10:0] grant_addresses [$];
  int          grant_cycles    [$];
  int          core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (started && hist_rd_req) begin
      hist_requests++;
      if (hist_rd_gnt) begin
        hist_grants++;
        grant_addresses.push_back(hist_rd_addr);
        grant_cycles.push_back(core_cycle);
      end else begin
        hist_refused++;
        check(hist_write[hist_rd_addr[10:9]], "history read refused only for a write to its SRAM");
      end
    end
    if (started && hist_rd_valid) begin
      logic [10:0] address;
      logic [8:0]  tag;
      hist_returns++;
      address = grant_addresses.pop_front();
      check(core_cycle == grant_cycles.pop_front() + 2, "history data two clocks after the grant");
      tag = {address[7:0], 1'b0};
      check(hist_rd_data == {sample_value({address[10:9], address[8]}, tag + 9'd1),
                             sample_value({address[10:9], address[8]}, tag)},
            $sformatf("history word at %03h reads %08h", address, hist_rd_data));
    end
  end

  // The written tag moves in the clock that writes channel 7's word.
  logic [8:0] seen_written_tag = 9'd0;
  logic       channel7_written = 1'b0;
  logic [7:0] channel7_chip    = 8'd0;

  always @(posedge core_clk) begin
    if (started && (hist_written_tag !== seen_written_tag) && history_rst_n) begin
      check(channel7_written && ({channel7_chip, 1'b1} == hist_written_tag),
            $sformatf("written tag %0d moved without channel 7's write", hist_written_tag));
    end
    seen_written_tag = hist_written_tag;
    channel7_written = hist_write[3] && hist_addr[3][8];
    channel7_chip    = hist_addr[3][7:0];
  end

  // one filter-bank frame: eight channels of one tag, one sample a clock
  task automatic history_frame(input logic [8:0] tag);
    for (int c = 0; c < 8; c++) begin
      @(negedge core_clk);
      smp_valid   = 1'b1;
      smp_channel = 3'(c);
      smp_tag     = tag;
      {smp_i, smp_q} = sample_value(3'(c), tag);
    end
    @(negedge core_clk);
    smp_valid = 1'b0;
  endtask

  // new samples beside the reads
  bit history_streaming = 1'b0;
  initial begin
    forever begin
      wait (history_streaming);
      for (int t = 64; t < 96; t++) begin
        history_frame(9'(t));
      end
      history_streaming = 1'b0;
    end
  end

  task automatic test_history();
    check(!hist_written_valid, "no history written after reset");
    // the stream passes four relay registers and the write register before
    // the written tag moves
    for (int t = 0; t < 64; t++) begin
      history_frame(9'(t));
      repeat (5) @(negedge core_clk);
      if (t[0]) begin
        check(hist_written_valid && hist_written_tag == 9'(t), $sformatf("written tag %0d after tag %0d", hist_written_tag, t));
      end
    end

    // reads of every word written, while new samples keep arriving
    history_streaming = 1'b1;
    for (int w = 0; w < 8 * 32; w++) begin
      @(negedge core_clk);
      hist_rd_req  = 1'b1;
      hist_rd_addr = {3'(w % 8), 8'(w / 8)};
      @(posedge core_clk);
      #1ns;
      while (!hist_grants_seen(w + 1)) begin
        @(posedge core_clk);
        #1ns;
      end
    end
    @(negedge core_clk);
    hist_rd_req = 1'b0;
    wait (!history_streaming);
    repeat (6) @(posedge core_clk);
    check(hist_grants == 256, $sformatf("256 history reads granted (%0d)", hist_grants));
    check(hist_returns == 256, $sformatf("256 history words returned (%0d)", hist_returns));
    check(hist_refused > 0, "some history reads met a write");
    check(hist_written_tag == 9'd95, "written tag follows channel 7");
  endtask

  function automatic bit hist_grants_seen(input int count);
    return hist_grants >= count;
  endfunction

  initial begin
    test_framing();
    test_history();
    test_reset_values();
    test_register_access();
    test_ring_errors();
    test_counters();
    test_capture();
    test_soft_resets();
    test_output_records();
    test_test_mode();
    check(chip_releases > 0, "release of the unit resets after a chip reset was checked");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d misses", errors);
    end
    $finish;
  end

endmodule
