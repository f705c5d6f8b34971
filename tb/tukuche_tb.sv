// ----------------------------------------------------------------------------
// tukuche_tb.sv : chip-level self-checking testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tukuche_tb;

  import tukuche_tb_pkg::*;

  localparam string CASES = "tests/cases/chip";
  localparam string DIRECTED_CASES = "tests/cases/directed";
  localparam string SWEEP_CASE = "h_single_dwell1";

  // ==========================================================================
  // Chip and its neighbours
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n = 1'b1;
  logic       ring_in;
  logic       ring_out;
  logic       ring_return;
  logic [7:0] out_data;
  logic       out_valid;
  logic       out_last;
  logic       out_clk;
  logic       irq;
  logic [3:0] scan_out;
  wire        adc_vin_ip;
  wire        adc_vin_in;
  wire        adc_vin_qp;
  wire        adc_vin_qn;
  wire        adc_vref_p;
  wire        adc_vref_n;

  tukuche dut (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_clk    (out_clk),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (4'b0000),
    .scan_out   (scan_out),
    .adc_vin_ip (adc_vin_ip),
    .adc_vin_in (adc_vin_in),
    .adc_vin_qp (adc_vin_qp),
    .adc_vin_qn (adc_vin_qn),
    .adc_vref_p (adc_vref_p),
    .adc_vref_n (adc_vref_n)
  );

  ring_host host (
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .ring_in     (ring_in),
    .chip_out    (ring_out),
    .ring_return (ring_return)
  );

  ring_part part (
    .ring_clk (ring_clk),
    .rst_n    (rst_n),
    .ring_in  (ring_out),
    .ring_out (ring_return)
  );

  output_receiver receiver (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_last  (out_last)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  logic [31:0] ctrl_mirror = 32'h0;
  logic [31:0] hyp_base = 32'h0;
  longint      capture_edge = 0;
  longint      stop_edge = 0;
  longint      capture_fillers = 0;
  longint      stop_fillers = 0;
  bit          hyp_exact = 0;
  bit          fresh_reset = 0;
  int          start_words = -1;
  string  test_name;
  int     seed;
  real    adc_ppm;
  real    watchdog_us;
  real    run_start;

  string  first_test;

  // +scan_en_check runs the scan_en check alone (test_scan_en below). No run
  // of the design description passes it. The bench ties the chip's scan_en
  // pad to 0; the check's own top (tests/scan_en) drives the port from
  // scan_en_level.
  bit     scan_en_check = 0;
  logic   scan_en_level = 1'b0;

  initial begin
    string names [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ring";
    test_names(test_name, names);
    first_test = names[0];
    if (!$value$plusargs("seed=%d", seed))
      seed = (first_test == "search_reset") ? 2 : (first_test == "capture_reset") ? 3 : 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;

    // Zero words that the capture takes before word 0 of a playback from
    // rst_n, one of the model's starts
    void'($value$plusargs("start=%d", start_words));

    // The R1 runs move adc_clk 0.5% against core_clk / 3, and the capture
    // reset sweep lets the clock phases drift, unless a plusarg says otherwise
    if (!$value$plusargs("adc_ppm=%f", adc_ppm))
      adc_ppm = (first_test == "offsets") ? 5000.0 : (first_test == "zero_psdu") ? -5000.0 :
                (first_test == "capture_reset") ? 1000.0 : 0.0;
    void'($urandom(seed));
    adc_period_ns = 25.0 / (1.0 + adc_ppm * 1.0e-6);
    host.drive_delay_ns = 5.0 + $urandom_range(30);
    if (first_test == "test_mode") begin
      test_mode = 1'b1;
      test_mode_run = 1;
      ring_period_ns = core_period_ns;
      host.drive_delay_ns = 2.0;
    end
    if ($test$plusargs("scan_en_check")) begin
      scan_en_check = 1;
      test_mode = 1'b1;
      test_mode_run = 1;
      ring_period_ns = core_period_ns;
      host.drive_delay_ns = 2.0;
    end
  end

  // ==========================================================================
  // Clocks, unrelated phases
  // ==========================================================================

  // Delay to a time in ns, rounded to whole ps here so that both
  // simulators round it alike
  function automatic longint delay_ps(input real target);
    return longint'((target - $realtime) * 1000.0);
  endfunction

  initial begin
    real    next;
    longint delay;
    #0;
    next = $urandom_range(8000) / 1000.0;
    forever begin
      delay = delay_ps(next);
      if (test_mode)
        ring_rise_ps = now_ps() + delay;
      #(delay / 1000.0);
      core_clk = 1'b1;
      next += core_period_ns / 2.0;
      #(delay_ps(next) / 1000.0);
      core_clk = 1'b0;
      next += core_period_ns / 2.0;
    end
  end

  // adc_clk is held low after the edge adc_stop_edge until adc_restart
  // moves that edge on, and then rises half a period later
  initial begin
    real next;
    #0;
    next = $urandom_range(25000) / 1000.0;
    forever begin
      #(delay_ps(next) / 1000.0);
      adc_clk = 1'b1;
      next += adc_period_ns / 2.0;
      #(delay_ps(next) / 1000.0);
      adc_clk = 1'b0;
      next += adc_period_ns / 2.0;
      if (adc_stop_edge >= 0 && adc_edges >= adc_stop_edge) begin
        adc_stopped = 1;
        -> adc_halted;
        while (adc_stop_edge >= 0 && adc_edges >= adc_stop_edge)
          @(adc_restart);
        adc_stopped = 0;
        next = $realtime + adc_period_ns / 2.0;
      end
    end
  end

  // A test moves the next rising edge of ring_clk later by this much, once
  real ring_slip_ns = 0.0;

  initial begin
    real    next;
    longint delay;
    #0;
    next = $urandom_range(100000) / 1000.0;
    // in test mode the chip's ring flops run on core_clk, and so does the host
    while (test_mode) begin
      @(core_clk);
      ring_clk = core_clk;
    end
    forever begin
      delay = delay_ps(next);
      ring_rise_ps = now_ps() + delay;
      #(delay / 1000.0);
      ring_clk = 1'b1;
      next += ring_period_ns / 2.0;
      #(delay_ps(next) / 1000.0);
      ring_clk = 1'b0;
      next += ring_period_ns / 2.0;
      next += ring_slip_ns;
      ring_slip_ns = 0.0;
    end
  end

  real last_core_rise = -1.0;
  always @(posedge core_clk)
    last_core_rise = $realtime;

  // In test mode out_clk follows core_clk, while rst_n is low too. It is
  // judged a quarter period after each edge of core_clk.
  int out_clock_checks [2] = '{0, 0};
  int out_clock_faults = 0;

  always @(core_clk) begin
    if (test_mode_run && checks_armed) begin
      #(core_period_ns / 4.0);
      out_clock_checks[rst_n]++;
      if (out_clk !== core_clk && out_clock_faults < 5) begin
        out_clock_faults++;
        fail($sformatf("test mode: out_clk %b, core_clk %b, rst_n %b", out_clk, core_clk, rst_n));
      end
    end
  end

  // ==========================================================================
  // Ports while rst_n is low
  // ==========================================================================

  int reset_faults = 0;

  task automatic check_reset_ports();
    if (!rst_n && checks_armed && reset_faults < 5 &&
        (ring_out !== 1'b1 || (out_clk !== 1'b0 && !test_mode_run) || out_data !== 8'h00 || out_valid !== 1'b0 ||
         out_last !== 1'b0 || irq !== 1'b0)) begin
      reset_faults++;
      fail($sformatf("reset: ports ring_out %b out_clk %b out_data %02h out_valid %b out_last %b irq %b while rst_n is low",
                     ring_out, out_clk, out_data, out_valid, out_last, irq));
    end
  endtask

  always @(posedge core_clk or posedge ring_clk or posedge adc_clk or negedge core_clk)
    check_reset_ports();

  always @(negedge rst_n) begin
    #0.1;
    check_reset_ports();
  end

  // ==========================================================================
  // irq: registered on core_clk, OR of STATUS and IRQ_MASK
  // ==========================================================================

  logic [31:0] mask_mirror = 32'h0;
  bit          mask_settled = 1;
  int          irq_faults = 0;

  always @(irq) begin
    if (rst_n && checks_armed && irq_faults < 5 && $realtime != last_core_rise) begin
      irq_faults++;
      fail("irq: changed away from a core_clk rising edge");
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && checks_armed && mask_settled && mask_mirror == 32'h0 && irq !== 1'b0 && irq_faults < 5) begin
      irq_faults++;
      fail("irq: set while IRQ_MASK is 0");
    end
  end

  always @(negedge rst_n)
    mask_mirror = 32'h0;

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic int post(input logic [63:0] frame, input int min_idle = 64, input bit expect_taken = 1,
                              input longint earliest = -1);
    return ring.post(frame, min_idle, expect_taken, (earliest < 0) ? ring.first_edge_after_reset() : earliest);
  endfunction

  // The host's flags are read after its step at each edge, so a test that
  // waits here goes on at the same edge in every simulator
  task automatic wait_done(input int id);
    while (!ring.txns[id].done)
      @(ring_stepped);
  endtask

  task automatic wait_forwarded(input int id);
    while (!ring.txns[id].forward_seen && !ring.txns[id].done)
      @(ring_stepped);
  endtask

  // The first rising edge of ring_clk after this instant, once the host has stepped
  task automatic ring_edge();
    longint start;
    start = now_ps();
    do
      @(ring_stepped);
    while (now_ps() == start);
  endtask

  task automatic ring_access(input int hop, input bit write, input logic [7:0] address,
                             input logic [31:0] data, output logic [1:0] status, output logic [31:0] value);
    int id;
    id = post(ring_frame(hop, write, address, data, 2'b00));
    wait_done(id);
    check(ring.txns[id].returned && !ring.txns[id].aborted,
          $sformatf("ring: access hop %0d address %02h got no answer", hop, address));
    status = ring.txns[id].returned_frame[17:16];
    value = ring.txns[id].returned_frame[49:18];
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    if (address == REG_IRQ_MASK)
      mask_settled = 0;
    ring_access(0, 1, address, data, status, value);
    check(status == 2'b01, $sformatf("ring: write %02h returned status %02b", address, status));
    check(value == data, $sformatf("ring: write %02h returned data %08h for %08h", address, value, data));
    if (address == REG_IRQ_MASK) begin
      mask_mirror = data & WRITABLE[REG_IRQ_MASK];
      repeat (3)
        @(posedge core_clk);
      mask_settled = 1;
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(0, 0, address, 32'h0, status, value);
    check(status == 2'b01, $sformatf("ring: read %02h returned status %02b", address, status));
  endtask

  // Accesses back to back at the minimum gap, hop 0
  task automatic read_batch(input logic [7:0] addresses [$], output logic [31:0] values [$]);
    int ids [$];
    values.delete();
    foreach (addresses[k])
      ids.push_back(post(ring_frame(0, 0, addresses[k], 32'h0, 2'b00)));
    foreach (ids[k]) begin
      wait_done(ids[k]);
      check(ring.txns[ids[k]].returned && ring.txns[ids[k]].returned_frame[17:16] == 2'b01,
            $sformatf("ring: read %02h returned %s", addresses[k], frame_text(ring.txns[ids[k]].returned_frame)));
      values.push_back(ring.txns[ids[k]].returned_frame[49:18]);
    end
  endtask

  task automatic write_batch(input logic [7:0] addresses [$], input logic [31:0] data [$]);
    int ids [$];
    foreach (addresses[k])
      ids.push_back(post(ring_frame(0, 1, addresses[k], data[k], 2'b00)));
    foreach (ids[k]) begin
      wait_done(ids[k]);
      check(ring.txns[ids[k]].returned && ring.txns[ids[k]].returned_frame[17:16] == 2'b01,
            $sformatf("ring: write %02h returned %s", addresses[k], frame_text(ring.txns[ids[k]].returned_frame)));
    end
  endtask

  task automatic expect_batch(input logic [7:0] addresses [$], input logic [31:0] expected [$]);
    logic [31:0] values [$];
    read_batch(addresses, values);
    foreach (addresses[k])
      check(values[k] == expected[k], $sformatf("register %02h reads %08h, expected %08h", addresses[k],
                                                values[k], expected[k]));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    check(value == expected, $sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic part_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1, 1, address, data, status, value);
    check(status == 2'b01, $sformatf("ring: second part write %02h returned status %02b", address, status));
  endtask

  task automatic part_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(1, 0, address, 32'h0, status, value);
    check(status == 2'b01, $sformatf("ring: second part read %02h returned status %02b", address, status));
  endtask

  // STATUS read with the irq check: a set bit stays set until a write clears it
  function automatic void check_irq(input logic [31:0] value, input logic irq_before);
    check(value[31:7] == 0, $sformatf("STATUS reads %08h, reserved bits set", value));
    if ((value & mask_mirror) != 0)
      check(irq === 1'b1, $sformatf("irq is 0 with STATUS %08h and IRQ_MASK %08h", value, mask_mirror));
    else
      check(irq_before === 1'b0, $sformatf("irq was 1 before a read of STATUS %08h with IRQ_MASK %08h",
                                           value, mask_mirror));
  endfunction

  task automatic status_read(output logic [31:0] value);
    logic irq_before;
    irq_before = irq;
    reg_read(REG_STATUS, value);
    check_irq(value, irq_before);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam real RESET_LOW_NS = 300.0;

  // rst_n low for low_ns, released between 10 and 90 ns ahead of a ring_clk edge
  task automatic chip_reset(input real low_ns = RESET_LOW_NS);
    real lead;
    lead = 10.0 + $urandom_range(80);
    ring_edge();
    if (test_mode)
      #(1.0);
    else
      #(ring_period_ns - lead + 3.0 * ring_period_ns - low_ns);
    rst_n = 1'b0;
    checks_armed = 1;
    rx_cut_allowed = 1;
    adc_playing = 0;
    #(low_ns);
    rst_n = 1'b1;
    fresh_reset = 1;
    ring_edge();
    rx_cut_allowed = 0;
  endtask

  // The first reset starts from whatever state the chip powers up in, with
  // random bits on ring_in. A two-state simulator applies an asynchronous
  // reset only on an edge of the reset net, and a net that powers up low has
  // none, so the ports are judged from the second reset on.
  task automatic random_start();
    ring_noise = 1;
    #0.001;
    rst_n = 1'b0;
    #(RESET_LOW_NS);
    ring_edge();
    #(test_mode ? 1.0 : ring_period_ns - 10.0 - $urandom_range(80));
    rst_n = 1'b1;
    #(1000.0 + $urandom_range(1000));
    ring_noise = 0;
    checks_armed = 1;
    chip_reset();
  endtask

  // One soft reset, then an access in the next frame slot
  task automatic soft_reset(input logic [3:0] units);
    logic [31:0] value;
    if (units[3])
      rx_cut_allowed = 1;
    reg_write(REG_RESET, {28'h0, units});
    reg_read(REG_RESET, value);
    check(value[3:0] == 4'h0, $sformatf("RESET reads %08h one frame after it was written", value));
    rx_cut_allowed = 0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  CaseData     case_data;

  function automatic logic [31:0] ctrl_value(int mask, bit output_enable = 1);
    return {16'h0, mask[7:0], 4'h0, output_enable, 3'b111};
  endfunction

  // adc_clk held low from its next falling edge, and started again
  task automatic adc_hold();
    adc_stop_edge = adc_edges;
    while (!adc_stopped)
      @(adc_halted);
  endtask

  // adc_clk started again, to be held after count more edges if count > 0
  task automatic adc_run(input int count = 0);
    adc_stop_edge = (count > 0) ? adc_edges + count : -1;
    adc_stopped = 0;
    -> adc_restart;
  endtask

  task automatic adc_wait_stopped();
    while (!adc_stopped)
      @(adc_halted);
  endtask

  // Breaks in the capture at known words. A break is planned once its
  // playback has started. adc_clk stops once words words of the capture have
  // been taken and its registers hold no later word of the case, and the
  // capture FIFO drains to its last words while the ring access runs, so no
  // channelizer frame is in flight. skip words of the case are never played,
  // as if they had come during the break. A CAPTURE reset needs words to be a
  // multiple of 8, so that the FIFO is empty. The two words in the capture
  // registers when the clock stops and the two edges after it, which release
  // the write side, are lost, and fillers are played there.
  task automatic plan_capture_reset(input longint words);
    check(words % 8 == 0 && words > adc_consumed,
          $sformatf("CAPTURE reset planned after %0d words, %0d taken", words, adc_consumed));
    adc_halts.push_back('{words: words, tail: 2});
  endtask

  // A CAPTURE_EN pause keeps the two words in the capture registers, which
  // are written after CAPTURE_EN falls. The capture then takes no word until
  // CAPTURE_EN is set again, and the FIFO keeps the words short of a
  // channelizer frame.
  task automatic plan_capture_pause(input longint words);
    check(words > adc_consumed, $sformatf("capture pause planned after %0d words, %0d taken", words, adc_consumed));
    adc_halts.push_back('{words: words, tail: 0});
  endtask

  task automatic held_capture_reset(input int skip);
    int id;
    adc_wait_stopped();
    id = post(ring_frame(0, 1, REG_RESET, 32'h0000_0001, 2'b00));
    wait_forwarded(id);
    adc_fillers = 2;
    adc_position += skip;
    adc_run();
    wait_done(id);
    check(ring.txns[id].returned_frame[17:16] == 2'b01, "ring: RESET write status");
  endtask

  task automatic held_capture_pause(input int skip);
    adc_wait_stopped();
    reg_write(REG_CTRL, ctrl_mirror & ~(32'h1 << CTRL_CAPTURE));
    adc_fillers = 4;
    adc_run(4);
    adc_wait_stopped();
    reg_write(REG_CTRL, ctrl_mirror);
    adc_fillers = 0;
    adc_position += skip;
    adc_run();
  endtask

  // Settings of a case and the units on with CAPTURE_EN last. adc_clk is held
  // low while CTRL is written, so the capture takes its first word at the
  // first edge after the clock starts again, and word 0 of the case comes
  // start_words zero words later.
  task automatic start_case(input CaseData data, input bit output_enable = 1, input bit clear_records = 1,
                            input bit play = 1);
    int id;
    int base_id;
    if (play && start_words < 0) begin
      fail("a playback needs +start=N, the count of zero words before word 0");
      start_words = 0;
    end
    write_batch('{REG_SEARCH_CFG, REG_DETECT_CFG},
                '{{25'h0, 3'(data.shift), 2'b00, 2'(data.dwell - 1)}, {16'(data.floor_value), 8'h00, 8'(data.ratio)}});
    if (clear_records)
      clear_received();
    adc_words = data.stimulus;
    adc_position = 0;
    ctrl_mirror = ctrl_value(data.mask, output_enable);
    tags_from_reset = fresh_reset;
    sweep_start = !fresh_reset && data.sweeps.size() > 0;
    if (fresh_reset)
      origin_starts = '{start_words};
    fresh_reset = 0;
    adc_hold();
    id = post(ring_frame(0, 1, REG_CTRL, ctrl_mirror & ~32'h1, 2'b00));
    base_id = post(ring_frame(0, 0, REG_HYP_COUNT, 32'h0, 2'b00));
    id = post(ring_frame(0, 1, REG_CTRL, ctrl_mirror, 2'b00));
    wait_forwarded(id);
    if (play)
      adc_start_edge = adc_edges + 1 + start_words;
    adc_consumed = 0;
    capture_edge = adc_edges + 1;
    capture_fillers = adc_filler_edges;
    hyp_exact = 1;
    adc_run();
    wait_done(id);
    hyp_base = ring.txns[base_id].returned_frame[49:18];
  endtask

  // A playback a whole number of tag cycles (512 samples, 5120 ADC words)
  // after the playback from rst_n whose word 0 came at origin_edge, with the
  // capture on throughout and quiet words between. The channelizer then
  // stands where it stood at that start, and SEARCH_EN, set in the last
  // symbol before tag 0, starts the first dwell at tag 0, so the model's
  // results at that playback's capture start hold.
  localparam int CYCLE_WORDS = 5120;
  localparam int ENABLE_LEAD_WORDS = 340;

  task automatic start_case_at(input CaseData data, input longint origin_edge, input logic [31:0] ctrl);
    longint word0;
    longint now_edge;
    longint start_edge;
    real    enable_time;
    int     id;
    int     base_id;
    ctrl_mirror = ctrl;
    write_batch('{REG_SEARCH_CFG, REG_DETECT_CFG, REG_CTRL},
                '{{25'h0, 3'(data.shift), 2'b00, 2'(data.dwell - 1)}, {16'(data.floor_value), 8'h00, 8'(data.ratio)},
                  ctrl & ~(32'h1 << CTRL_SEARCH)});
    clear_received();
    adc_words = data.stimulus;
    adc_position = 0;
    tags_from_reset = 1;
    sweep_start = 0;
    fresh_reset = 0;

    // the next cycle start that leaves room for a frame and its idle bits
    now_edge = adc_edges;
    word0 = origin_edge + CYCLE_WORDS * ((now_edge + 1200 - origin_edge) / CYCLE_WORDS + 1);
    enable_time = $realtime + (word0 - ENABLE_LEAD_WORDS - now_edge) * adc_period_ns;
    start_edge = ring.edges + longint'((enable_time - $realtime) / ring_period_ns) - 64;
    base_id = post(ring_frame(0, 0, REG_HYP_COUNT, 32'h0, 2'b00));
    id = post(ring_frame(0, 1, REG_CTRL, ctrl, 2'b00), 64, 1, start_edge);
    adc_start_edge = word0;
    capture_edge = word0;
    capture_fillers = adc_filler_edges;
    hyp_exact = 1;
    wait_done(id);
    hyp_base = ring.txns[base_id].returned_frame[49:18];
    check(ring.txns[id].returned_frame[17:16] == 2'b01, "ring: CTRL write before a playback");
    check(ring.bit63_time(id) > enable_time - 3.0 * ring_period_ns && ring.bit63_time(id) < enable_time + 3.0 * ring_period_ns,
          $sformatf("SEARCH_EN written at %0.3f us, planned %0.3f us", ring.bit63_time(id) / 1000.0, enable_time / 1000.0));
    while (adc_start_edge >= 0)
      @(posedge adc_clk);
    check(adc_first_edge == word0, $sformatf("playback began at ADC edge %0d, planned %0d", adc_first_edge, word0));
  endtask

  // The search stops 70 us after the playback, once every dwell that holds a
  // word of the case has ended. The chip then raises the model's detections,
  // and none falls between the record checks and the counter reads.
  task automatic wait_case_end(input real tail_us = 70.0);
    int id;
    while (adc_playing)
      #(1000.0);
    #(tail_us * 1000.0);
    id = post(ring_frame(0, 1, REG_CTRL, ctrl_mirror & ~(32'h1 << CTRL_SEARCH), 2'b00));
    wait_forwarded(id);
    stop_edge = adc_edges;
    stop_fillers = adc_filler_edges;
    wait_done(id);
    #(10_000.0);
  endtask

  // Every channel sample of an enabled channel makes BINS hypotheses. The
  // count runs from the capture start to the end of SEARCH_EN, which is known
  // to within the eight bit times in which the chip executes a write, and
  // leaves out the fillers that the capture lost at breaks. Without a reset
  // just before, the search starts at the next symbol boundary, up to 63
  // samples later.
  task automatic check_hypotheses(input CaseData data);
    logic [31:0] value;
    longint      words;
    real         expected;
    real         slack;
    real         late;
    if (!hyp_exact)
      return;
    reg_read(REG_HYP_COUNT, value);
    words = stop_edge - capture_edge - (stop_fillers - capture_fillers);
    expected = $countones(data.mask[7:0]) * bin_count * words / 10.0;
    slack = $countones(data.mask[7:0]) * bin_count * 6.0;
    late = tags_from_reset ? 0.0 : $countones(data.mask[7:0]) * bin_count * 63.0;
    $display("HYPOTHESES %s: %0d counted, %0.0f expected from %0d ADC words", data.name, value - hyp_base,
             expected, words);
    check(value - hyp_base >= expected - slack - late && value - hyp_base <= expected + slack,
          $sformatf("%s: HYP_COUNT grew by %0d, expected %0.0f", data.name, value - hyp_base, expected));
  endtask

  // Contexts left in a broken frame by a disruptive test are cleared before a
  // clean playback, since they ignore every detection until their PHR length ends
  task automatic clear_contexts();
    soft_reset(RESET_DESPREAD);
    reg_expect(REG_CONTEXT_STATE, 32'h0);
  endtask

  function automatic CaseData load(string name, bit sweep = 0);
    CaseData data;
    data = load_case(CASES, name, bin_count, sweep);
    if (data == null) begin
      $display("BENCH FAIL: case %s cannot be loaded", name);
      $finish;
    end
    return data;
  endfunction

  // Directed cases sit beside the chip's cases, with results from the same
  // model. Each is judged at the one capture start that its file names.
  task automatic directed_case(input string name);
    case_data = load_case(DIRECTED_CASES, name, bin_count, 0);
    if (case_data == null) begin
      $display("BENCH FAIL: case %s cannot be loaded", name);
      $finish;
    end
    check(case_data.start == start_words,
          $sformatf("case %s is judged at a start of %0d words, the run's start is %0d", name,
                    case_data.start, start_words));
    chip_reset();
    reg_write(REG_IRQ_MASK, 32'h0000_0042);
    start_case(case_data);
    wait_case_end();
    check_records(case_data, 0);
    check_counters(case_data);
  endtask

  // ==========================================================================
  // Record checks against the unit models
  // ==========================================================================

  // The model runs each context on the quiet input until it is idle, so an
  // exact check waits for the same
  task automatic wait_contexts_idle();
    logic [31:0] value;
    real         limit;
    limit = $realtime + 400_000.0;
    reg_read(REG_CONTEXT_STATE, value);
    while (value != 0 && $realtime < limit) begin
      #(20_000.0);
      reg_read(REG_CONTEXT_STATE, value);
    end
    check(value == 0, $sformatf("CONTEXT_STATE %08h 400 us after the playback", value));
  endtask

  task automatic check_records(input CaseData data, input bit lenient, input bit drops = 0);
    if (!lenient)
      wait_contexts_idle();
    board.check_records(data, lenient, drops);
    if (!lenient && tags_from_reset && board.start_matches.size() > 0)
      board.matched_starts(origin_starts);
  endtask

  task automatic check_counters(input CaseData data, input bit exact_frames = 1);
    logic [31:0] values [$];
    logic        irq_before;
    irq_before = irq;
    read_batch('{REG_COUNT_DETECT, REG_COUNT_FRAME, REG_COUNT_DROP, REG_COUNT_CAPTURE, REG_LAST_DETECT,
                 REG_LAST_PEAK, REG_CONTEXT_STATE, REG_STATUS}, values);
    check_irq(values[7], irq_before);
    board.check_counters(data, values[0], values[1], values[2], values[3], values[7], values[4], values[5], values[6],
                         exact_frames);
    check_hypotheses(data);
  endtask

  // Clear the counters and STATUS between playbacks
  task automatic clear_counters();
    write_batch('{REG_COUNT_DETECT, REG_COUNT_FRAME, REG_COUNT_DROP, REG_COUNT_CAPTURE, REG_STATUS},
                '{32'h0, 32'h0, 32'h0, 32'h0, 32'h7F});
  endtask

  // A playback from reset, checked exactly against the model
  task automatic clean_case(input string name);
    case_data = load(name);
    chip_reset();
    reg_write(REG_IRQ_MASK, 32'h0000_0042);
    start_case(case_data);
    wait_case_end();
    check_records(case_data, 0);
    check_counters(case_data);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Ring protocol: both parts, reset values, reserved bits, CRC and address
  // errors, idle rules, and rst_n across every bit of a transfer
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] values [16];
    logic [1:0]  status;
    logic [63:0] frame;
    int          ids [$];
    int          id;

    // reset values, read back to back
    step("reset values");
    ids.delete();
    for (int address = 0; address < 16; address++) begin
      id = post(ring_frame(0, 0, 8'(address), 32'h0, 2'b00));
      ids.push_back(id);
    end
    foreach (ids[k]) begin
      wait_done(ids[k]);
      values[k] = ring.txns[ids[k]].returned_frame[49:18];
      check(ring.txns[ids[k]].returned_frame[17:16] == 2'b01, $sformatf("read %02h status", k));
    end
    for (int address = 1; address < 16; address++)
      check(values[address] == RESET_VALUE[address],
            $sformatf("reset value of %02h is %08h, expected %08h", address, values[address], RESET_VALUE[address]));

    // every register written with ones, then read
    step("reserved bits");
    begin
      logic [7:0]  addresses [$];
      logic [31:0] ones [$];
      logic [31:0] expected [$];
      logic [31:0] status_value;
      for (int address = 0; address < 16; address++) begin
        addresses.push_back(8'(address));
        ones.push_back((address == REG_RESET || address == REG_CTRL) ? 32'hFFFF_FFF0 : 32'hFFFF_FFFF);
        expected.push_back(32'h0);
      end
      mask_settled = 0;
      write_batch(addresses, ones);
      mask_mirror = 32'h7F;
      expected[REG_ID] = values[0];
      expected[REG_CTRL] = 32'h0000_FF00;
      expected[REG_SEARCH_CFG] = 32'h0000_0073;
      expected[REG_DETECT_CFG] = 32'hFFFF_00FF;
      expected[REG_IRQ_MASK] = 32'h0000_007F;
      expected[REG_SCRATCH] = 32'hFFFF_FFFF;
      expected[REG_STATUS] = 32'h0;
      expect_batch(addresses, expected);
      mask_settled = 1;
      status_read(status_value);
    end
    reg_write(REG_SEARCH_CFG, 32'h0000_0041);
    reg_expect(REG_SEARCH_CFG, 32'h0000_0041);
    reg_write(REG_DETECT_CFG, 32'h1234_5678);
    reg_expect(REG_DETECT_CFG, 32'h1234_0078);
    reg_write(REG_IRQ_MASK, 32'h0000_0000);
    reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(REG_SCRATCH, 32'hA5A5_5A5A);
    reg_write(REG_SCRATCH, 32'h8000_0001);
    reg_expect(REG_SCRATCH, 32'h8000_0001);

    // second part, and a hop beyond the ring
    step("second part");
    part_write(8'h05, 32'hCAFE_F00D);
    check(part_registers[5] == 32'hCAFE_F00D, "second part: write through the chip not executed");
    part_read(8'h05, value);
    check(value == 32'hCAFE_F00D, $sformatf("second part reads %08h", value));
    part_read(8'h00, value);
    check(value == PART_IDENT, $sformatf("second part ID reads %08h", value));
    part_write(8'h0F, 32'h0BAD_CAFE);
    reg_expect(REG_SCRATCH, 32'h8000_0001);
    ring_access(1, 0, 8'h20, 32'h1357_2468, status, value);
    check(status == 2'b10 && value == 32'h1357_2468, $sformatf("second part unmapped: status %02b data %08h", status, value));
    for (int hop = 2; hop < 16; hop += 13) begin
      id = post(ring_frame(hop, 1, REG_SCRATCH, 32'h7777_7777, 2'b00));
      wait_done(id);
      frame = ring.txns[id].returned_frame;
      check(frame_status(frame) == 2'b00 && frame_hop(frame) == hop - 2 && ring_crc_ok(frame),
            $sformatf("hop %0d came back as %s", hop, frame_text(frame)));
    end
    reg_expect(REG_SCRATCH, 32'h8000_0001);
    check(part_registers[15] == 32'h0BAD_CAFE, "second part executed a frame of hop 2");

    // unmapped addresses
    step("unmapped addresses");
    for (int address = 16; address < 256; address += 79) begin
      ring_access(0, 0, 8'(address), 32'h2468_1357, status, value);
      check(status == 2'b10 && value == 32'h2468_1357, $sformatf("read %02h: status %02b data %08h", address, status, value));
    end
    ring_access(0, 1, 8'h10, 32'h0000_0001, status, value);
    check(status == 2'b10, $sformatf("write 10: status %02b", status));
    ring_access(0, 0, 8'hFF, 32'h0, status, value);
    check(status == 2'b10, $sformatf("read FF: status %02b", status));

    // CRC errors in data, hop and CRC bits; nothing is written anywhere
    step("CRC errors");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      int position;
      position = (bit_index == 0) ? 30 : (bit_index == 1) ? 61 : 3;
      frame = ring_frame(0, 1, REG_SCRATCH, 32'h1111_1111, 2'b00);
      frame[position] = ~frame[position];
      id = post(frame);
      wait_done(id);
      check(frame_status(ring.txns[id].returned_frame) == 2'b11 &&
            ring.txns[id].returned_frame[62:18] == frame[62:18],
            $sformatf("bad CRC frame came back as %s", frame_text(ring.txns[id].returned_frame)));
    end
    frame = ring_frame(1, 1, 8'h05, 32'h2222_2222, 2'b00);
    frame[40] = ~frame[40];
    id = post(frame);
    wait_done(id);
    check(frame_status(ring.txns[id].returned_frame) == 2'b11, "bad CRC frame to the second part");
    check(part_registers[5] == 32'hCAFE_F00D, "second part executed a frame with a bad CRC");
    reg_expect(REG_SCRATCH, 32'h8000_0001);

    // frames already carrying a status pass unchanged
    step("status preset");
    for (int preset = 1; preset < 4; preset++) begin
      id = post(ring_frame(0, 1, REG_SCRATCH, 32'h3333_3333, 2'(preset)));
      wait_done(id);
      check(ring.txns[id].returned_frame == ring.txns[id].sent,
            $sformatf("frame with status %02b changed to %s", preset, frame_text(ring.txns[id].returned_frame)));
    end
    reg_expect(REG_SCRATCH, 32'h8000_0001);

    // a start after 63 idle bits is not taken, after 64 it is
    step("idle gap");
    id = post(ring_frame(0, 1, REG_SCRATCH, 32'h0A0A_0A0A, 2'b00));
    id = post(ring_frame(0, 1, REG_SCRATCH, 32'hB0B0_B0B0, 2'b00), 63, 0);
    id = post(ring_frame(0, 0, REG_SCRATCH, 32'h0, 2'b00));
    wait_done(id);
    check(ring.txns[id].returned_frame[49:18] == 32'h0A0A_0A0A,
          $sformatf("SCRATCH %08h: a frame after 63 idle bits was taken", ring.txns[id].returned_frame[49:18]));

    // back-to-back frames at the minimum gap
    step("back to back");
    ids.delete();
    for (int k = 0; k < 6; k++) begin
      id = post(ring_frame(k % 2, 1, 8'h0F, 32'h4000_0000 + k, 2'b00));
      ids.push_back(id);
      id = post(ring_frame(k % 2, 0, 8'h0F, 32'h0, 2'b00));
      ids.push_back(id);
    end
    foreach (ids[k]) begin
      wait_done(ids[k]);
      if (k % 2 == 1)
        check(ring.txns[ids[k]].returned_frame[49:18] == 32'h4000_0000 + k / 2,
              $sformatf("back-to-back read %0d: %s", k, frame_text(ring.txns[ids[k]].returned_frame)));
    end

    // a start bit sampled at the 66th edge after rst_n rises is not taken
    step("start after reset");
    chip_reset();
    id = post(ring_frame(0, 1, REG_SCRATCH, 32'h0000_0066, 2'b00), 0, 0, ring.first_edge_after_reset() - 1);
    reg_expect(REG_SCRATCH, 32'h0);
    chip_reset();
    id = post(ring_frame(0, 1, REG_SCRATCH, 32'h0000_0067, 2'b00), 0, 1, ring.first_edge_after_reset());
    wait_done(id);
    reg_expect(REG_SCRATCH, 32'h0000_0067);

    // rst_n at each bit time of a transfer and its crossing into the core
    step("rst_n sweep");
    for (int k = 0; k < 10; k++) begin
      logic [7:0] address;
      logic [31:0] data;
      int          mask_id;
      address = (k % 3 == 2) ? REG_RESET : REG_SCRATCH;
      data = (k % 3 == 2) ? 32'h0000_000F : 32'h5000_0000 + k;
      mask_settled = 0;
      mask_id = post(ring_frame(0, 1, REG_IRQ_MASK, 32'h0000_007F, 2'b00));
      id = post(ring_frame(0, 1, address, data, 2'b00));
      while (!ring.txns[id].started)
        @(ring_stepped);
      repeat (64 + k - 1)
        ring_edge();
      #($urandom_range(99) + 0.5);
      reset_pulse();
      mask_settled = 1;
      expect_batch('{REG_SCRATCH, REG_IRQ_MASK, REG_CTRL, REG_RESET},
                   '{32'h0, 32'h0, 32'h0000_FF00, 32'h0});
    end
  endtask

  // rst_n from now, at least the minimum, released ahead of a ring edge
  task automatic reset_pulse();
    rst_n = 1'b0;
    rx_cut_allowed = 1;
    adc_playing = 0;
    #(RESET_LOW_NS);
    ring_edge();
    #(ring_period_ns - 10.0 - $urandom_range(80));
    rst_n = 1'b1;
    ring_edge();
    rx_cut_allowed = 0;
  endtask

  // Sustained workload on all eight channels: throughput from HYP_COUNT
  task automatic test_workload();
    int          id;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    real         first_time;
    real         second_time;
    real         rate;
    real         expected;

    case_data = load("f_workload");
    chip_reset();
    start_case(case_data);
    #(40_000.0);
    id = post(ring_frame(0, 0, REG_HYP_COUNT, 32'h0, 2'b00));
    wait_done(id);
    first = ring.txns[id].returned_frame[49:18];
    first_time = ring.bit63_time(id);
    #(360_000.0);
    id = post(ring_frame(0, 0, REG_HYP_COUNT, 32'h0, 2'b00));
    wait_done(id);
    second = ring.txns[id].returned_frame[49:18];
    second_time = ring.bit63_time(id);
    rate = (second - first) / (second_time - first_time) * 1000.0;
    expected = 8.0 * 4.0 * bin_count * (25.0 / adc_period_ns);
    $display("HYP_COUNT %0d at %0.3f us and %0d at %0.3f us: %0.3f Mhyp/s, expected %0.3f",
             first, first_time / 1000.0, second, second_time / 1000.0, rate, expected);
    $display("FIGURE mhyp_per_s %0d", $rtoi(rate + 0.5));
    check(rate > expected * 0.997 && rate < expected * 1.003,
          $sformatf("hypothesis rate %0.3f Mhyp/s, expected %0.3f", rate, expected));
    if (rate < 256.0)
      note($sformatf("hypothesis rate %0.3f Mhyp/s is below the 256 target", rate));
    wait_case_end();
    check_records(case_data, 0);
    check_counters(case_data);
    reg_read(REG_COUNT_DROP, value);
    check(value[15:0] == 0, $sformatf("workload: %0d task overflows", value[15:0]));
  endtask

  // Every soft reset alone and together in mid-traffic, each followed by an
  // access in the next frame slot, then rst_n in mid-traffic, then a clean frame
  task automatic test_resets();
    CaseData     offsets;
    CaseData     single;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] status;
    logic [3:0]  units [5];
    int          id;
    int          write_id;
    real         window;

    units = '{RESET_SEARCH, RESET_DESPREAD, RESET_OUTPUT, RESET_CAPTURE, 4'hF};
    case_data = load("f_workload");
    offsets = load("b_offsets_drift");
    single = load("a_single_frame");
    chip_reset();
    reg_write(REG_SCRATCH, 32'h5CA7_C4ED);
    start_case(case_data);
    #(30_000.0);
    foreach (units[k]) begin
      reg_read(REG_HYP_COUNT, previous);
      if (units[k][3])
        rx_cut_allowed = 1;
      write_id = post(ring_frame(0, 1, REG_RESET, {28'h0, units[k]}, 2'b00));
      id = post(ring_frame(0, 0, REG_HYP_COUNT, 32'h0, 2'b00));
      wait_done(id);
      after = ring.txns[id].returned_frame[49:18];
      window = ring.bit63_time(id) - ring.bit63_time(write_id) + 8.0 * ring_period_ns;
      check(ring.txns[write_id].returned_frame[17:16] == 2'b01, "RESET write status");
      reg_expect(REG_RESET, 32'h0);
      rx_cut_allowed = 0;
      if (units[k][1]) begin
        check(after < previous && after <= 8.0 * 4.0 * bin_count * window / 1000.0 + 64,
              $sformatf("HYP_COUNT %0d after a SEARCH reset (%0d before, %0.1f us window)", after, previous, window / 1000.0));
        #(40_000.0);
        reg_read(REG_HYP_COUNT, value);
        check(value > after, $sformatf("HYP_COUNT %0d, then %0d: the search did not resume", after, value));
      end
      else
        check(after > previous, $sformatf("HYP_COUNT %0d, then %0d, without a SEARCH reset", previous, after));
      if (units[k][2]) begin
        reg_read(REG_CONTEXT_STATE, value);
        for (int channel = 0; channel < 8; channel++)
          check(value[2*channel +: 2] != 2'b11, $sformatf("CONTEXT_STATE %08h", value));
      end
      status_read(status);
      check(status[ST_CAPTURE_OVERFLOW] == 0 && status[ST_TASK_OVERFLOW] == 0,
            $sformatf("STATUS %02h after reset %b", status[7:0], units[k]));
      expect_batch('{REG_SCRATCH, REG_SEARCH_CFG, REG_CTRL},
                   '{32'h5CA7_C4ED, {25'h0, 3'(case_data.shift), 2'b00, 2'(case_data.dwell - 1)}, ctrl_value(case_data.mask)});
      #(25_000.0);
    end
    wait_case_end();
    check_records(case_data, 1);
    reg_expect(REG_COUNT_CAPTURE, 32'h0);
    reg_read(REG_COUNT_DROP, value);
    check(value[15:0] == 0, $sformatf("%0d task overflows", value[15:0]));

    // rst_n in mid-traffic, at its minimum length
    clear_counters();
    start_case(offsets);
    #(150_000.0);
    chip_reset();
    begin
      logic [7:0]  addresses [$];
      logic [31:0] expected [$];
      for (int address = 1; address < 16; address++) begin
        addresses.push_back(8'(address));
        expected.push_back(RESET_VALUE[address]);
      end
      expect_batch(addresses, expected);
    end
    #(20_000.0);
    check(out_valid === 1'b0, "output port active after rst_n");

    // then a frame decodes exactly
    start_case(single);
    wait_case_end();
    check_records(single, 0);
    check_counters(single);
  endtask

  // OUTPUT resets while the port sends, one at each phase of out_clk in
  // turn. With floor and ratio at 0 every dwell of every channel raises a
  // detection, so DETECT records leave in a burst at each dwell boundary,
  // one dwell (640 ADC words) apart. Each RESET write is timed from one
  // burst to execute early in the next, and the ring's edges are moved
  // first so that the write's execution edge lies half a core period past
  // the wanted core edge of out_clk. The receiver checks that out_ changes
  // only at the launch edge.
  localparam int  OUTPUT_ROUNDS_MIN = 8;
  localparam int  OUTPUT_ROUNDS_MAX = 16;
  localparam real BURST_GAP_NS = 4000.0;
  localparam real BURST_LAND_NS = 300.0;

  real out_rise_ns = -1.0;
  real out_busy_ns = -1.0e9;

  always @(posedge out_clk) begin
    out_rise_ns = $realtime;
    if (out_valid === 1'b1)
      out_busy_ns = $realtime;
  end

  // Time since the latest rise of out_clk, within one out_clk period
  function automatic real out_clk_offset(input real at_ns);
    real period;
    real offset;
    period = 4.0 * core_period_ns;
    offset = at_ns - out_rise_ns;
    while (offset < 0.0)
      offset += period;
    while (offset >= period - 0.001)
      offset -= period;
    return offset;
  endfunction

  // The first rise of out_clk with out_valid at 1 after BURST_GAP_NS of
  // rises with it at 0, or -1 once limit_ns has passed
  task automatic wait_burst(input real limit_ns, output real start);
    real busy;
    busy = out_busy_ns;
    start = -1.0;
    while (start < 0.0 && $realtime < limit_ns) begin
      @(posedge out_clk);
      if (out_valid === 1'b1) begin
        if ($realtime - busy >= BURST_GAP_NS)
          start = $realtime;
        busy = $realtime;
      end
    end
  endtask

  // One RESET write timed from the burst that began at start to execute
  // early in the next, which it returns in next_start. A dwell in which
  // every context ignores its detection sends no record, and the next
  // burst is then taken to start one dwell on.
  task automatic output_reset_round(input int round, input real start, input int unsigned records_before,
                                    output real next_start, output int unsigned records_after, output int id,
                                    output int phase, output bit busy, output bit resumed);
    real         out_period;
    real         dwell_ns;
    real         offset;
    real         reference_ns;
    real         execute_ns;
    real         window_end;
    real         first_zero;
    longint      reference;
    longint      execute_edge;
    int          zeros;
    int          longest;
    int unsigned cuts;
    logic        clock_before;
    bit          sampled;

    out_period = 4.0 * core_period_ns;
    dwell_ns = 640.0 * adc_period_ns;

    // ring edges moved to the wanted phase
    ring_edge();
    offset = out_clk_offset($realtime);
    ring_slip_ns = ((round % 4) + 0.5) * core_period_ns - offset;
    if (ring_slip_ns < 0.0)
      ring_slip_ns += out_period;
    ring_edge();
    reference = ring.edges;
    reference_ns = $realtime;

    // The write executes a few core clocks after the ring edge that
    // follows the one that samples its bit 63, 65 edges after its start
    execute_edge = reference + longint'($ceil((start + dwell_ns + BURST_LAND_NS - reference_ns) / ring_period_ns));
    execute_ns = reference_ns + (execute_edge - reference) * ring_period_ns;
    id = post(ring_frame(0, 1, REG_RESET, {28'h0, RESET_OUTPUT}, 2'b00), 64, 1, execute_edge - 65);
    wait_burst(execute_ns - 1.5 * ring_period_ns, next_start);
    if (next_start < 0.0)
      next_start = start + dwell_ns;

    // from the edge that samples bit 63 to the end of the latest reset
    // that the write can start, eight bit times on
    while (ring.edges < execute_edge - 1)
      @(ring_stepped);
    check(ring.txns[id].started && ring.txns[id].start_edge == execute_edge - 65 && ring.edges == execute_edge - 1,
          $sformatf("output_reset: RESET write %0d started at ring edge %0d, planned %0d, and watched from edge %0d",
                    round, ring.txns[id].start_edge, execute_edge - 65, ring.edges));
    rx_cut_allowed = 1;
    cuts = rx_cuts;
    window_end = execute_ns + 7.0 * ring_period_ns + 20.0 * core_period_ns;
    clock_before = out_clk;
    sampled = 0;
    busy = 0;
    resumed = 0;
    phase = 0;
    zeros = 0;
    longest = 0;
    first_zero = -1.0;
    while ($realtime < window_end) begin
      @(negedge core_clk);
      if (!sampled && $realtime >= execute_ns) begin
        sampled = 1;
        busy = (out_valid === 1'b1);
        phase = int'($floor(out_clk_offset(execute_ns) / core_period_ns)) % 4;
        resumed = (rx_record_count > records_before);
      end
      if (out_clk === 1'b1 && clock_before === 1'b0) begin
        if (out_valid === 1'b0) begin
          zeros++;
          if (zeros > longest)
            longest = zeros;
          if (first_zero < 0.0 && sampled)
            first_zero = $realtime - execute_ns;
        end
        else
          zeros = 0;
      end
      clock_before = out_clk;
    end
    rx_cut_allowed = 0;
    records_after = rx_record_count;
    $display("OUTPUT RESET %0d: ring edge %0.3f ns after out_clk (phase %0d), out_valid %b, %0d records cut, out_valid 0 at out_clk %0.1f ns after the edge",
             round, out_clk_offset(execute_ns), phase, busy, rx_cuts - cuts, first_zero);
    check(longest >= 3, $sformatf("output_reset: out_valid not 0 for three out_clk periods after RESET write %0d",
                                  round));
  endtask

  task automatic test_output_reset();
    logic [19:0] noise [$];
    int          ids [$];
    int          reached [4];
    int          rounds;
    int          quiet;
    int          id;
    int          phase;
    bit          busy;
    bit          resumed;
    real         start;
    int unsigned records;

    chip_reset();
    for (int k = 0; k < 20_000; k++)
      noise.push_back({10'($urandom_range(160)) - 10'd80, 10'($urandom_range(160)) - 10'd80});
    adc_words = noise;
    adc_position = 0;
    adc_playing = 1;
    ctrl_mirror = 32'h0000_FF0F;
    write_batch('{REG_DETECT_CFG, REG_SEARCH_CFG, REG_CTRL, REG_CTRL},
                '{32'h0000_0000, 32'h0000_0020, 32'h0000_FF0E, 32'h0000_FF0F});
    records = rx_record_count;
    wait_burst($realtime + 2560.0 * adc_period_ns, start);
    check(start >= 0.0, "output_reset: no record with floor and ratio at 0");

    reached = '{0, 0, 0, 0};
    rounds = 0;
    quiet = 0;
    while (start >= 0.0 && rounds < OUTPUT_ROUNDS_MAX &&
           (rounds < OUTPUT_ROUNDS_MIN || reached[0] < 2 || reached[1] < 2 || reached[2] < 2 || reached[3] < 2)) begin
      output_reset_round(rounds, start, records, start, records, id, phase, busy, resumed);
      ids.push_back(id);
      if (busy)
        reached[phase]++;
      quiet = resumed ? 0 : quiet + 1;
      check(quiet < 2, $sformatf("output_reset: no whole record in the two dwells after RESET write %0d", rounds - 2));
      rounds++;
    end

    // records resume after the last
    wait_burst($realtime + 1280.0 * adc_period_ns + BURST_GAP_NS, start);
    check(start >= 0.0, "output_reset: no record within two dwells after the last RESET write");
    repeat (8)
      @(posedge out_clk);
    check(rx_record_count > records, "output_reset: no whole record after the last RESET write");

    foreach (ids[k]) begin
      wait_done(ids[k]);
      check(ring.txns[ids[k]].returned && ring.txns[ids[k]].returned_frame[17:16] == 2'b01,
            $sformatf("output_reset: RESET write %0d returned %s", k, frame_text(ring.txns[ids[k]].returned_frame)));
    end
    $display("OUTPUT RESET: %0d writes, out_valid 1 at the edge %0d, %0d, %0d and %0d times at phases 0 to 3",
             rounds, reached[0], reached[1], reached[2], reached[3]);
    foreach (reached[k])
      check(reached[k] >= 2, $sformatf("output_reset: out_valid 1 at %0d writes of phase %0d, expected 2 or more",
                                       reached[k], k));
    reg_expect(REG_RESET, 32'h0);
    check(adc_playing, "output_reset: the noise ran out");
  endtask

  // SEARCH soft reset at a random cycle in mid-traffic and a channel turned
  // off and on, then one frame on every channel decodes. The workload's
  // records are held leniently, since the reset lands at a random cycle,
  // which the ports do not show, and frames then lose symbols. The frames
  // that follow start a whole number of tag cycles after the workload with
  // the capture left on, so the model predicts them exactly.
  task automatic test_search_reset();
    CaseData     align;
    logic [31:0] value;
    int          id;
    longint      origin;

    case_data = load("f_workload");
    align = load("e_align_dwell4");
    chip_reset();
    start_case(case_data);
    #(1_000.0);
    origin = adc_first_edge;
    #(60_000.0 + $urandom_range(140_000));
    id = post(ring_frame(0, 1, REG_RESET, 32'h0000_0002, 2'b00), 64 + $urandom_range(40));
    wait_done(id);
    reg_expect(REG_RESET, 32'h0);
    reg_write(REG_CTRL, ctrl_value(case_data.mask & 8'hF7));
    #(30_000.0);
    reg_write(REG_CTRL, ctrl_value(case_data.mask));
    wait_case_end();
    check_records(case_data, 1);

    clear_contexts();
    clear_counters();
    start_case_at(align, origin, ctrl_value(align.mask));
    wait_case_end();
    check_records(align, 0);
    check_counters(align);

    // the register file keeps the latest detection through a SEARCH reset,
    // which clears the partition's detection outputs
    begin
      logic [31:0] held [$];
      read_batch('{REG_LAST_DETECT, REG_LAST_PEAK}, held);
      check(held[1][15:0] != 0, $sformatf("LAST_PEAK %08h after a playback", held[1]));
      soft_reset(RESET_SEARCH);
      expect_batch('{REG_LAST_DETECT, REG_LAST_PEAK}, held);
    end
  endtask

  // CAPTURE soft resets in mid-traffic, then on a quiet input at spread
  // phases and fill levels. The workload's resets come at fixed words on held
  // adc_clk, each leaving out 16 words of the case, so that the records follow
  // from the words alone and the run is the same in every simulator. They
  // are held leniently: frames may be cut or lost at a reset, but no frame
  // may end whole with bytes that were not sent. The frame that follows the
  // resets on the quiet input is matched exactly against the sweep of its
  // case, since the count of quiet words lost there is not seen at the ports.
  localparam longint RESET_WORDS [3] = '{9120, 11200, 13600};
  localparam int     RESET_SKIP = 16;

  task automatic test_capture_reset();
    CaseData     single;
    logic [31:0] status;
    int          id;

    case_data = load("f_workload");
    single = load(SWEEP_CASE, 1);
    chip_reset();
    start_case(case_data);
    foreach (RESET_WORDS[k])
      plan_capture_reset(RESET_WORDS[k]);
    foreach (RESET_WORDS[k]) begin
      held_capture_reset(RESET_SKIP);
      reg_expect(REG_RESET, 32'h0);
      status_read(status);
      check(status[ST_CAPTURE_OVERFLOW] == 0, $sformatf("capture overflow after CAPTURE reset %0d", k));
    end
    check(adc_halts.size() == 0 && !adc_stopped, "capture resets left planned or adc_clk held");
    wait_case_end();
    check_records(case_data, 1);
    reg_expect(REG_COUNT_CAPTURE, 32'h0);

    // resets while quiet words stream through the capture FIFO, at spread
    // phases and fill levels, then a frame decodes exactly
    chip_reset();
    start_case(single, 1, 1, 0);
    for (int k = 0; k < 8; k++) begin
      id = post(ring_frame(0, 1, REG_RESET, 32'h0000_0001, 2'b00), 64 + $urandom_range(7));
      wait_done(id);
    end
    status_read(status);
    check(status == 0, $sformatf("STATUS %02h after CAPTURE resets on a quiet input", status[7:0]));
    tags_from_reset = 0;
    sweep_start = 1;
    hyp_exact = 0;
    adc_playing = 1;
    wait_case_end();
    check_records(single, 0);
    check_counters(single);
  endtask

  // Record FIFO full with OUTPUT_EN at 0, capture overflow, counters, sticky
  // bits, RW1C and irq. The capture overflow loses quiet words of unknown
  // count, so the frames after it are matched against the sweep of their case.
  task automatic test_overflow();
    CaseData     single;
    logic [31:0] count_detect;
    logic [31:0] count_drop;
    logic [31:0] count_capture;
    logic [31:0] status;
    logic [31:0] value;
    int          offered;
    int          held_bytes;

    case_data = load("f_workload");
    single = load(SWEEP_CASE, 1);
    chip_reset();
    start_case(case_data, 0);
    wait_case_end();
    check(rx_record_count == 0, $sformatf("%0d records sent with OUTPUT_EN at 0", rx_record_count));
    reg_read(REG_COUNT_DETECT, count_detect);
    reg_read(REG_COUNT_DROP, count_drop);
    status_read(status);
    check(count_drop[31:16] > 0 && count_drop[15:0] == 0, $sformatf("COUNT_DROP %08h with the record FIFO full", count_drop));
    check(status[ST_RECORD_DROP] && status[ST_DETECT] && !status[ST_TASK_OVERFLOW],
          $sformatf("STATUS %02h with the record FIFO full", status[7:0]));

    // sticky bit to irq, and RW1C
    reg_write(REG_IRQ_MASK, 32'h1 << ST_RECORD_DROP);
    check(irq === 1'b1, "irq not set by RECORD_DROP");
    status_read(status);
    reg_write(REG_STATUS, 32'h0);
    status_read(value);
    check(value == status, $sformatf("STATUS %02h after writing 0, was %02h", value[7:0], status[7:0]));
    reg_write(REG_STATUS, 32'h1 << ST_RECORD_DROP);
    repeat (3)
      @(posedge core_clk);
    check(irq === 1'b0, "irq still set after RECORD_DROP was cleared");
    status_read(value);
    check(value == (status & ~(32'h1 << ST_RECORD_DROP)), $sformatf("STATUS %02h after RW1C of RECORD_DROP, was %02h",
                                                                     value[7:0], status[7:0]));

    // the held records leave whole once the port is on
    reg_write(REG_CTRL, ctrl_value(case_data.mask, 1));
    #(20_000.0);
    held_bytes = rx_byte_count;
    offered = count_detect[15:0] - count_detect[31:16];
    for (int channel = 0; channel < 8; channel++)
      foreach (case_data.records[channel][k])
        if (record_kind(case_data.records[channel][k]) != TYPE_DETECT)
          offered++;
    $display("RECORD FIFO: %0d records (%0d bytes) held, %0d dropped, %0d offered", rx_record_count, held_bytes,
             count_drop[31:16], offered);
    check(held_bytes <= RECORD_FIFO_BYTES && held_bytes > RECORD_FIFO_BYTES - 6,
          $sformatf("%0d bytes held in the record FIFO", held_bytes));
    check(rx_record_count + count_drop[31:16] == offered,
          $sformatf("%0d records sent and %0d dropped, %0d offered", rx_record_count, count_drop[31:16], offered));

    // a two-byte record is dropped only with under two bytes free
    begin
      int short_offered;
      int short_held;
      short_offered = 0;
      short_held = 0;
      for (int channel = 0; channel < 8; channel++) begin
        foreach (case_data.records[channel][k])
          short_offered += (record_kind(case_data.records[channel][k]) != TYPE_DETECT);
        foreach (rx_records[channel][k])
          short_held += (record_kind(rx_records[channel][k]) != TYPE_DETECT);
      end
      if (short_offered > short_held)
        check(held_bytes == RECORD_FIFO_BYTES, $sformatf("%0d bytes held after a two-byte record was dropped", held_bytes));
    end
    check_held_records(case_data);
    begin
      logic [31:0] count_frame;
      int          ends;
      ends = 0;
      for (int channel = 0; channel < 8; channel++)
        foreach (rx_records[channel][k])
          ends += (record_kind(rx_records[channel][k]) == TYPE_END && rx_records[channel][k].bytes[15:8] == 8'h01);
      reg_read(REG_COUNT_FRAME, count_frame);
      check(count_frame[31:16] == ends && status[ST_FRAME_DONE] == (ends != 0),
            $sformatf("FRAMES %0d and STATUS %02h with %0d END 01 records queued", count_frame[31:16], status[7:0],
                      ends));
    end

    // RC counters
    reg_write(REG_COUNT_DROP, 32'h1234_5678);
    reg_expect(REG_COUNT_DROP, 32'h0);
    reg_write(REG_COUNT_DETECT, 32'h0);
    reg_expect(REG_COUNT_DETECT, 32'h0);
    reg_write(REG_COUNT_FRAME, 32'hFFFF_FFFF);
    reg_expect(REG_COUNT_FRAME, 32'h0);
    reg_write(REG_IRQ_MASK, 32'h0);
    reg_write(REG_STATUS, 32'h7F);
    status_read(status);
    check(status == 0, $sformatf("STATUS %02h after clearing every bit", status[7:0]));

    // capture FIFO overflow from a fast ADC clock
    reg_write(REG_IRQ_MASK, 32'h1 << ST_CAPTURE_OVERFLOW);
    check(irq === 1'b0, "irq set before the capture overflow");
    adc_period_ns = 6.0;
    #(3_000.0);
    adc_period_ns = 25.0;
    #(2_000.0);
    reg_read(REG_COUNT_CAPTURE, count_capture);
    $display("CAPTURE OVERFLOW: %0d words counted after 3 us of a 6 ns ADC clock", count_capture[15:0]);
    status_read(status);
    check(count_capture[15:0] > 0 && count_capture[15:0] <= 500 && count_capture[31:16] == 0,
          $sformatf("COUNT_CAPTURE %08h after a fast ADC clock", count_capture));
    check(status[ST_CAPTURE_OVERFLOW] == 1, $sformatf("STATUS %02h after a fast ADC clock", status[7:0]));
    check(irq === 1'b1, "irq not set by CAPTURE_OVERFLOW");
    reg_write(REG_COUNT_CAPTURE, 32'h0);
    reg_expect(REG_COUNT_CAPTURE, 32'h0);
    reg_write(REG_STATUS, 32'h1 << ST_CAPTURE_OVERFLOW);
    status_read(status);
    check(status[ST_CAPTURE_OVERFLOW] == 0, "CAPTURE_OVERFLOW not cleared");
    reg_write(REG_IRQ_MASK, 32'h0);

    // the counter saturates under a long overflow
    reg_write(REG_CTRL, 32'h0000_FF01);
    adc_period_ns = 6.0;
    #(850_000.0);
    adc_period_ns = 25.0;
    #(2_000.0);
    reg_expect(REG_COUNT_CAPTURE, 32'h0000_FFFF);
    reg_write(REG_COUNT_CAPTURE, 32'h0);
    reg_expect(REG_COUNT_CAPTURE, 32'h0);
    reg_write(REG_STATUS, 32'h7F);

    // records held with OUTPUT_EN at 0 are cleared by an OUTPUT reset
    clear_contexts();
    clear_counters();
    start_case(single, 0);
    wait_case_end();
    wait_contexts_idle();
    check(rx_record_count == 0, "records sent with OUTPUT_EN at 0");
    soft_reset(RESET_OUTPUT);
    reg_write(REG_CTRL, ctrl_mirror | (32'h1 << CTRL_OUTPUT));
    #(10_000.0);
    check(rx_record_count == 0, $sformatf("%0d records sent after an OUTPUT reset cleared the record FIFO", rx_record_count));
    reg_expect(REG_COUNT_DROP, 32'h0);

    // and a frame decodes with the port turned off and on in mid-traffic
    clear_counters();
    start_case(single);
    for (int k = 0; k < 6; k++) begin
      int count;
      #($urandom_range(20_000) + 1_000.0);
      reg_write(REG_CTRL, ctrl_mirror & ~(32'h1 << CTRL_OUTPUT));
      count = rx_record_count;
      #(10_000.0);
      check(rx_record_count == count, "a record started after OUTPUT_EN was cleared");
      reg_write(REG_CTRL, ctrl_mirror);
    end
    wait_case_end();
    check_records(single, 0);
    check_counters(single);
  endtask

  // Records that left the record FIFO: whole, and in each channel's order
  task automatic check_held_records(input CaseData data);
    for (int channel = 0; channel < 8; channel++) begin
      int next;
      next = 0;
      foreach (rx_records[channel][k]) begin
        record_t record;
        record = rx_records[channel][k];
        while (next < data.records[channel].size() &&
               !(record_kind(data.records[channel][next]) == record_kind(record) &&
                 (record_kind(record) == TYPE_DETECT || data.records[channel][next] == record)))
          next++;
        if (next >= data.records[channel].size())
          fail($sformatf("channel %0d: held record %s is not in the model's order", channel, record_text(record)));
        else
          next++;
      end
    end
  endtask

  // LAST_DETECT and LAST_PEAK read in the quiet part of each dwell, once
  // STATUS.DETECT has raised irq, then held against the DETECT record of the
  // same channel and peak. With a dwell of four symbols every detection of a
  // boundary is raised within a few core clocks, and the next boundary is
  // 64 us away, so both reads see the latest detection.
  task automatic test_last_detect();
    logic [31:0] values [$];
    logic [31:0] detects [$];
    logic [31:0] peaks [$];
    int          matched;

    case_data = load("e_align_dwell4");
    chip_reset();
    reg_write(REG_IRQ_MASK, 32'h1 << ST_DETECT);
    start_case(case_data);
    while (adc_playing) begin
      @(posedge core_clk);
      if (irq === 1'b1) begin
        #(2000.0);
        read_batch('{REG_LAST_DETECT, REG_LAST_PEAK}, values);
        write_batch('{REG_STATUS}, '{32'h1 << ST_DETECT});
        detects.push_back(values[0]);
        peaks.push_back(values[1]);
      end
    end
    wait_case_end();

    matched = 0;
    foreach (detects[s]) begin
      for (int channel = 0; channel < 8; channel++)
        foreach (rx_records[channel][k]) begin
          record_t record;
          record = rx_records[channel][k];
          if (record_kind(record) == TYPE_DETECT && channel == detects[s][2:0] &&
              {record.bytes[39:32], record.bytes[47:40]} == peaks[s][15:0]) begin
            matched++;
            check(detects[s] == {15'h0, record.bytes[16], record.bytes[31:24], 1'b0, record.bytes[10:8], 1'b0,
                                 record.bytes[2:0]},
                  $sformatf("LAST_DETECT %08h LAST_PEAK %08h, the DETECT record of that peak %s", detects[s],
                            peaks[s], record_text(record)));
          end
        end
    end
    $display("LAST_DETECT: %0d reads after a detection, %0d matched a DETECT record", detects.size(), matched);
    check(matched > 0, $sformatf("LAST_DETECT: none of %0d reads matched a DETECT record", detects.size()));

    check_records(case_data, 0);
    check_counters(case_data);

    // each read, dwell mean included, is a detection of the model at the
    // capture start that the records gave
    foreach (detects[s])
      check(board.raised_by_model(detects[s], peaks[s]),
            $sformatf("LAST_DETECT %08h LAST_PEAK %08h: no such detection in the model", detects[s], peaks[s]));
  endtask

  // Detections with DESPREAD_EN at 0 are discarded and not counted. The frame
  // follows the previous playback from rst_n by a whole number of tag cycles,
  // so the search raises the model's detections at that playback's start.
  task automatic test_despread_off(input longint origin);
    CaseData     single;
    logic [31:0] values [$];
    bit          found;
    single = load("a_single_frame");
    clear_contexts();
    clear_counters();
    start_case_at(single, origin, ctrl_value(single.mask) & ~(32'h1 << CTRL_DESPREAD));
    wait_case_end();
    read_batch('{REG_COUNT_DETECT, REG_COUNT_FRAME, REG_CONTEXT_STATE, REG_LAST_DETECT, REG_LAST_PEAK}, values);
    check(rx_record_count == 0, $sformatf("%0d records with DESPREAD_EN at 0", rx_record_count));
    check(values[0][15:0] > 0 && values[0][31:16] == 0 && values[1] == 0 && values[2] == 0,
          $sformatf("COUNT_DETECT %08h COUNT_FRAME %08h CONTEXT_STATE %08h with DESPREAD_EN at 0",
                    values[0], values[1], values[2]));
    found = 0;
    foreach (single.starts[s])
      if (board.holds(origin_starts, single.starts[s].start) && single.starts[s].raised.size() > 0 &&
          values[0][15:0] == single.starts[s].detections &&
          {values[3], values[4]} == board.register_pair(single.starts[s].raised[single.starts[s].raised.size() - 1]))
        found = 1;
    check(found, $sformatf("DETECTIONS %0d, LAST_DETECT %08h and LAST_PEAK %08h with DESPREAD_EN at 0 are not the model's at the capture start of the playback before",
                           values[0][15:0], values[3], values[4]));
  endtask

  // Test mode with scan_en at 0: the ring and capture flops run on core_clk
  // and every domain reset follows rst_n without its synchronizer, so the
  // ring is driven on core_clk and every unit is out of reset once rst_n is
  // high. out_clk carries core_clk, also while rst_n is low, which the check
  // at every edge of core_clk judges.
  task automatic test_test_mode();
    logic [7:0]  addresses [$];
    logic [31:0] expected [$];
    logic [31:0] counts [3][$];
    logic [3:0]  units [3];
    for (int address = 1; address < 16; address++) begin
      addresses.push_back(8'(address));
      expected.push_back(RESET_VALUE[address]);
    end
    expect_batch(addresses, expected);
    reg_write(REG_SCRATCH, 32'h1357_9BDF);
    reg_write(REG_CTRL, 32'h0000_5A00);
    expect_batch('{REG_SCRATCH, REG_CTRL, REG_RESET}, '{32'h1357_9BDF, 32'h0000_5A00, 32'h0});
    chip_reset();
    expect_batch(addresses, expected);
    soft_reset(RESET_SEARCH | RESET_DESPREAD | RESET_OUTPUT);
    reg_expect(REG_RESET, 32'h0);

    // No soft reset acts in test mode. Every clock of the chip is core_clk,
    // so one access sequence from rst_n gives the same counts each time: once
    // with a write of SCRATCH, once with a CAPTURE reset and once with all
    // four resets in its place. The capture writes a word in every clock, so
    // the FIFO overflows throughout; a reset of either FIFO side would change
    // COUNT_CAPTURE, and a SEARCH reset would clear HYP_COUNT.
    units = '{4'h0, RESET_CAPTURE, 4'hF};
    foreach (units[k]) begin
      longint base;
      int     ids [$];
      chip_reset();
      base = ring.first_edge_after_reset();
      ids.push_back(post(ring_frame(0, 1, REG_CTRL, 32'h0000_FF03, 2'b00), 0, 1, base));
      ids.push_back(post(ring_frame(0, 1, (units[k] == 0) ? REG_SCRATCH : REG_RESET, {28'h0, units[k]}, 2'b00), 64, 1,
                         base + 256));
      ids.push_back(post(ring_frame(0, 1, REG_CTRL, 32'h0000_FF00, 2'b00), 64, 1, base + 512));
      ids.push_back(post(ring_frame(0, 0, REG_HYP_COUNT, 32'h0, 2'b00), 64, 1, base + 768));
      ids.push_back(post(ring_frame(0, 0, REG_COUNT_CAPTURE, 32'h0, 2'b00), 64, 1, base + 896));
      ids.push_back(post(ring_frame(0, 0, REG_RESET, 32'h0, 2'b00), 64, 1, base + 1024));
      foreach (ids[m]) begin
        wait_done(ids[m]);
        check(ring.txns[ids[m]].returned && ring.txns[ids[m]].returned_frame[17:16] == 2'b01,
              $sformatf("test mode: access %0d returned %s", m, frame_text(ring.txns[ids[m]].returned_frame)));
        counts[k].push_back(ring.txns[ids[m]].returned_frame[49:18]);
      end
      $display("TEST MODE resets %b: HYP_COUNT %0d COUNT_CAPTURE %08h", units[k], counts[k][3], counts[k][4]);
    end
    check(counts[0][3] > 0 && counts[0][4][15:0] > 0 && counts[0][4][31:16] == 0,
          $sformatf("test mode: HYP_COUNT %0d and COUNT_CAPTURE %08h after 512 clocks of capture", counts[0][3],
                    counts[0][4]));
    for (int k = 1; k < 3; k++) begin
      check(counts[k][3] == counts[0][3] && counts[k][4] == counts[0][4],
            $sformatf("test mode: resets %b left HYP_COUNT %0d and COUNT_CAPTURE %08h, %0d and %08h without",
                      units[k], counts[k][3], counts[k][4], counts[0][3], counts[0][4]));
      check(counts[k][5] == 0, $sformatf("test mode: RESET reads %08h after resets %b", counts[k][5], units[k]));
    end
    check(out_clock_checks[0] > 0 && out_clock_checks[1] > 0,
          $sformatf("test mode: out_clk checked at %0d edges with rst_n low and %0d with it high", out_clock_checks[0],
                    out_clock_checks[1]));
  endtask

  // scan_en at its pad, at the RTL only. In test mode with the search off,
  // scan_en at 1 opens the partition's clock gates through their test
  // enables, so the hypothesis counter's gated stages count on every clock:
  // eight clocks add 8 to bits 15:4 and 8 to bits 31:16 of HYP_COUNT, and
  // bits 3:0 stay. The bench ties the pad to 0 and raises scan_en_level,
  // which only the check's own top drives onto the port: under this bench
  // alone the check fails. It is not a run of the design description: on
  // the final netlist every clock with scan_en at 1 shifts the chip's scan
  // chains, which the scan-shift step of the sign-off covers.
  task automatic test_scan_en();
    logic [31:0] idle;
    logic [31:0] held;
    logic [31:0] after;
    chip_reset();
    reg_read(REG_HYP_COUNT, idle);
    repeat (16) @(posedge core_clk);
    reg_read(REG_HYP_COUNT, held);
    check(held == idle, $sformatf("scan_en check: HYP_COUNT moved from %08h to %08h with the search off",
                                  idle, held));
    @(negedge core_clk);
    scan_en_level = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    scan_en_level = 1'b0;
    repeat (4) @(posedge core_clk);
    reg_read(REG_HYP_COUNT, after);
    $display("SCAN_EN CHECK: HYP_COUNT %08h idle, %08h after 8 clocks with scan_en at 1", held, after);
    check(after == held + 32'h0008_0080,
          $sformatf("scan_en check: HYP_COUNT %08h after 8 clocks with scan_en at 1, expected %08h", after,
                    held + 32'h0008_0080));
  endtask

  // ==========================================================================
  // Capture breaks
  // ==========================================================================

  // A CAPTURE reset between the last window of a frame and its END. adc_clk
  // stops TIMED_LEAD words before the frame's last word while the RESET
  // write is posted, and starts again so that the last word is written
  // TIMED_GAP_NS before the write executes. The frame's last sample is then
  // written within about 500 ns of its last word, and its END follows the
  // window's 90 clocks or more. The END must leave the port after the write
  // executed, 3 to 4 core clocks after the ring edge that follows bit 63.
  localparam int  TIMED_LEAD = 40;
  localparam real TIMED_GAP_NS = 800.0;

  int  timed_channel = -1;
  int  timed_ends;
  real timed_execute_ns;

  task automatic plan_timed_capture_reset(input longint words);
    check(words > adc_consumed + TIMED_LEAD,
          $sformatf("timed CAPTURE reset planned after %0d words, %0d taken", words, adc_consumed));
    adc_halts.push_back('{words: words - TIMED_LEAD, tail: 0});
    plan_capture_reset(words);
  endtask

  task automatic timed_capture_reset(input int skip, input int channel);
    int  id;
    real resume_ns;
    adc_wait_stopped();
    timed_channel = channel;
    timed_ends = 0;
    foreach (rx_records[channel][k])
      timed_ends += (record_kind(rx_records[channel][k]) == TYPE_END);
    id = post(ring_frame(0, 1, REG_RESET, 32'h0000_0001, 2'b00));
    while (!ring.txns[id].started)
      @(ring_stepped);
    timed_execute_ns = ring.bit63_time(id) + ring_period_ns + 4.0 * core_period_ns;
    resume_ns = timed_execute_ns - TIMED_GAP_NS - (TIMED_LEAD + 1.5) * adc_period_ns;
    check(resume_ns > $realtime, "timed CAPTURE reset: the RESET write leaves no time to play the frame's end");
    if (resume_ns > $realtime)
      #(resume_ns - $realtime);
    adc_run();
    adc_wait_stopped();
    check($realtime < timed_execute_ns - TIMED_GAP_NS + adc_period_ns,
          $sformatf("timed CAPTURE reset: adc_clk stopped at %0.3f us, the write executes by %0.3f us",
                    $realtime / 1000.0, timed_execute_ns / 1000.0));
    wait_forwarded(id);
    adc_fillers = 2;
    adc_position += skip;
    adc_run();
    wait_done(id);
    check(ring.txns[id].returned_frame[17:16] == 2'b01, "ring: RESET write status");
  endtask

  // The first END after the timed reset must leave the port after the write
  // executed. Its header leaves one out_clk period before the last byte, at
  // which the receiver logs the record.
  function automatic void check_timed_end();
    int ends;
    if (timed_channel < 0)
      return;
    ends = 0;
    foreach (rx_records[timed_channel][k])
      if (record_kind(rx_records[timed_channel][k]) == TYPE_END) begin
        if (ends == timed_ends) begin
          $display("TIMED RESET channel %0d: the write executed by %0.3f us, END %02h sent at %0.3f us",
                   timed_channel, timed_execute_ns / 1000.0, rx_records[timed_channel][k].bytes[15:8],
                   (rx_times[timed_channel][k] - 4.0 * core_period_ns) / 1000.0);
          check(rx_times[timed_channel][k] - 4.0 * core_period_ns > timed_execute_ns,
                $sformatf("timed CAPTURE reset: channel %0d's END left at %0.3f us, before the write executed",
                          timed_channel, (rx_times[timed_channel][k] - 4.0 * core_period_ns) / 1000.0));
        end
        ends++;
      end
    check(ends > timed_ends, $sformatf("timed CAPTURE reset: no END on channel %0d after it", timed_channel));
    timed_channel = -1;
  endfunction

  // A playback from rst_n with the breaks of its case, judged exactly at the
  // capture start that the breaks are placed for
  task automatic break_case(input string name);
    logic [31:0] status;
    case_data = load(name);
    check(case_data.breaks.size() > 0, $sformatf("case %s plans no break", name));
    check(case_data.start == start_words,
          $sformatf("case %s is placed for a capture start of %0d words, the run gives +start=%0d", name,
                    case_data.start, start_words));
    chip_reset();
    reg_write(REG_IRQ_MASK, 32'h0000_0042);
    start_case(case_data);
    foreach (case_data.breaks[k])
      if (case_data.breaks[k].kind == "pause")
        plan_capture_pause(case_data.breaks[k].words);
      else if (case_data.breaks[k].end_channel >= 0)
        plan_timed_capture_reset(case_data.breaks[k].words);
      else
        plan_capture_reset(case_data.breaks[k].words);
    foreach (case_data.breaks[k]) begin
      step($sformatf("%s: %s after %0d words", name, case_data.breaks[k].kind, case_data.breaks[k].words));
      if (case_data.breaks[k].kind == "pause")
        held_capture_pause(case_data.breaks[k].skip);
      else if (case_data.breaks[k].end_channel >= 0)
        timed_capture_reset(case_data.breaks[k].skip, case_data.breaks[k].end_channel);
      else
        held_capture_reset(case_data.breaks[k].skip);
    end
    check(adc_halts.size() == 0, $sformatf("%s: %0d breaks not reached", name, adc_halts.size()));
    wait_case_end();
    status_read(status);
    check(status[ST_CAPTURE_OVERFLOW] == 0, $sformatf("%s: capture overflow at a break", name));
    check_records(case_data, 0);
    check_counters(case_data);
    check_timed_end();
  endtask

  // +test names one test, or several separated by commas that run in turn
  function automatic void test_names(input string text, output string names [$]);
    int first;
    names.delete();
    first = 0;
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == ",") begin
        names.push_back(text.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  task automatic run_test();
    string names [$];
    test_names(test_name, names);
    foreach (names[k]) begin
      step($sformatf("test %s", names[k]));
      run_one(names[k]);
    end
  endtask

  task automatic run_one(input string name);
    case (name)
      "ring": begin
        test_ring();
      end
      "workload": begin
        test_workload();
      end
      "offsets": begin
        clean_case("b_offsets_drift");
        clean_case("f_workload");
        directed_case("l_drift_votes");
      end
      "zero_psdu": begin
        clean_case("d_zero_psdu");
        clean_case("a_single_frame");
        clean_case("f_workload");
      end
      "noise_frame": begin
        clean_case("c_noise_then_frame");
        clean_case("g_bins_bad_sfd");
        test_despread_off(adc_first_edge);
      end
      "align": begin
        clean_case("e_align_dwell4");
        clean_case("e_align_dwell1");
      end
      "resets": begin
        test_resets();
      end
      "output_reset": begin
        test_output_reset();
      end
      "search_reset": begin
        test_search_reset();
      end
      "capture_reset": begin
        test_capture_reset();
      end
      "overflow": begin
        test_overflow();
      end
      "last_detect": begin
        test_last_detect();
      end
      "test_mode": begin
        test_test_mode();
      end
      "break_states": begin
        break_case("i_break_states");
      end
      "break_extend": begin
        break_case("j_break_extend");
      end
      "break_pause": begin
        break_case("k_break_pause");
      end
      default:
        fail($sformatf("no test named %s", name));
    endcase
  endtask

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  function automatic void step(string text);
    $display("STEP %0.1f us: %s", $realtime / 1000.0, text);
  endfunction

  task automatic finish_run();
    $display("SUMMARY %s: %0d checks, %0d mismatches, %0d records, %0d ring frames, %0.1f us simulated",
             test_name, check_count, error_count, rx_record_count, ring.chip_frames, ($realtime - run_start) / 1000.0);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    logic [31:0] value;
    #0;
    run_start = $realtime;
    random_start();
    reg_read(REG_ID, value);
    lanes = value[7:4];
    bin_count = value[3:0];
    check(value[31:8] == 24'h544B02 && lanes >= 2 && lanes <= 4 && bin_count == ((lanes == 2) ? 7 : 8),
          $sformatf("ID reads %08h", value));
    if (lanes < 2 || lanes > 4)
      lanes = 3;
    $display("RUN %s: ID %08h, LANES %0d BINS %0d, core %0.3f ns, adc %0.4f ns, ring %0.1f ns, seed %0d",
             test_name, value, lanes, bin_count, core_period_ns, adc_period_ns, ring_period_ns, seed);
    if (scan_en_check) begin
      step("scan_en check");
      test_scan_en();
      finish_run();
      wait (1'b0);
    end
    run_test();
    finish_run();
  end

  // Watchdog in simulated time
  initial begin
    #1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 5000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

endmodule
