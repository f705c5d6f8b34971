// ----------------------------------------------------------------------------
// tukuche_tb_pkg.sv : testbench state, ring frames and case files
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package tukuche_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h01;
  localparam logic [7:0] REG_RESET         = 8'h02;
  localparam logic [7:0] REG_SEARCH_CFG    = 8'h03;
  localparam logic [7:0] REG_DETECT_CFG    = 8'h04;
  localparam logic [7:0] REG_HYP_COUNT     = 8'h05;
  localparam logic [7:0] REG_COUNT_DETECT  = 8'h06;
  localparam logic [7:0] REG_COUNT_FRAME   = 8'h07;
  localparam logic [7:0] REG_COUNT_DROP    = 8'h08;
  localparam logic [7:0] REG_COUNT_CAPTURE = 8'h09;
  localparam logic [7:0] REG_STATUS        = 8'h0A;
  localparam logic [7:0] REG_IRQ_MASK      = 8'h0B;
  localparam logic [7:0] REG_LAST_DETECT   = 8'h0C;
  localparam logic [7:0] REG_LAST_PEAK     = 8'h0D;
  localparam logic [7:0] REG_CONTEXT_STATE = 8'h0E;
  localparam logic [7:0] REG_SCRATCH       = 8'h0F;

  // Reset values, ID aside
  localparam logic [31:0] RESET_VALUE [16] = '{
    32'h0000_0000, 32'h0000_FF00, 32'h0000_0000, 32'h0000_0023,
    32'h0100_0040, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};

  // Bits that each register holds
  localparam logic [31:0] WRITABLE [16] = '{
    32'h0000_0000, 32'h0000_FF0F, 32'h0000_000F, 32'h0000_0073,
    32'hFFFF_00FF, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_007F, 32'h0000_007F,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'hFFFF_FFFF};

  localparam int CTRL_CAPTURE  = 0;
  localparam int CTRL_SEARCH   = 1;
  localparam int CTRL_DESPREAD = 2;
  localparam int CTRL_OUTPUT   = 3;

  localparam logic [3:0] RESET_CAPTURE  = 4'b0001;
  localparam logic [3:0] RESET_SEARCH   = 4'b0010;
  localparam logic [3:0] RESET_DESPREAD = 4'b0100;
  localparam logic [3:0] RESET_OUTPUT   = 4'b1000;

  localparam int ST_DETECT           = 0;
  localparam int ST_FRAME_DONE       = 1;
  localparam int ST_CAPTURE_OVERFLOW = 2;
  localparam int ST_TASK_OVERFLOW    = 3;
  localparam int ST_RECORD_DROP      = 4;
  localparam int ST_DETECT_IGNORED   = 5;
  localparam int ST_FALSE_ALARM      = 6;

  localparam int TYPE_DETECT = 1;
  localparam int TYPE_PHR    = 2;
  localparam int TYPE_DATA   = 3;
  localparam int TYPE_END    = 4;

  localparam int RECORD_FIFO_BYTES = 64;

  function automatic int record_length(int kind);
    case (kind)
      TYPE_DETECT: return 6;
      TYPE_PHR, TYPE_DATA, TYPE_END: return 2;
      default: return 0;
    endcase
  endfunction

  // ==========================================================================
  // Run state and verdict
  // ==========================================================================

  real core_period_ns = 8.333;
  real adc_period_ns  = 25.0;
  real ring_period_ns = 100.0;

  int unsigned error_count = 0;
  int unsigned check_count = 0;
  int unsigned error_limit = 40;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("MISMATCH %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void check(bit ok, string text);
    if (ok)
      check_count++;
    else
      fail(text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // The playback began with the first channel sample after rst_n, so the
  // chip's tags are the model's at the run's capture start
  bit tags_from_reset = 0;

  // The playback followed a loss of quiet words of unknown count, so its
  // start is one of the sweep's, with tags up to a multiple of 64 apart
  bit sweep_start = 0;

  // Capture start of the latest playback from rst_n, at which a playback a
  // whole tag cycle later is judged too
  int origin_starts [$];

  // Port checks start once the first reset has been applied, since the
  // chip may start in any state
  bit checks_armed = 0;
  bit ring_noise = 0;

  // In test mode a clock mux puts core_clk on out_clk, so the forwarded
  // clock is checked in functional mode only
  bit test_mode_run = 0;

  // Design figures read from ID
  int lanes = 3;
  int bin_count  = 8;

  // ==========================================================================
  // ADC stimulus, played by the ADC model
  // ==========================================================================

  logic [19:0] adc_words [$];
  bit          adc_playing = 0;
  int unsigned adc_position = 0;
  longint unsigned adc_edges = 0;
  longint      adc_start_edge = -1;
  longint      adc_first_edge = -1;
  bit          adc_garbage = 1;

  // Words that the capture will take, counted from the playback's capture
  // start, and the words of lost edges (fillers) that it will not
  longint      adc_consumed = 0;
  int          adc_fillers = 0;
  longint      adc_filler_edges = 0;

  // The clock generator holds adc_clk low after the edge adc_stop_edge. A
  // planned halt stops it once words words have been taken, after tail more
  // edges that play fillers.
  typedef struct {
    longint words;
    int     tail;
  } adc_halt_t;

  longint      adc_stop_edge = -1;
  bit          adc_stopped = 0;
  adc_halt_t   adc_halts [$];
  event        adc_halted;
  event        adc_restart;

  // One word for each rising edge of the ADC clock, the playback started at
  // once or at the edge adc_start_edge
  function automatic logic [19:0] adc_next_word();
    logic [19:0] word;
    adc_edges++;
    if (!adc_playing && adc_start_edge >= 0 && adc_start_edge == adc_edges) begin
      adc_playing = 1;
      adc_start_edge = -1;
    end
    if (adc_fillers > 0) begin
      adc_fillers--;
      adc_filler_edges++;
      return 20'h00000;
    end
    word = 20'h00000;
    if (adc_playing) begin
      if (adc_position == 0)
        adc_first_edge = adc_edges;
      if (adc_position < adc_words.size()) begin
        adc_position++;
        word = adc_words[adc_position - 1];
      end
      else
        adc_playing = 0;
    end
    adc_consumed++;
    if (adc_halts.size() > 0 && adc_consumed == adc_halts[0].words) begin
      adc_fillers = adc_halts[0].tail;
      adc_stop_edge = adc_edges + adc_halts[0].tail;
      void'(adc_halts.pop_front());
    end
    return word;
  endfunction

  // ==========================================================================
  // Register ring frames
  // ==========================================================================

  // Frame bit k is word[63 - k], so the word reads in the order sent
  function automatic logic [15:0] ring_crc(logic [63:0] frame);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int k = 62; k >= 16; k--) begin
      feedback = crc[15] ^ frame[k];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [63:0] ring_seal(logic [63:0] frame);
    frame[15:0] = ring_crc(frame);
    return frame;
  endfunction

  function automatic bit ring_crc_ok(logic [63:0] frame);
    return ring_crc(frame) == frame[15:0];
  endfunction

  function automatic logic [63:0] ring_frame(int hop, bit write, logic [7:0] address,
                                              logic [31:0] data, logic [1:0] status);
    logic [63:0] frame;
    frame = {1'b0, hop[3:0], write, address, data, status, 16'h0000};
    return ring_seal(frame);
  endfunction

  function automatic logic [3:0]  frame_hop(logic [63:0] frame);     return frame[62:59]; endfunction
  function automatic logic        frame_write(logic [63:0] frame);   return frame[58];    endfunction
  function automatic logic [7:0]  frame_address(logic [63:0] frame); return frame[57:50]; endfunction
  function automatic logic [31:0] frame_data(logic [63:0] frame);    return frame[49:18]; endfunction
  function automatic logic [1:0]  frame_status(logic [63:0] frame);  return frame[17:16]; endfunction

  function automatic string frame_text(logic [63:0] frame);
    return $sformatf("{hop %0d %s addr %02h data %08h status %02b crc %04h%s}", frame[62:59],
                     frame[58] ? "write" : "read", frame[57:50], frame[49:18], frame[17:16],
                     frame[15:0], ring_crc_ok(frame) ? "" : " bad");
  endfunction

  // Frame processing in a part, with the read value of the executing part
  typedef enum int {RING_CRC_ERROR, RING_PASS, RING_HOP, RING_EXECUTE, RING_UNMAPPED} ring_action_t;

  function automatic ring_action_t ring_action(logic [63:0] frame);
    if (frame[63] != 1'b0 || !ring_crc_ok(frame))
      return RING_CRC_ERROR;
    if (frame[17:16] != 2'b00)
      return RING_PASS;
    if (frame[62:59] != 4'd0)
      return RING_HOP;
    if (frame[57:50] >= 8'h10)
      return RING_UNMAPPED;
    return RING_EXECUTE;
  endfunction

  function automatic logic [63:0] ring_forward(logic [63:0] frame, logic [31:0] read_value);
    logic [63:0] result;
    result = frame;
    result[63] = 1'b0;
    case (ring_action(frame))
      RING_CRC_ERROR: result[17:16] = 2'b11;
      RING_PASS:      return frame;
      RING_HOP:       result[62:59] = frame[62:59] - 4'd1;
      RING_UNMAPPED:  result[17:16] = 2'b10;
      default: begin
        result[17:16] = 2'b01;
        if (!frame[58])
          result[49:18] = read_value;
      end
    endcase
    return ring_seal(result);
  endfunction

  // The behavioural second part's registers
  logic [31:0] part_registers [16];
  localparam logic [31:0] PART_IDENT = 32'h5041_5254;

  // ==========================================================================
  // Register ring host: frames sent, and checks at the chip and the ring end
  // ==========================================================================

  // A frame is sampled by the chip one edge after the host drives it, is
  // forwarded 72 edges later and returns from the second part 72 after that
  localparam int CHIP_DELAY   = 73;
  localparam int RETURN_DELAY = 145;

  typedef struct {
    logic [63:0] sent;
    bit          expect_taken;
    bit          started;
    bit          forward_seen;
    bit          return_seen;
    bit          forwarded;
    bit          returned;
    bit          done;
    bit          aborted;
    longint      start_edge;
    real         start_time;
    logic [63:0] forwarded_frame;
    logic [63:0] returned_frame;
  } txn_t;

  typedef struct {
    bit value;
    bit framed;
    bit first;
    int id;
  } slot_t;

  // Time in ps, for comparisons of one instant
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // The ring host steps once for every rising edge of ring_clk and then
  // triggers ring_stepped. The clock generator gives the time of the next
  // rising edge, so a frame posted at the instant of an edge is placed as if
  // the host had already stepped, whichever of the two ran first.
  event        ring_stepped;
  longint      ring_rise_ps = -1;
  longint      ring_step_ps = -1;

  class RingHost;
    txn_t        txns [$];
    int          pending [$];
    slot_t       slots [$];
    longint      edges;
    longint      release_edge = -1000;
    int          idle_run;
    int          chip_frames;
    int          return_frames;
    bit          chip_busy;
    int          chip_bits;
    logic [63:0] chip_frame;
    longint      chip_start;
    bit          return_busy;
    int          return_bits;
    logic [63:0] return_frame;
    longint      return_start;

    function int find_txn(longint start, int delay);
      foreach (pending[k])
        if (txns[pending[k]].started && txns[pending[k]].start_edge + delay == start)
          return pending[k];
      return -1;
    endfunction

    function void chip_frame_seen(logic [63:0] frame, longint start);
      int          id;
      logic [63:0] expected;
      chip_frames++;
      id = find_txn(start, CHIP_DELAY);
      if (id < 0) begin
        fail($sformatf("ring: unexpected frame from the chip %s", frame_text(frame)));
        return;
      end
      if (!txns[id].expect_taken) begin
        fail($sformatf("ring: the chip took frame %0d %s, sent before 64 idle bits", id, frame_text(txns[id].sent)));
        txns[id].done = 1;
        return;
      end
      expected = ring_forward(txns[id].sent, frame_data(frame));
      check(frame == expected, $sformatf("ring: chip forwarded %s for %s, expected %s", frame_text(frame),
                                         frame_text(txns[id].sent), frame_text(expected)));
      txns[id].forwarded = 1;
      txns[id].forwarded_frame = frame;
    endfunction

    function void return_frame_seen(logic [63:0] frame, longint start);
      int id;
      return_frames++;
      id = find_txn(start, RETURN_DELAY);
      if (id < 0 || !txns[id].forwarded) begin
        fail($sformatf("ring: unexpected frame at the end of the ring %s", frame_text(frame)));
        return;
      end
      check(ring_crc_ok(frame), $sformatf("ring: returned frame %s has a bad CRC", frame_text(frame)));
      if (ring_action(txns[id].forwarded_frame) == RING_PASS)
        check(frame == txns[id].forwarded_frame, $sformatf("ring: second part changed %s into %s",
              frame_text(txns[id].forwarded_frame), frame_text(frame)));
      txns[id].returned = 1;
      txns[id].returned_frame = frame;
      txns[id].done = 1;
    endfunction

    // Frames due and not seen
    function void sweep_pending();
      for (int k = pending.size() - 1; k >= 0; k--) begin
        int id;
        id = pending[k];
        if (!txns[id].started)
          continue;
        if (txns[id].expect_taken && !txns[id].forward_seen && edges > txns[id].start_edge + CHIP_DELAY) begin
          fail($sformatf("ring: the chip did not forward frame %0d %s", id, frame_text(txns[id].sent)));
          txns[id].done = 1;
        end
        else if (!txns[id].expect_taken && edges > txns[id].start_edge + CHIP_DELAY + 64)
          txns[id].done = 1;
        else if (txns[id].forward_seen && !txns[id].return_seen && edges > txns[id].start_edge + RETURN_DELAY) begin
          fail($sformatf("ring: frame %0d did not come back", id));
          txns[id].done = 1;
        end
        if (txns[id].done)
          pending.delete(k);
      end
    endfunction

    // One rising edge of ring_clk: sample both outputs, return the bit to drive
    function bit edge_step(bit reset_n, logic chip_out, logic ring_return, real now);
      slot_t slot;
      int    id;
      edges++;
      if (!reset_n) begin
        foreach (pending[k]) begin
          txns[pending[k]].aborted = 1;
          txns[pending[k]].done = 1;
        end
        pending.delete();
        slots.delete();
        chip_busy = 0;
        return_busy = 0;
        idle_run = 0;
        return 1'b1;
      end

      // chip output
      if (chip_busy) begin
        chip_frame[63 - chip_bits] = chip_out;
        chip_bits++;
        if (chip_bits == 64) begin
          chip_busy = 0;
          chip_frame_seen(chip_frame, chip_start);
        end
      end
      else if (chip_out !== 1'b1) begin
        chip_busy = 1;
        chip_bits = 1;
        chip_frame = '1;
        chip_frame[63] = 1'b0;
        chip_start = edges;
        check(chip_out === 1'b0, "ring: ring_out is unknown");
        id = find_txn(edges, CHIP_DELAY);
        if (id >= 0)
          txns[id].forward_seen = 1;
      end

      // end of the ring
      if (return_busy) begin
        return_frame[63 - return_bits] = ring_return;
        return_bits++;
        if (return_bits == 64) begin
          return_busy = 0;
          return_frame_seen(return_frame, return_start);
        end
      end
      else if (ring_return == 1'b0) begin
        return_busy = 1;
        return_bits = 1;
        return_frame = '1;
        return_frame[63] = 1'b0;
        return_start = edges;
        id = find_txn(edges, RETURN_DELAY);
        if (id >= 0)
          txns[id].return_seen = 1;
      end

      sweep_pending();

      // next bit
      if (slots.size() == 0) begin
        idle_run++;
        return 1'b1;
      end
      slot = slots.pop_front();
      if (slot.framed) begin
        idle_run = 0;
        if (slot.first) begin
          txns[slot.id].started = 1;
          txns[slot.id].start_edge = edges;
          txns[slot.id].start_time = now;
        end
      end
      else
        idle_run++;
      return slot.value;
    endfunction

    // Queue a frame after at least min_idle idle bits, its start bit driven
    // no earlier than the edge earliest
    function int post(logic [63:0] frame, int min_idle, bit expect_taken, longint earliest);
      txn_t   txn;
      slot_t  slot;
      int     id;
      int     trailing;
      int     filler;
      int     lead;
      bit     step_due;
      longint start_pop;

      txn = '{default: 0};
      txn.sent = frame;
      txn.expect_taken = expect_taken;
      txns.push_back(txn);
      id = txns.size() - 1;
      pending.push_back(id);

      // The host steps at this instant and has not yet: it takes the first
      // slot now, or counts one idle bit if there is none
      step_due = ring_rise_ps == now_ps() && ring_step_ps != now_ps();
      trailing = 0;
      for (int k = slots.size() - 1; k >= 0 && !slots[k].framed; k--)
        trailing++;
      if (trailing == slots.size())
        trailing += idle_run;
      lead = (step_due && slots.size() == 0) ? 1 : 0;
      filler = (min_idle > trailing + lead) ? min_idle - trailing - lead : 0;
      filler += lead;
      start_pop = edges + slots.size() + filler + 1;
      if (start_pop < earliest)
        filler += int'(earliest - start_pop);

      slot = '{value: 1'b1, framed: 1'b0, first: 1'b0, id: id};
      repeat (filler)
        slots.push_back(slot);
      for (int k = 63; k >= 0; k--) begin
        slot = '{value: frame[k], framed: 1'b1, first: (k == 63), id: id};
        slots.push_back(slot);
      end
      return id;
    endfunction

    // Earliest edge at which a start bit may be driven after rst_n rose,
    // so that the chip samples it at the 67th edge
    function longint first_edge_after_reset();
      return release_edge + 66;
    endfunction

    function real bit63_time(int id);
      return txns[id].start_time + 64.0 * ring_period_ns;
    endfunction
  endclass

  RingHost ring = new();

  // ==========================================================================
  // Output records
  // ==========================================================================

  // Byte k of a record in bits 8k+7:8k, the header in byte 0
  typedef struct packed {
    logic [3:0]  length;
    logic [47:0] bytes;
  } record_t;

  function automatic int record_kind(record_t record);  return record.bytes[7:4]; endfunction
  function automatic int record_channel(record_t record); return record.bytes[2:0]; endfunction
  function automatic logic [7:0] record_byte(record_t record, int k); return record.bytes[8*k +: 8]; endfunction

  function automatic string record_text(record_t record);
    string text;
    text = "";
    for (int k = 0; k < record.length; k++)
      text = {text, $sformatf("%02h", record.bytes[8*k +: 8]), (k + 1 < record.length) ? " " : ""};
    return text;
  endfunction

  // Records received at the output port, per channel, in order
  record_t     rx_records [8][$];
  real         rx_times   [8][$];
  int unsigned rx_record_count = 0;
  int unsigned rx_byte_count = 0;
  real         rx_last_header_time = 0.0;
  bit          rx_cut_allowed = 0;
  int unsigned rx_cuts = 0;

  function automatic void clear_received();
    for (int c = 0; c < 8; c++) begin
      rx_records[c].delete();
      rx_times[c].delete();
    end
    rx_record_count = 0;
    rx_byte_count = 0;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef struct {
    int channel;
    int bin;
    int tag;
    int peak;
    int mean;
    bit free_order;
  } detection_t;

  // Model results for one capture start: the capture took start zero words
  // ahead of word 0 of the case
  class StartData;
    int          start;
    int          detections;
    int          ignored;
    int          false_alarms;
    int          frames_done;
    int          order_false_alarms [$];
    int          order_ignored [$];
    detection_t  raised [$];
    record_t     records [8][$];
  endclass

  // A break in the capture that a case plans: after words words of the
  // capture, a CAPTURE reset or a CAPTURE_EN pause, skip words of the case
  // left out, and for a reset timed against the END of a frame its channel
  typedef struct {
    longint words;
    string  kind;
    int     skip;
    int     end_channel;
  } break_t;

  class CaseData;
    string       name;
    string       about;
    int          words;
    int          dwell;
    int          shift;
    int          floor_value;
    int          ratio;
    int          mask;
    logic [19:0] stimulus [$];
    bit          expected_loaded;
    int          detections;
    int          ignored;
    int          false_alarms;
    int          frames_done;
    longint      hypotheses;
    int          channel_detections [8];
    record_t     records [8][$];
    StartData    starts [$];
    StartData    sweeps [$];
    int          start = -1;
    break_t      breaks [$];
  endclass

  function automatic int parse_hex(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      text = text.substr(2, text.len() - 1);
    return text.atohex();
  endfunction

  // Space, tab, line feed and carriage return, by code: the simulator reads
  // the escape \r in a string literal as the letter r
  function automatic bit blank(byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  function automatic int word_count(string line);
    int  count;
    bit  in_word;
    count = 0;
    in_word = 0;
    for (int k = 0; k < line.len(); k++) begin
      if (blank(line[k]))
        in_word = 0;
      else if (!in_word) begin
        in_word = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit parse_record(string line, output int channel, output record_t record);
    int b [6];
    int count;
    b = '{default: 0};
    channel = -1;
    void'($sscanf(line, "record %d %h %h %h %h %h %h", channel, b[0], b[1], b[2], b[3], b[4], b[5]));
    count = word_count(line) - 1;
    record = '0;
    record.length = count - 1;
    for (int k = 0; k < count - 1; k++)
      record.bytes[8*k +: 8] = b[k];
    return !(count < 3 || channel < 0 || channel > 7 || record_length(record_kind(record)) != count - 1);
  endfunction

  // Decimal numbers of a line after its first word
  function automatic void line_numbers(string line, output int values [$]);
    int  value;
    bit  in_number;
    bit  past_key;
    values.delete();
    value = 0;
    in_number = 0;
    past_key = 0;
    for (int k = 0; k <= line.len(); k++) begin
      byte character;
      character = (k < line.len()) ? line[k] : " ";
      if (character >= "0" && character <= "9" && past_key) begin
        value = value * 10 + (character - "0");
        in_number = 1;
      end
      else if (blank(character)) begin
        if (in_number)
          values.push_back(value);
        value = 0;
        in_number = 0;
        if (k > 0)
          past_key = 1;
      end
    end
  endfunction

  // Results of the model for every capture start, or for every start of a sweep
  function automatic void load_starts(CaseData data, string folder, int design_bins, string suffix,
                                      output StartData blocks [$]);
    int       file;
    string    line;
    string    key;
    StartData start;
    bit       ended;
    blocks.delete();
    file = $fopen($sformatf("%s/%s.bins%0d.%s", folder, data.name, design_bins, suffix), "r");
    if (file == 0) begin
      fail($sformatf("start file %s/%s.bins%0d.%s cannot be read", folder, data.name, design_bins, suffix));
      return;
    end
    start = null;
    ended = 0;
    while ($fgets(line, file) > 0) begin
      key = "";
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%s", key));
      if (key == "start") begin
        start = new();
        void'($sscanf(line, "start %d", start.start));
        blocks.push_back(start);
      end
      else if (key == "end")
        ended = 1;
      else if (start == null)
        fail($sformatf("start file of case %s: '%s' before the first start", data.name, line));
      else if (key == "counts")
        void'($sscanf(line, "counts %d %d %d %d", start.detections, start.ignored, start.false_alarms,
                      start.frames_done));
      else if (key == "orders") begin
        int values [$];
        line_numbers(line, values);
        if (values.size() == 0 || values.size() % 2 != 0)
          fail($sformatf("start file of case %s: unreadable line '%s'", data.name, line));
        for (int k = 0; k + 1 < values.size(); k += 2) begin
          start.order_false_alarms.push_back(values[k]);
          start.order_ignored.push_back(values[k + 1]);
        end
      end
      else if (key == "detection") begin
        detection_t detection;
        int         free_order;
        void'($sscanf(line, "detection %d %d %d %d %d %d", detection.channel, detection.bin, detection.tag,
                      detection.peak, detection.mean, free_order));
        detection.free_order = free_order[0];
        start.raised.push_back(detection);
      end
      else if (key == "record") begin
        int      channel;
        record_t record;
        if (!parse_record(line, channel, record))
          fail($sformatf("start file of case %s: unreadable line '%s'", data.name, line));
        else
          start.records[channel].push_back(record);
      end
      else
        fail($sformatf("start file of case %s: unreadable line '%s'", data.name, line));
    end
    $fclose(file);
    if (!ended || blocks.size() == 0)
      fail($sformatf("start file %s of case %s is incomplete", suffix, data.name));
    foreach (blocks[k])
      if (blocks[k].order_false_alarms.size() == 0)
        fail($sformatf("start file %s of case %s: start %0d has no orders line", suffix, data.name,
                       blocks[k].start));
  endfunction

  function automatic CaseData load_case(string folder, string name, int design_bins, bit sweep = 0);
    CaseData     data;
    int          file;
    string       line;
    string       key;
    string       value;
    int          number;
    logic [19:0] word;
    int          channel;
    int          count;

    data = new();
    data.name = name;
    file = $fopen({folder, "/", name, ".adc"}, "r");
    if (file == 0) begin
      fail($sformatf("case file %s/%s.adc cannot be read", folder, name));
      return null;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        key = "";
        value = "";
        count = $sscanf(line, "// %s %s", key, value);
        if (count < 2)
          continue;
        if (key == "words")
          data.words = value.atoi();
        else if (key == "dwell")
          data.dwell = value.atoi();
        else if (key == "shift")
          data.shift = value.atoi();
        else if (key == "floor")
          data.floor_value = parse_hex(value);
        else if (key == "ratio")
          data.ratio = parse_hex(value);
        else if (key == "mask")
          data.mask = parse_hex(value);
        else if (key == "start")
          data.start = value.atoi();
        else if (key == "break") begin
          break_t planned;
          int fields;
          planned = '{words: 0, kind: "", skip: 0, end_channel: -1};
          // one simulator's $sscanf gives -1 when the line ends before its format
          fields = $sscanf(line, "// break %d %s %d", planned.words, planned.kind, planned.skip);
          if (fields == 3 && word_count(line) == 7)
            fields = $sscanf(line, "// break %d %s %d end %d", planned.words, planned.kind, planned.skip,
                             planned.end_channel) + 1;
          if (fields != word_count(line) - 2 || !(planned.kind == "reset" || planned.kind == "pause"))
            fail($sformatf("case %s: unreadable break line '%s'", name, line));
          else
            data.breaks.push_back(planned);
        end
        continue;
      end
      if ($sscanf(line, "%h", word) == 1)
        data.stimulus.push_back(word);
    end
    $fclose(file);
    if (data.stimulus.size() != data.words || data.dwell < 1 || data.dwell > 4)
      fail($sformatf("case %s: %0d words read, header says %0d (dwell %0d)", name,
                     data.stimulus.size(), data.words, data.dwell));

    // Expected records and counts from the unit models
    file = $fopen($sformatf("%s/%s.bins%0d.exp", folder, name, design_bins), "r");
    if (file == 0) begin
      fail($sformatf("expected file %s/%s.bins%0d.exp cannot be read", folder, name, design_bins));
      return data;
    end
    while ($fgets(line, file) > 0) begin
      key = "";
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%s", key));
      if (key == "detections")
        void'($sscanf(line, "detections %d", data.detections));
      else if (key == "ignored")
        void'($sscanf(line, "ignored %d", data.ignored));
      else if (key == "false_alarms")
        void'($sscanf(line, "false_alarms %d", data.false_alarms));
      else if (key == "frames_done")
        void'($sscanf(line, "frames_done %d", data.frames_done));
      else if (key == "hypotheses")
        void'($sscanf(line, "hypotheses %d", data.hypotheses));
      else if (key == "channel_detections")
        void'($sscanf(line, "channel_detections %d %d %d %d %d %d %d %d",
                      data.channel_detections[0], data.channel_detections[1],
                      data.channel_detections[2], data.channel_detections[3],
                      data.channel_detections[4], data.channel_detections[5],
                      data.channel_detections[6], data.channel_detections[7]));
      else if (key == "record") begin
        record_t record;
        if (!parse_record(line, channel, record))
          fail($sformatf("case %s: unreadable expected line '%s'", name, line));
        else
          data.records[channel].push_back(record);
      end
      else if (key == "end")
        data.expected_loaded = 1;
    end
    $fclose(file);
    if (!data.expected_loaded)
      fail($sformatf("expected file of case %s has no end line", name));
    load_starts(data, folder, design_bins, "starts", data.starts);
    if (sweep)
      load_starts(data, folder, design_bins, "sweep", data.sweeps);
    return data;
  endfunction

  // ==========================================================================
  // Record checks against the unit models
  // ==========================================================================

  typedef struct {
    record_t detect;
    int      detects;
    int      phr;
    int      data_count;
    logic [7:0] data [128];
    bit      ended;
    bit      damaged;
    bit      headless;
  } frame_t;

  class Scoreboard;

    // Frames of a record stream; a DETECT during the PHR or PSDU is a fault
    // unless resets or drops may have cut the frame. END 00 closes a frame
    // abandoned before its last byte where abandons allows it, and right
    // after a DETECT, where headless allows it, a frame abandoned in its PHR.
    function void frames_of(input record_t records [$], input string label, input bit lenient,
                            input bit drops, input bit abandons, input bit headless, output frame_t frames [$],
                            output int loose_detects);
      frame_t  frame;
      int      state;
      int      detects;
      record_t last_detect;

      frames.delete();
      loose_detects = 0;
      state = 0;
      detects = 0;
      last_detect = '0;
      frame = '{default: 0};
      foreach (records[k]) begin
        record_t record;
        record = records[k];
        case (record_kind(record))
          TYPE_DETECT: begin
            check(record.bytes[15:11] == 0 && record.bytes[10:8] < bin_count && record.bytes[23:17] == 0,
                  $sformatf("%s: DETECT record %s has bad fields", label, record_text(record)));
            if (state == 2) begin
              if (!lenient && !drops)
                fail($sformatf("%s: DETECT %s during a frame", label, record_text(record)));
              frame.damaged = 1;
              frames.push_back(frame);
              detects = 0;
            end
            state = 1;
            detects++;
            last_detect = record;
          end
          TYPE_PHR: begin
            if (state != 1 && !drops)
              fail($sformatf("%s: PHR %s without a DETECT", label, record_text(record)));
            if (state == 2) begin
              frame.damaged = 1;
              frames.push_back(frame);
            end
            frame = '{default: 0};
            frame.detect = last_detect;
            frame.detects = detects;
            frame.phr = record.bytes[15:8];
            detects = 0;
            state = 2;
          end
          TYPE_DATA: begin
            if (state != 2) begin
              if (!drops)
                fail($sformatf("%s: DATA %s outside a frame", label, record_text(record)));
            end
            else if (frame.data_count >= (frame.phr & 8'h7F))
              fail($sformatf("%s: DATA %s beyond the PHR length %0d", label, record_text(record), frame.phr & 8'h7F));
            else begin
              frame.data[frame.data_count] = record.bytes[15:8];
              frame.data_count++;
            end
          end
          TYPE_END: begin
            if (state == 1 && headless && record.bytes[15:8] == 8'h00) begin
              frame = '{default: 0};
              frame.detect = last_detect;
              frame.detects = detects;
              frame.damaged = 1;
              frame.headless = 1;
              frames.push_back(frame);
              detects = 0;
            end
            else if (state != 2) begin
              if (!drops)
                fail($sformatf("%s: END %s outside a frame", label, record_text(record)));
            end
            else begin
              if (record.bytes[15:8] == 8'h01) begin
                if (frame.data_count != (frame.phr & 8'h7F) && !drops)
                  fail($sformatf("%s: END after %0d of %0d bytes", label, frame.data_count, frame.phr & 8'h7F));
              end
              else if (record.bytes[15:8] != 8'h00 || !abandons || frame.data_count >= (frame.phr & 8'h7F))
                fail($sformatf("%s: END %s after %0d of %0d bytes", label, record_text(record), frame.data_count,
                               frame.phr & 8'h7F));
              frame.ended = (record.bytes[15:8] == 8'h01);
              frame.damaged = (record.bytes[15:8] != 8'h01);
              frames.push_back(frame);
            end
            state = 0;
          end
          default:
            fail($sformatf("%s: record %s of unknown type", label, record_text(record)));
        endcase
      end
      if (state == 2) begin
        frame.damaged = 1;
        frames.push_back(frame);
      end
      if (state == 1)
        loose_detects = detects;
    endfunction

    function bit same_frame(frame_t a, frame_t b);
      if (a.phr != b.phr || a.data_count != b.data_count || a.ended != b.ended || a.headless != b.headless)
        return 0;
      for (int k = 0; k < a.data_count; k++)
        if (a.data[k] != b.data[k])
          return 0;
      return 1;
    endfunction

    function string frame_string(frame_t frame);
      string text;
      if (frame.headless)
        return "no PHR, END 00";
      text = $sformatf("PHR %02h PSDU", frame.phr);
      for (int k = 0; k < frame.data_count; k++)
        text = {text, $sformatf(" %02h", frame.data[k])};
      return {text, frame.ended ? " END" : " (no END)"};
    endfunction

    // DETECT tag phase against the model, common to one playback
    int  tag_phases [$];
    int  bin_faults;
    int  frames_matched;
    int  frames_expected;
    int  detect_records;

    function void compare_detect(int channel, record_t received, record_t expected);
      int tag_received;
      int tag_expected;
      int phase;
      int bin_received;
      int bin_expected;
      int peak_received;
      int peak_expected;
      bin_received = received.bytes[10:8];
      bin_expected = expected.bytes[10:8];
      tag_received = {received.bytes[16], received.bytes[31:24]};
      tag_expected = {expected.bytes[16], expected.bytes[31:24]};
      peak_received = {received.bytes[39:32], received.bytes[47:40]};
      peak_expected = {expected.bytes[39:32], expected.bytes[47:40]};
      phase = (tag_received - tag_expected) & 63;
      tag_phases.push_back(phase);
      $display("DETECT channel %0d: bin %0d (model %0d) tag %0d (model %0d, phase %0d) peak %0d (model %0d)",
               channel, bin_received, bin_expected, tag_received, tag_expected, phase, peak_received, peak_expected);
      check(peak_received * 20 >= peak_expected * 17 && peak_received * 20 <= peak_expected * 23,
            $sformatf("channel %0d: DETECT peak %0d, the model's %0d", channel, peak_received, peak_expected));
      check(!tags_from_reset || phase <= 8 || phase >= 62, $sformatf("channel %0d: DETECT tag %0d against the model's %0d", channel,
                                                 tag_received, tag_expected));
      if (bin_received > bin_expected + 1 || bin_received + 1 < bin_expected) begin
        bin_faults++;
        fail($sformatf("channel %0d: DETECT bin %0d, the model's %0d", channel, bin_received, bin_expected));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Capture start
    // ------------------------------------------------------------------------

    // The ports do not show which ADC word the capture took first. It is found
    // after a playback from reset as the capture start at which the model's
    // results give every record. Per channel, the PHR, DATA and END records
    // equal the model's, the DETECT record before each PHR equals the model's,
    // and every DETECT record is a detection that the model raised, in order.
    // Only a detection whose order against a window is free may be accepted
    // by the chip and ignored by the model, or the other way round. After a
    // loss of quiet words the start is one of the sweep's, and the chip's tags
    // lead the model's by one multiple of 64 for the whole playback.
    StartData start_blocks [$];
    int       start_matches [$];
    int       start_shifts [$];
    int       start_turns [$];
    bit       start_judged;

    function bit same_list(input record_t a [$], input record_t b [$]);
      if (a.size() != b.size())
        return 0;
      foreach (a[k])
        if (a[k] != b[k])
          return 0;
      return 1;
    endfunction

    function bit holds(input int values [$], input int value);
      foreach (values[k])
        if (values[k] == value)
          return 1;
      return 0;
    endfunction

    function int shifted_tag(input int tag, input int shift);
      return (tag + shift) % 512;
    endfunction

    // A model record with its DETECT tag moved by shift
    function record_t shifted_record(input record_t record, input int shift);
      int tag;
      if (record_kind(record) != TYPE_DETECT || shift == 0)
        return record;
      tag = shifted_tag({record.bytes[16], record.bytes[31:24]}, shift);
      record.bytes[16] = tag[8];
      record.bytes[31:24] = tag[7:0];
      return record;
    endfunction

    function bit detect_is(input record_t record, input detection_t detection, input int shift = 0);
      return record.bytes[10:8] == detection.bin &&
             {record.bytes[16], record.bytes[31:24]} == shifted_tag(detection.tag, shift) &&
             {record.bytes[39:32], record.bytes[47:40]} == detection.peak;
    endfunction

    // Faults of one channel at one start, each as a line of text
    function void channel_faults(input StartData start, input int channel, input int shift, output string faults [$],
                                 output int turns);
      record_t    model_frames [$];
      record_t    chip_frames [$];
      record_t    model_leads [$];
      record_t    chip_leads [$];
      record_t    model_detects [$];
      record_t    chip_detects [$];
      record_t    lead;
      detection_t raised [$];
      int         next;

      faults.delete();
      turns = 0;
      foreach (start.raised[d])
        if (start.raised[d].channel == channel)
          raised.push_back(start.raised[d]);

      lead = '0;
      foreach (start.records[channel][k]) begin
        if (record_kind(start.records[channel][k]) == TYPE_DETECT) begin
          lead = shifted_record(start.records[channel][k], shift);
          model_detects.push_back(lead);
        end
        else begin
          model_frames.push_back(start.records[channel][k]);
          if (record_kind(start.records[channel][k]) == TYPE_PHR)
            model_leads.push_back(lead);
        end
      end
      lead = '0;
      foreach (rx_records[channel][k]) begin
        if (record_kind(rx_records[channel][k]) == TYPE_DETECT) begin
          lead = rx_records[channel][k];
          chip_detects.push_back(lead);
        end
        else begin
          chip_frames.push_back(rx_records[channel][k]);
          if (record_kind(rx_records[channel][k]) == TYPE_PHR)
            chip_leads.push_back(lead);
        end
      end

      if (!same_list(chip_frames, model_frames)) begin
        faults.push_back($sformatf("%0d PHR, DATA and END records, the model %0d, or their bytes differ",
                                   chip_frames.size(), model_frames.size()));
        return;
      end
      if (!same_list(chip_leads, model_leads))
        foreach (chip_leads[k])
          if (k >= model_leads.size() || chip_leads[k] != model_leads[k]) begin
            faults.push_back($sformatf("DETECT %s before PHR %0d, the model's %s", record_text(chip_leads[k]), k,
                                       (k < model_leads.size()) ? record_text(model_leads[k]) : "none"));
            break;
          end

      // DETECT records against the detections raised, accepted where the model accepted
      next = 0;
      foreach (chip_detects[k]) begin
        int found;
        found = -1;
        for (int d = next; d < raised.size(); d++)
          if (detect_is(chip_detects[k], raised[d], shift)) begin
            found = d;
            break;
          end
        if (found < 0) begin
          faults.push_back($sformatf("DETECT %s is not a detection of the model", record_text(chip_detects[k])));
          return;
        end
        for (int d = next; d <= found; d++) begin
          bit accepted;
          accepted = 0;
          foreach (model_detects[m])
            if (detect_is(model_detects[m], raised[d], shift))
              accepted = 1;
          if (accepted != (d == found)) begin
            if (raised[d].free_order)
              turns++;
            else
              faults.push_back($sformatf("detection bin %0d tag %0d peak %0d %s by the chip, not by the model",
                                         raised[d].bin, shifted_tag(raised[d].tag, shift), raised[d].peak,
                                         (d == found) ? "accepted" : "ignored"));
          end
        end
        next = found + 1;
      end
      for (int d = next; d < raised.size(); d++)
        foreach (model_detects[m])
          if (detect_is(model_detects[m], raised[d], shift)) begin
            if (raised[d].free_order)
              turns++;
            else
              faults.push_back($sformatf("detection bin %0d tag %0d peak %0d accepted by the model, no DETECT record",
                                         raised[d].bin, shifted_tag(raised[d].tag, shift), raised[d].peak));
          end
    endfunction

    // Tag offsets that a block allows: none for a start after reset, else the
    // multiples of 64 that take the chip's first DETECT record onto one of
    // the block's detections
    function void block_shifts(input StartData start, input bit sweep, output int shifts [$]);
      shifts.delete();
      if (!sweep) begin
        shifts.push_back(0);
        return;
      end
      for (int channel = 0; channel < 8; channel++)
        foreach (rx_records[channel][k])
          if (record_kind(rx_records[channel][k]) == TYPE_DETECT) begin
            foreach (start.raised[d])
              if (start.raised[d].channel == channel) begin
                int shift;
                shift = ({rx_records[channel][k].bytes[16], rx_records[channel][k].bytes[31:24]} + 512 -
                         start.raised[d].tag) % 512;
                if (shift % 64 == 0 && detect_is(rx_records[channel][k], start.raised[d], shift))
                  shifts.push_back(shift);
              end
            return;
          end
      shifts.push_back(0);
    endfunction

    function void match_starts(input CaseData data, input bit sweep, input int allowed [$]);
      int    best;
      int    best_shift;
      int    best_faults;
      int    judged;
      string kind;

      start_blocks = sweep ? data.sweeps : data.starts;
      if (sweep)
        kind = "sweep start";
      else
        kind = "capture start";
      start_matches.delete();
      start_shifts.delete();
      start_turns.delete();
      start_judged = 1;
      best = 0;
      best_shift = 0;
      best_faults = 1 << 30;
      judged = 0;
      foreach (start_blocks[s]) begin
        int shifts [$];
        if (allowed.size() > 0 && !holds(allowed, start_blocks[s].start))
          continue;
        judged++;
        block_shifts(start_blocks[s], sweep, shifts);
        foreach (shifts[h]) begin
          int    count;
          int    turns;
          string faults [$];
          int    channel_turns;
          count = 0;
          turns = 0;
          for (int channel = 0; channel < 8; channel++) begin
            channel_faults(start_blocks[s], channel, shifts[h], faults, channel_turns);
            count += faults.size();
            turns += channel_turns;
          end
          if (count == 0) begin
            start_matches.push_back(s);
            start_shifts.push_back(shifts[h]);
            start_turns.push_back(turns);
          end
          if (count < best_faults) begin
            best = s;
            best_shift = shifts[h];
            best_faults = count;
          end
        end
      end

      if (start_matches.size() > 0) begin
        string text;
        text = "";
        foreach (start_matches[k])
          text = {text, $sformatf(" %0d words%s (%0d detections in the other free order)",
                                  start_blocks[start_matches[k]].start,
                                  sweep ? $sformatf(" with tags %0d ahead", start_shifts[k]) : "", start_turns[k])};
        $display("%s %s: the records agree with the model at a start of%s", kind.toupper(), data.name, text);
        return;
      end

      if (judged == 0) begin
        fail($sformatf("%s: the model has no results at a %s of %0d words", data.name, kind, allowed[0]));
        return;
      end
      if (allowed.size() > 0)
        fail($sformatf("%s: the records received differ from the model at a %s of %0d words", data.name, kind,
                       allowed[0]));
      else
        fail($sformatf("%s: no %s of %0d to %0d words gives the records received", data.name,
                       kind, start_blocks[0].start, start_blocks[start_blocks.size() - 1].start));
      for (int channel = 0; channel < 8; channel++) begin
        string faults [$];
        int    channel_turns;
        channel_faults(start_blocks[best], channel, best_shift, faults, channel_turns);
        foreach (faults[k])
          $display("  start %0d channel %0d: %s", start_blocks[best].start, channel, faults[k]);
      end
    endfunction

    // Capture starts of the matches, for a playback a whole tag cycle later
    function void matched_starts(output int starts [$]);
      starts.delete();
      foreach (start_matches[k])
        if (!holds(starts, start_blocks[start_matches[k]].start))
          starts.push_back(start_blocks[start_matches[k]].start);
    endfunction

    // A LAST_DETECT and LAST_PEAK pair that a matched start raised
    function bit raised_by_model(input logic [31:0] last_detect, input logic [31:0] last_peak);
      foreach (start_matches[k])
        foreach (start_blocks[start_matches[k]].raised[d])
          if (register_pair(start_blocks[start_matches[k]].raised[d], start_shifts[k]) == {last_detect, last_peak})
            return 1;
      return 0;
    endfunction

    function logic [63:0] register_pair(input detection_t detection, input int shift = 0);
      return {15'h0, 9'(shifted_tag(detection.tag, shift)), 1'b0, 3'(detection.bin), 1'b0, 3'(detection.channel),
              16'(detection.mean), 16'(detection.peak)};
    endfunction

    // One of the counts that the free orders of a start give
    function bit order_count(input StartData start, input int false_alarms, input int ignored);
      foreach (start.order_false_alarms[k])
        if (start.order_false_alarms[k] == false_alarms && start.order_ignored[k] == ignored)
          return 1;
      return 0;
    endfunction

    // Counters, LAST_DETECT and LAST_PEAK against a matched start. The search
    // raises exactly the model's detections. FALSE_ALARMS and DETECT_IGNORED
    // are one of the pairs that the orders of the free band give, which is
    // the model's own pair wherever no detection falls in that band, and
    // with no detection in the other free order DETECT_IGNORED is the model's.
    function void check_start_counters(input CaseData data, input logic [31:0] count_detect,
                                       input logic [31:0] count_frame, input logic [31:0] last_detect,
                                       input logic [31:0] last_peak);
      bit found;
      found = 0;
      if (!start_judged || start_matches.size() == 0)
        return;
      foreach (start_matches[k]) begin
        StartData start;
        bit       same;
        start = start_blocks[start_matches[k]];
        same = count_frame[31:16] == start.frames_done && count_detect[15:0] == start.detections &&
               order_count(start, count_frame[15:0], count_detect[31:16]);
        if (start_turns[k] == 0)
          same &= count_detect[31:16] == start.ignored;
        if (start.raised.size() > 0)
          same &= {last_detect, last_peak} == register_pair(start.raised[start.raised.size() - 1], start_shifts[k]);
        if (same && start.order_false_alarms.size() == 1)
          $display("FALSE ALARMS %s: %0d, exactly the model's at a start of %0d words", data.name, count_frame[15:0],
                   start.start);
        else if (same)
          $display("FALSE ALARMS %s: %0d, one of %0d counts that the free orders give at a start of %0d words",
                   data.name, count_frame[15:0], start.order_false_alarms.size(), start.start);
        found |= same;
      end
      check(found, $sformatf("%s: COUNT_DETECT %08h COUNT_FRAME %08h LAST_DETECT %08h LAST_PEAK %08h differ from the model at the capture start found",
                             data.name, count_detect, count_frame, last_detect, last_peak));
    endfunction

    // Every frame of the model decoded, in order, with nothing else; lenient
    // allows cut frames and lost frames but no wrong complete frame
    function void check_records(input CaseData data, input bit lenient, input bit drops = 0);
      frame_t expected_frames [$];
      frame_t received_frames [$];
      int     loose_expected;
      int     loose_received;
      int     next;
      string  label;

      frames_matched = 0;
      frames_expected = 0;
      detect_records = 0;
      tag_phases.delete();
      start_judged = 0;
      start_matches.delete();
      start_shifts.delete();
      start_turns.delete();
      for (int channel = 0; channel < 8; channel++) begin
        bit abandoned;
        // END 00 is judged exactly where the model abandons a frame too
        abandoned = 0;
        foreach (data.records[channel][k])
          if (record_kind(data.records[channel][k]) == TYPE_END && data.records[channel][k].bytes[15:8] == 8'h00)
            abandoned = 1;
        label = $sformatf("%s channel %0d", data.name, channel);
        frames_of(data.records[channel], {label, " model"}, 0, 0, 1, 1, expected_frames, loose_expected);
        // a break abandons a frame in its PHR too, so a lenient playback takes
        // END 00 right after a DETECT
        frames_of(rx_records[channel], label, lenient, drops, lenient || abandoned, lenient || abandoned,
                  received_frames, loose_received);
        frames_expected += expected_frames.size();
        foreach (rx_records[channel][k])
          if (record_kind(rx_records[channel][k]) == TYPE_DETECT)
            detect_records++;
        if (!data.mask[channel])
          check(rx_records[channel].size() == 0, $sformatf("%s: records on a masked channel", label));

        if (!lenient) begin
          check(received_frames.size() == expected_frames.size(),
                $sformatf("%s: %0d frames decoded, the model has %0d", label, received_frames.size(),
                          expected_frames.size()));
          for (int k = 0; k < received_frames.size() && k < expected_frames.size(); k++) begin
            if (!same_frame(received_frames[k], expected_frames[k]))
              fail($sformatf("%s: frame %0d decoded as %s, the model has %s", label, k,
                             frame_string(received_frames[k]), frame_string(expected_frames[k])));
            else begin
              frames_matched++;
              compare_detect(channel, received_frames[k].detect, expected_frames[k].detect);
            end
          end
        end
        else begin
          next = 0;
          foreach (received_frames[k]) begin
            int found;
            if (received_frames[k].damaged)
              continue;
            found = next;
            while (found < expected_frames.size() && !same_frame(received_frames[k], expected_frames[found]))
              found++;
            if (found >= expected_frames.size())
              fail($sformatf("%s: frame %s decoded, not in the model", label, frame_string(received_frames[k])));
            else begin
              next = found;
              frames_matched++;
              next++;
            end
          end
        end
      end

      // One tag phase for the whole playback, within two samples
      foreach (tag_phases[k]) begin
        int step;
        step = (tag_phases[k] - tag_phases[0]) & 63;
        step = (step >= 32) ? step - 64 : step;
        check(step >= -2 && step <= 2, $sformatf("%s: DETECT tag phases %0d and %0d against the model",
                                                 data.name, tag_phases[0], tag_phases[k]));
      end
      $display("RECORDS %s: %0d of %0d frames decoded as the model, %0d DETECT records, %0d records in all",
               data.name, frames_matched, frames_expected, detect_records, rx_record_count);
      if (!lenient && tags_from_reset)
        match_starts(data, 0, origin_starts);
      else if (!lenient && sweep_start)
        match_starts(data, 1, '{});
      else if (!lenient)
        fail($sformatf("%s: a playback checked exactly needs a known start", data.name));
    endfunction

    // Counters and status after a clean playback, from the values read
    function void check_counters(input CaseData data, input logic [31:0] count_detect,
                                 input logic [31:0] count_frame, input logic [31:0] count_drop,
                                 input logic [31:0] count_capture, input logic [31:0] status,
                                 input logic [31:0] last_detect, input logic [31:0] last_peak,
                                 input logic [31:0] context_state, input bit exact_frames);
      int ends;
      $display("COUNTERS %s: detections %0d ignored %0d false_alarms %0d frames %0d task_overflows %0d record_drops %0d capture_overflows %0d status %02h",
               data.name, count_detect[15:0], count_detect[31:16], count_frame[15:0], count_frame[31:16],
               count_drop[15:0], count_drop[31:16], count_capture[15:0], status[7:0]);
      $display("MODEL    %s: detections %0d ignored %0d false_alarms %0d frames %0d",
               data.name, data.detections, data.ignored, data.false_alarms, data.frames_done);

      // FRAMES counts only the END records with payload 01
      ends = 0;
      for (int channel = 0; channel < 8; channel++)
        foreach (rx_records[channel][k])
          if (record_kind(rx_records[channel][k]) == TYPE_END && rx_records[channel][k].bytes[15:8] == 8'h01)
            ends++;

      check(count_drop == 32'h0, $sformatf("%s: COUNT_DROP %08h, overflow or drop", data.name, count_drop));
      check(count_capture == 32'h0, $sformatf("%s: COUNT_CAPTURE %08h", data.name, count_capture));
      check(status[ST_TASK_OVERFLOW] == 0 && status[ST_CAPTURE_OVERFLOW] == 0 && status[ST_RECORD_DROP] == 0,
            $sformatf("%s: STATUS %02h shows an overflow or drop", data.name, status[7:0]));
      check(count_frame[31:16] == ends, $sformatf("%s: FRAMES %0d, %0d END 01 records", data.name, count_frame[31:16],
                                                  ends));
      if (exact_frames)
        check(count_frame[31:16] == data.frames_done,
              $sformatf("%s: FRAMES %0d, the model %0d", data.name, count_frame[31:16], data.frames_done));
      check(count_detect[15:0] == detect_records + count_detect[31:16],
            $sformatf("%s: DETECTIONS %0d is not %0d DETECT records plus %0d ignored", data.name,
                      count_detect[15:0], detect_records, count_detect[31:16]));
      check(count_frame[15:0] <= detect_records - frames_matched,
            $sformatf("%s: FALSE_ALARMS %0d against %0d DETECT records and %0d frames", data.name,
                      count_frame[15:0], detect_records, frames_matched));
      check(status[ST_DETECT] == (count_detect[15:0] != 0) && status[ST_FRAME_DONE] == (count_frame[31:16] != 0) &&
            status[ST_DETECT_IGNORED] == (count_detect[31:16] != 0) && status[ST_FALSE_ALARM] == (count_frame[15:0] != 0),
            $sformatf("%s: STATUS %02h against the counters", data.name, status[7:0]));
      if (data.false_alarms > 0)
        check(count_frame[15:0] > 0, $sformatf("%s: no false alarm, the model has %0d", data.name, data.false_alarms));
      if (count_detect[15:0] != 0) begin
        check(data.mask[last_detect[2:0]] && last_detect[6:4] < bin_count && last_detect[31:17] == 0 &&
              last_detect[7] == 0 && last_detect[3] == 0,
              $sformatf("%s: LAST_DETECT %08h", data.name, last_detect));
        check(last_peak[15:0] >= data.floor_value && 16 * last_peak[15:0] >= data.ratio * last_peak[31:16],
              $sformatf("%s: LAST_PEAK %08h does not meet floor %0d and ratio %02h", data.name, last_peak,
                        data.floor_value, data.ratio));
      end
      // with no detection ignored, the latest detection is the latest DETECT record
      if (count_detect[31:16] == 0 && count_detect[15:0] == detect_records && detect_records > 0) begin
        record_t latest;
        real     latest_time;
        latest_time = -1.0;
        for (int channel = 0; channel < 8; channel++)
          foreach (rx_records[channel][k])
            if (record_kind(rx_records[channel][k]) == TYPE_DETECT && rx_times[channel][k] > latest_time) begin
              latest = rx_records[channel][k];
              latest_time = rx_times[channel][k];
            end
        check(last_detect == {15'h0, latest.bytes[16], latest.bytes[31:24], 1'b0, latest.bytes[10:8], 1'b0,
                              latest.bytes[2:0]} &&
              last_peak[15:0] == {latest.bytes[39:32], latest.bytes[47:40]},
              $sformatf("%s: LAST_DETECT %08h LAST_PEAK %08h, the latest DETECT record %s", data.name, last_detect,
                        last_peak, record_text(latest)));
      end
      for (int channel = 0; channel < 8; channel++)
        check(context_state[2*channel +: 2] != 2'b11, $sformatf("CONTEXT_STATE %08h", context_state));
      check(context_state[31:16] == 0, $sformatf("CONTEXT_STATE %08h", context_state));
      check_start_counters(data, count_detect, count_frame, last_detect, last_peak);
    endfunction


  endclass

  Scoreboard board = new();

endpackage
