// ----------------------------------------------------------------------------
// tukuche.sv : chip top with pad ring, macros and units
// ----------------------------------------------------------------------------

module tukuche (
  input  logic       core_clk,
  input  logic       adc_clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_in,
  output logic       ring_out,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_last,
  output logic       out_clk,
  output logic       irq,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  inout  wire        adc_vin_ip,
  inout  wire        adc_vin_in,
  inout  wire        adc_vin_qp,
  inout  wire        adc_vin_qn,
  inout  wire        adc_vref_p,
  inout  wire        adc_vref_n
);

  // pad-side nets
  logic       core_clk_pad;
  logic       adc_clk_pad;
  logic       ring_clk_pad;
  logic       rst_n_pad;
  logic       ring_in_pad;
  logic       ring_out_pad;
  logic [7:0] out_data_pad;
  logic       out_valid_pad;
  logic       out_last_pad;
  logic       out_clk_pad;
  logic       irq_pad;
  logic       scan_en_pad;
  logic       test_mode_pad;
  logic [3:0] scan_in_pad;
  wire        adc_vin_ip_pad;
  wire        adc_vin_in_pad;
  wire        adc_vin_qp_pad;
  wire        adc_vin_qn_pad;
  wire        adc_vref_p_pad;
  wire        adc_vref_n_pad;

  // clocks and resets
  logic        adc_clock;
  logic        ring_clock;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        adc_rst_n;
  logic        capture_read_rst_n;
  logic        channelizer_rst_n;
  logic        history_rst_n;
  logic        register_rst_n;
  logic        search_rst_n;
  logic        despread_rst_n;
  logic        record_rst_n;
  logic        output_rst_n;
  logic        divider_rst_n;
  logic        capture_in_reset;
  logic [3:0]  soft_reset;
  logic [3:0]  unit_in_reset;

  // ADC and capture
  logic [9:0]  adc_data_i;
  logic [9:0]  adc_data_q;
  logic [4:0]  fifo_count;
  logic        fifo_rd;
  logic [19:0] fifo_rdata;
  logic        capture_overflow;

  // sample stream
  logic        smp_valid;
  logic [2:0]  smp_channel;
  logic [8:0]  smp_tag;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;

  // history
  logic              hist_rd_req;
  logic [10:0]       hist_rd_addr;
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

  // detections
  logic        det_valid;
  logic [2:0]  det_channel;
  logic [8:0]  det_tag;
  logic [2:0]  det_bin;
  logic [15:0] det_peak;
  logic [15:0] det_mean;

  // records
  logic        rec_valid;
  logic [2:0]  rec_count;
  logic [47:0] rec_bytes;
  logic        rec_ready;
  logic        rec_dropped;
  logic        frame_queued;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_pop;

  // register access
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // settings and figures
  logic        capture_enable;
  logic        search_enable;
  logic        despread_enable;
  logic        output_enable;
  logic [7:0]  channel_mask;
  logic [1:0]  dwell;
  logic [2:0]  window_shift;
  logic [15:0] detect_floor;
  logic [7:0]  detect_ratio;
  logic [31:0] hyp_count;
  logic        task_overflow;
  logic        detect_ignored;
  logic        false_alarm;
  logic [15:0] context_state;

  // ===========================================================================
  // Pad ring
  // ===========================================================================

  // North, west to east
  sg13g2_IOPadIn                 u_pad_n01_core_clk  (.pad(core_clk),    .p2c(core_clk_pad));
  (* keep *) sg13g2_IOPadVss     u_pad_n02_vss       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_n03_vdd       ();
  sg13g2_IOPadIn                 u_pad_n04_rst_n     (.pad(rst_n),       .p2c(rst_n_pad));
  sg13g2_IOPadIn                 u_pad_n05_ring_clk  (.pad(ring_clk),    .p2c(ring_clk_pad));
  sg13g2_IOPadIn                 u_pad_n06_ring_in   (.pad(ring_in),     .p2c(ring_in_pad));
  sg13g2_IOPadOut4mA             u_pad_n07_ring_out  (.pad(ring_out),    .c2p(ring_out_pad));
  (* keep *) sg13g2_IOPadIOVss   u_pad_n08_iovss     ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_n09_iovdd     ();
  sg13g2_IOPadIn                 u_pad_n10_scan_en   (.pad(scan_en),     .p2c(scan_en_pad));
  sg13g2_IOPadIn                 u_pad_n11_scan_in0  (.pad(scan_in[0]),  .p2c(scan_in_pad[0]));
  sg13g2_IOPadIn                 u_pad_n12_scan_in1  (.pad(scan_in[1]),  .p2c(scan_in_pad[1]));
  (* keep *) sg13g2_IOPadVss     u_pad_n13_vss       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_n14_vdd       ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_n15_iovss     ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_n16_iovdd     ();

  // East, north to south
  (* keep *) sg13g2_IOPadVss     u_pad_e01_vss       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_e02_vdd       ();
  sg13g2_IOPadOut16mA            u_pad_e03_out_data7 (.pad(out_data[7]), .c2p(out_data_pad[7]));
  sg13g2_IOPadOut16mA            u_pad_e04_out_data6 (.pad(out_data[6]), .c2p(out_data_pad[6]));
  sg13g2_IOPadOut16mA            u_pad_e05_out_data5 (.pad(out_data[5]), .c2p(out_data_pad[5]));
  sg13g2_IOPadOut16mA            u_pad_e06_out_data4 (.pad(out_data[4]), .c2p(out_data_pad[4]));
  (* keep *) sg13g2_IOPadIOVss   u_pad_e07_iovss     ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_e08_iovdd     ();
  sg13g2_IOPadOut16mA            u_pad_e09_out_clk   (.pad(out_clk),     .c2p(out_clk_pad));
  sg13g2_IOPadOut16mA            u_pad_e10_out_data3 (.pad(out_data[3]), .c2p(out_data_pad[3]));
  sg13g2_IOPadOut16mA            u_pad_e11_out_data2 (.pad(out_data[2]), .c2p(out_data_pad[2]));
  sg13g2_IOPadOut16mA            u_pad_e12_out_data1 (.pad(out_data[1]), .c2p(out_data_pad[1]));
  sg13g2_IOPadOut16mA            u_pad_e13_out_data0 (.pad(out_data[0]), .c2p(out_data_pad[0]));
  sg13g2_IOPadOut16mA            u_pad_e14_out_valid (.pad(out_valid),   .c2p(out_valid_pad));
  sg13g2_IOPadOut16mA            u_pad_e15_out_last  (.pad(out_last),    .c2p(out_last_pad));
  sg13g2_IOPadOut16mA            u_pad_e16_irq       (.pad(irq),         .c2p(irq_pad));

  // South, west to east
  (* keep *) sg13g2_IOPadVdd     u_pad_s01_vdd       ();
  (* keep *) sg13g2_IOPadVss     u_pad_s02_vss       ();
  sg13g2_IOPadIn                 u_pad_s03_test_mode (.pad(test_mode),   .p2c(test_mode_pad));
  sg13g2_IOPadIn                 u_pad_s04_adc_clk   (.pad(adc_clk),     .p2c(adc_clk_pad));
  (* keep *) sg13g2_IOPadAnalog  u_pad_s05_avdd      ();
  (* keep *) sg13g2_IOPadAnalog  u_pad_s06_avss      ();
  sg13g2_IOPadAnalog             u_pad_s07_adc_vin_ip (.pad(adc_vin_ip), .padres(adc_vin_ip_pad));
  sg13g2_IOPadAnalog             u_pad_s08_adc_vin_in (.pad(adc_vin_in), .padres(adc_vin_in_pad));
  sg13g2_IOPadAnalog             u_pad_s09_adc_vref_p (.pad(adc_vref_p), .padres(adc_vref_p_pad));
  sg13g2_IOPadAnalog             u_pad_s10_adc_vref_n (.pad(adc_vref_n), .padres(adc_vref_n_pad));
  sg13g2_IOPadAnalog             u_pad_s11_adc_vin_qp (.pad(adc_vin_qp), .padres(adc_vin_qp_pad));
  sg13g2_IOPadAnalog             u_pad_s12_adc_vin_qn (.pad(adc_vin_qn), .padres(adc_vin_qn_pad));
  (* keep *) sg13g2_IOPadAnalog  u_pad_s13_avss      ();
  (* keep *) sg13g2_IOPadAnalog  u_pad_s14_avdd      ();
  (* keep *) sg13g2_IOPadVss     u_pad_s15_vss       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_s16_vdd       ();

  // West, north to south
  (* keep *) sg13g2_IOPadVss     u_pad_w01_vss       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_w02_vdd       ();
  sg13g2_IOPadIn                 u_pad_w03_scan_in2  (.pad(scan_in[2]),  .p2c(scan_in_pad[2]));
  sg13g2_IOPadIn                 u_pad_w04_scan_in3  (.pad(scan_in[3]),  .p2c(scan_in_pad[3]));
  (* keep *) sg13g2_IOPadIOVss   u_pad_w05_iovss     ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_w06_iovdd     ();
  sg13g2_IOPadOut4mA             u_pad_w07_scan_out0 (.pad(scan_out[0]), .c2p(1'b0));
  sg13g2_IOPadOut4mA             u_pad_w08_scan_out1 (.pad(scan_out[1]), .c2p(1'b0));
  (* keep *) sg13g2_IOPadVss     u_pad_w09_vss       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_w10_vdd       ();
  sg13g2_IOPadOut4mA             u_pad_w11_scan_out2 (.pad(scan_out[2]), .c2p(1'b0));
  sg13g2_IOPadOut4mA             u_pad_w12_scan_out3 (.pad(scan_out[3]), .c2p(1'b0));
  (* keep *) sg13g2_IOPadIOVss   u_pad_w13_iovss     ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_w14_iovdd     ();
  (* keep *) sg13g2_IOPadVss     u_pad_w15_vss       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_w16_vdd       ();

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  clock_reset u_clock_reset (
    .core_clk           (core_clk_pad),
    .adc_clk_in         (adc_clk_pad),
    .ring_clk_in        (ring_clk_pad),
    .rst_n              (rst_n_pad),
    .test_mode          (test_mode_pad),
    .capture_reset      (soft_reset[0]),
    .capture_in_reset   (capture_in_reset),
    .adc_clk            (adc_clock),
    .ring_clk           (ring_clock),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .adc_rst_n          (adc_rst_n),
    .capture_read_rst_n (capture_read_rst_n)
  );

  // A unit in soft reset reads as running in the RESET register
  assign unit_in_reset = {!record_rst_n, !despread_rst_n, !search_rst_n, capture_in_reset};

  // ---------------------------------------------------------------------------
  // Unit reset stages
  // ---------------------------------------------------------------------------

  // Each core unit takes its reset from a flop of its own, so the release
  // from the synchronizer crosses the die to a handful of stage flops and each
  // unit's reset net has a clock of its own. Every stage follows core_rst_n by
  // one clock, so all units leave a chip reset in the same core clock, and a
  // soft reset passes through the stage of its own unit.
  reset_stage u_channelizer_reset (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode_pad),
    .rst_n_out (channelizer_rst_n)
  );

  reset_stage u_history_reset (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode_pad),
    .rst_n_out (history_rst_n)
  );

  reset_stage u_register_reset (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode_pad),
    .rst_n_out (register_rst_n)
  );

  reset_stage u_search_reset (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n),
    .hold      (soft_reset[1]),
    .test_mode (test_mode_pad),
    .rst_n_out (search_rst_n)
  );

  reset_stage u_despread_reset (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n),
    .hold      (soft_reset[2]),
    .test_mode (test_mode_pad),
    .rst_n_out (despread_rst_n)
  );

  reset_stage u_record_reset (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n),
    .hold      (soft_reset[3]),
    .test_mode (test_mode_pad),
    .rst_n_out (record_rst_n)
  );

  reset_stage u_output_reset (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n),
    .hold      (soft_reset[3]),
    .test_mode (test_mode_pad),
    .rst_n_out (output_rst_n)
  );

  reset_stage u_divider_reset (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n),
    .hold      (1'b0),
    .test_mode (test_mode_pad),
    .rst_n_out (divider_rst_n)
  );

  // ===========================================================================
  // ADC and capture
  // ===========================================================================

  adc_dual10 u_adc (
    .clk    (adc_clk_pad),
    .data_i (adc_data_i),
    .data_q (adc_data_q),
    .vin_ip (adc_vin_ip_pad),
    .vin_in (adc_vin_in_pad),
    .vin_qp (adc_vin_qp_pad),
    .vin_qn (adc_vin_qn_pad),
    .vref_p (adc_vref_p_pad),
    .vref_n (adc_vref_n_pad)
  );

  capture u_capture (
    .adc_clk        (adc_clock),
    .adc_rst_n      (adc_rst_n),
    .core_clk       (core_clk_pad),
    .read_rst_n     (capture_read_rst_n),
    .adc_data_i     (adc_data_i),
    .adc_data_q     (adc_data_q),
    .capture_enable (capture_enable),
    .fifo_count     (fifo_count),
    .fifo_rd        (fifo_rd),
    .fifo_rdata     (fifo_rdata),
    .overflow       (capture_overflow)
  );

  // ===========================================================================
  // Channelizer and sample history
  // ===========================================================================

  channelizer u_channelizer (
    .clk         (core_clk_pad),
    .rst_n       (channelizer_rst_n),
    .fifo_count  (fifo_count),
    .fifo_rd     (fifo_rd),
    .fifo_rdata  (fifo_rdata),
    .smp_valid   (smp_valid),
    .smp_channel (smp_channel),
    .smp_tag     (smp_tag),
    .smp_i       (smp_i),
    .smp_q       (smp_q)
  );

  history_port u_history_port (
    .clk                (core_clk_pad),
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

  sram_512x32 u_hist0 (
    .clk    (core_clk_pad),
    .enable (hist_enable[0]),
    .write  (hist_write[0]),
    .read   (hist_read[0]),
    .addr   (hist_addr[0]),
    .wdata  (hist_wdata[0]),
    .rdata  (hist_rdata[0])
  );

  sram_512x32 u_hist1 (
    .clk    (core_clk_pad),
    .enable (hist_enable[1]),
    .write  (hist_write[1]),
    .read   (hist_read[1]),
    .addr   (hist_addr[1]),
    .wdata  (hist_wdata[1]),
    .rdata  (hist_rdata[1])
  );

  sram_512x32 u_hist2 (
    .clk    (core_clk_pad),
    .enable (hist_enable[2]),
    .write  (hist_write[2]),
    .read   (hist_read[2]),
    .addr   (hist_addr[2]),
    .wdata  (hist_wdata[2]),
    .rdata  (hist_rdata[2])
  );

  sram_512x32 u_hist3 (
    .clk    (core_clk_pad),
    .enable (hist_enable[3]),
    .write  (hist_write[3]),
    .read   (hist_read[3]),
    .addr   (hist_addr[3]),
    .wdata  (hist_wdata[3]),
    .rdata  (hist_rdata[3])
  );

  // ===========================================================================
  // Search partition
  // ===========================================================================

  search u_search (
    .clk               (core_clk_pad),
    .rst_n             (search_rst_n),
    .test_mode         (test_mode_pad),
    .scan_en           (scan_en_pad),
    .scan_in           (scan_in_pad),
    .scan_out          (),
    .smp_valid         (smp_valid),
    .smp_channel       (smp_channel),
    .smp_tag           (smp_tag),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .cfg_enable        (search_enable),
    .cfg_channel_mask  (channel_mask),
    .cfg_dwell         (dwell),
    .cfg_shift         (window_shift),
    .cfg_floor         (detect_floor),
    .cfg_ratio         (detect_ratio),
    .sts_hyp_count     (hyp_count),
    .sts_task_overflow (task_overflow),
    .det_valid         (det_valid),
    .det_channel       (det_channel),
    .det_tag           (det_tag),
    .det_bin           (det_bin),
    .det_peak          (det_peak),
    .det_mean          (det_mean)
  );

  // ===========================================================================
  // Despreader and output
  // ===========================================================================

  // Breaks in the sample stream, for the despreader's windows
  logic        brk_valid;
  logic [8:0]  brk_tag;
  logic [8:0]  brk_first_age;
  logic [8:0]  brk_last_age;

  capture_break u_capture_break (
    .clk              (core_clk_pad),
    .rst_n            (channelizer_rst_n),
    .test_mode        (test_mode_pad),
    .capture_reset    (soft_reset[0]),
    .capture_in_reset (capture_in_reset),
    .capture_enable   (capture_enable),
    .smp_valid        (smp_valid),
    .smp_channel      (smp_channel),
    .smp_tag          (smp_tag),
    .brk_valid        (brk_valid),
    .brk_tag          (brk_tag),
    .brk_first_age    (brk_first_age),
    .brk_last_age     (brk_last_age)
  );

  despreader u_despreader (
    .clk                (core_clk_pad),
    .rst_n              (despread_rst_n),
    .cfg_enable         (despread_enable),
    .cfg_channel_mask   (channel_mask),
    .det_valid          (det_valid),
    .det_channel        (det_channel),
    .det_tag            (det_tag),
    .det_bin            (det_bin),
    .det_peak           (det_peak),
    .det_mean           (det_mean),
    .hist_written_tag   (hist_written_tag),
    .hist_written_valid (hist_written_valid),
    .hist_rd_req        (hist_rd_req),
    .hist_rd_addr       (hist_rd_addr),
    .hist_rd_gnt        (hist_rd_gnt),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_data       (hist_rd_data),
    .rec_valid          (rec_valid),
    .rec_count          (rec_count),
    .rec_bytes          (rec_bytes),
    .rec_ready          (rec_ready),
    .sts_det_ignored    (detect_ignored),
    .sts_false_alarm    (false_alarm),
    .sts_frame_done     (),
    .sts_context_state  (context_state),
    .brk_valid          (brk_valid),
    .brk_tag            (brk_tag),
    .brk_first_age      (brk_first_age),
    .brk_last_age       (brk_last_age)
  );

  record_fifo u_record_fifo (
    .clk          (core_clk_pad),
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
    .clk           (core_clk_pad),
    .core_rst_n    (divider_rst_n),
    .rst_n         (output_rst_n),
    .test_mode     (test_mode_pad),
    .output_enable (output_enable),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_last     (byte_last),
    .byte_pop      (byte_pop),
    .out_clk       (out_clk_pad),
    .out_data      (out_data_pad),
    .out_valid     (out_valid_pad),
    .out_last      (out_last_pad)
  );

  // ===========================================================================
  // Register ring and registers
  // ===========================================================================

  ring_port u_ring_port (
    .ring_clk    (ring_clock),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in_pad),
    .ring_out    (ring_out_pad),
    .core_clk    (core_clk_pad),
    .core_rst_n  (register_rst_n),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  register_file u_register_file (
    .clk              (core_clk_pad),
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
    .irq              (irq_pad)
  );

endmodule
