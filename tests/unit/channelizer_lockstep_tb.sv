// ----------------------------------------------------------------------------
// channelizer_lockstep_tb.sv : channelizer against release 1.1, clock by clock
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module channelizer_lockstep_tb;

    localparam int FIFO_DEPTH = 16;
    localparam int SEGMENT_CLOCKS = 40000;
    localparam int MIN_CLOCKS = 2000000;
    localparam real CORE_PERIOD_NS = 1000.0 / 120.0;
    localparam real ADC_NOMINAL_NS = 25.0;
    localparam real TWO_PI = 6.283185307179586;

    // ========================================================================
    // Clocks and run length
    // ========================================================================

    logic clk;
    logic adc_clk;
    logic rst_n;
    real  adc_period_ns;
    int   rate;
    longint run_clocks;

    initial begin
        run_clocks = 2500000;
        void'($value$plusargs("clocks=%d", run_clocks));
        adc_period_ns = ADC_NOMINAL_NS;
    end

    initial begin
        clk = 1'b0;
        #1;
        forever #(CORE_PERIOD_NS / 2.0) clk = !clk;
    end

    initial begin
        adc_clk = 1'b0;
        #3.7;
        forever #(adc_period_ns / 2.0) adc_clk = !adc_clk;
    end

    // rates of the unit bench: core_clk / 3, 0.5% fast, 0.5% slow, 4% fast
    function automatic real rate_period(int index);
        case (index)
            1: return ADC_NOMINAL_NS / 1.005;
            2: return ADC_NOMINAL_NS * 1.005;
            3: return ADC_NOMINAL_NS / 1.04;
            default: return ADC_NOMINAL_NS;
        endcase
    endfunction

    // ========================================================================
    // ADC words
    // ========================================================================

    // Branch coefficient signs, (-1)^(s + i) h[8i + 7 - s], for words that drive
    // a branch sum to its bound. The prototype h[0] to h[47]:
    localparam int PROTOTYPE [48] = '{
          10,   20,   29,   36,   36,   25,    1,  -39,
         -91, -150, -207, -247, -258, -225, -137,   13,
         224,  486,  785, 1095, 1391, 1643, 1828, 1924,
        1924, 1828, 1643, 1391, 1095,  785,  486,  224,
          13, -137, -225, -258, -247, -207, -150,  -91,
         -39,    1,   25,   36,   36,   29,   20,   10};

    localparam int MODE_RANDOM = 0;
    localparam int MODE_EXTREME = 1;
    localparam int MODE_BOUND = 2;
    localparam int MODE_TONES = 3;
    localparam int MODE_MIXED = 4;
    localparam int MODES = 5;

    int  mode;
    int  word_index;
    int  tone_count;
    real tone_step [3];
    real tone_phase [3];
    real tone_level [3];
    real noise_level;

    function automatic logic [9:0] extreme_part();
        case ($urandom_range(7))
            0: return 10'h200;
            1: return 10'h1ff;
            2: return 10'h201;
            3: return 10'h000;
            4: return 10'h3ff;
            5: return 10'h001;
            default: return 10'($urandom);
        endcase
    endfunction

    // Word m of frame j = m / 8 at slot s = m mod 8 meets coefficient c_s[i] in
    // frame j + i; every sixth frame gets the sum of abs(c) x 512 in I and Q.
    function automatic logic [19:0] bound_word(int index);
        int slot;
        int age;
        int tap;
        logic negative;
        slot = index % 8;
        age = 5 - (index / 8) % 6;
        tap = PROTOTYPE[8 * age + 7 - slot];
        negative = (tap < 0) ^ (((slot + age) % 2) == 1);
        return negative ? {10'h200, 10'h1ff} : {10'h1ff, 10'h200};
    endfunction

    function automatic logic [9:0] clip(real value);
        int whole;
        whole = $rtoi(value + (value >= 0.0 ? 0.5 : -0.5));
        if (whole > 511) begin
            whole = 511;
        end
        if (whole < -512) begin
            whole = -512;
        end
        return 10'(whole);
    endfunction

    // Up to three tones near the channel centres (k - 3.5) x 5 MHz, levels up
    // to full scale, so that some channel outputs saturate.
    task automatic new_tones();
        tone_count = 1 + $urandom_range(2);
        for (int n = 0; n < 3; n++) begin
            real centre;
            real offset;
            centre = (real'($urandom_range(7)) - 3.5) * 5.0e6;
            offset = (real'($urandom_range(4000)) - 2000.0) * 1.0e3;
            tone_step[n] = TWO_PI * (centre + offset) / 40.0e6;
            tone_phase[n] = TWO_PI * real'($urandom_range(999)) / 1000.0;
            tone_level[n] = real'($urandom_range(511)) / real'(tone_count);
        end
        noise_level = real'($urandom_range(16));
    endtask

    function automatic logic [19:0] tone_word();
        real in_phase;
        real quadrature;
        in_phase = noise_level * (real'($urandom_range(2000)) / 1000.0 - 1.0);
        quadrature = noise_level * (real'($urandom_range(2000)) / 1000.0 - 1.0);
        for (int n = 0; n < tone_count; n++) begin
            in_phase = in_phase + tone_level[n] * $cos(tone_phase[n]);
            quadrature = quadrature + tone_level[n] * $sin(tone_phase[n]);
            tone_phase[n] = tone_phase[n] + tone_step[n];
            if (tone_phase[n] > TWO_PI) begin
                tone_phase[n] = tone_phase[n] - TWO_PI;
            end
        end
        return {clip(in_phase), clip(quadrature)};
    endfunction

    function automatic logic [19:0] next_word(int index);
        int pick;
        pick = mode;
        if (pick == MODE_MIXED) begin
            pick = $urandom_range(MODE_TONES);
        end
        case (pick)
            MODE_EXTREME: return {extreme_part(), extreme_part()};
            MODE_BOUND: return bound_word(index);
            MODE_TONES: return tone_word();
            default: return 20'($urandom);
        endcase
    endfunction

    // ========================================================================
    // Capture FIFO model
    // ========================================================================

    // First word falls through, the write count is seen through two flops. A
    // capture reset clears both sides: the read side then shows a count of 0,
    // and a pop takes memory word 0, as the chip's FIFO does.
    logic [19:0] fifo_memory [FIFO_DEPTH];
    int          write_pointer;
    int          write_seen_early;
    int          write_seen;
    int          read_pointer;
    logic        writing;
    logic        capture_reset;
    int          overflows;
    int          empty_pops;
    logic [4:0]  fifo_count;
    logic [19:0] fifo_rdata;
    logic        fifo_rd;

    always @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 0;
            word_index = 0;
        end else if (capture_reset) begin
            write_pointer <= 0;
        end else if (writing) begin
            if (write_pointer - read_pointer >= FIFO_DEPTH) begin
                overflows <= overflows + 1;
            end else begin
                fifo_memory[write_pointer % FIFO_DEPTH] <= next_word(word_index);
                write_pointer <= write_pointer + 1;
                word_index = word_index + 1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen_early <= 0;
            write_seen <= 0;
            read_pointer <= 0;
        end else if (capture_reset) begin
            write_seen_early <= 0;
            write_seen <= 0;
            read_pointer <= 0;
        end else begin
            write_seen_early <= write_pointer;
            write_seen <= write_seen_early;
            if (fifo_rd) begin
                read_pointer <= read_pointer + 1;
            end
        end
    end

    assign fifo_count = capture_reset ? 5'd0 : 5'(write_seen - read_pointer);
    assign fifo_rdata = fifo_memory[read_pointer % FIFO_DEPTH];

    // ========================================================================
    // Release 1.1 and the new channelizer
    // ========================================================================

    logic       reference_fifo_rd;
    logic       reference_valid;
    logic [2:0] reference_channel;
    logic [8:0] reference_tag;
    logic [7:0] reference_i;
    logic [7:0] reference_q;

    logic       new_fifo_rd;
    logic       new_valid;
    logic [2:0] new_channel;
    logic [8:0] new_tag;
    logic [7:0] new_i;
    logic [7:0] new_q;

    channelizer_release11 reference (
        .clk         (clk),
        .rst_n       (rst_n),
        .fifo_count  (fifo_count),
        .fifo_rd     (reference_fifo_rd),
        .fifo_rdata  (fifo_rdata),
        .smp_valid   (reference_valid),
        .smp_channel (reference_channel),
        .smp_tag     (reference_tag),
        .smp_i       (reference_i),
        .smp_q       (reference_q)
    );

    channelizer dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .fifo_count  (fifo_count),
        .fifo_rd     (new_fifo_rd),
        .fifo_rdata  (fifo_rdata),
        .smp_valid   (new_valid),
        .smp_channel (new_channel),
        .smp_tag     (new_tag),
        .smp_i       (new_i),
        .smp_q       (new_q)
    );

    // The FIFO follows release 1.1, and a pop that differs is a mismatch.
    assign fifo_rd = reference_fifo_rd;

    // ========================================================================
    // Comparison, every clock
    // ========================================================================

    longint clocks;
    longint mismatches;
    longint samples;
    longint saturated;
    longint pops;
    longint last_pop;
    longint frame_start;
    longint back_to_back;
    longint rate_samples [4];
    int     core_resets;
    int     capture_resets;
    int     pauses;

    // Outputs settle after the rising edge, so both units are read at the falling edge.
    always @(negedge clk) begin
        logic [28:0] reference_outputs;
        logic [28:0] new_outputs;
        reference_outputs = {reference_fifo_rd, reference_valid, reference_channel, reference_tag, reference_i, reference_q};
        new_outputs = {new_fifo_rd, new_valid, new_channel, new_tag, new_i, new_q};
        clocks = clocks + 1;
        if (new_outputs !== reference_outputs || $isunknown(reference_outputs)) begin
            if (mismatches < 10) begin
                $display("BENCH FAIL clock %0d: release 1.1 fifo_rd %b valid %b channel %0d tag %0d i %0d q %0d, new fifo_rd %b valid %b channel %0d tag %0d i %0d q %0d",
                         clocks, reference_fifo_rd, reference_valid, reference_channel, reference_tag,
                         $signed(reference_i), $signed(reference_q), new_fifo_rd, new_valid, new_channel,
                         new_tag, $signed(new_i), $signed(new_q));
            end
            mismatches = mismatches + 1;
        end
        if (reference_valid === 1'b1) begin
            samples = samples + 1;
            rate_samples[rate] = rate_samples[rate] + 1;
            if (reference_i == 8'h7f || reference_i == 8'h80 || reference_q == 8'h7f || reference_q == 8'h80) begin
                saturated = saturated + 1;
            end
        end
        // A frame starts with a pop after a gap, and the closest frames start 23 clocks apart.
        if (reference_fifo_rd === 1'b1) begin
            pops = pops + 1;
            if (fifo_count == 5'd0) begin
                empty_pops = empty_pops + 1;
            end
            if (clocks - last_pop > 2) begin
                if (clocks - frame_start == 23) begin
                    back_to_back = back_to_back + 1;
                end
                frame_start = clocks;
            end
            last_pop = clocks;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    // Each segment takes a rate and a kind of word, and may hold one event: a
    // reset of both units and the FIFO, a capture reset of the FIFO alone, or
    // a pause of the ADC words. A capture reset lasts at least four clocks, so
    // that it spans an ADC edge and clears the write side, as the chip's
    // synchronized reset does.
    task automatic core_reset(int length);
        #0.5;
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        core_resets = core_resets + 1;
    endtask

    task automatic fifo_reset(int length);
        #0.5;
        capture_reset = 1'b1;
        repeat (length) @(posedge clk);
        #0.2;
        capture_reset = 1'b0;
        capture_resets = capture_resets + 1;
    endtask

    initial begin
        int segment;
        clocks = 0;
        mismatches = 0;
        samples = 0;
        saturated = 0;
        pops = 0;
        last_pop = -100;
        frame_start = -100;
        back_to_back = 0;
        for (int n = 0; n < 4; n++) begin
            rate_samples[n] = 0;
        end
        core_resets = 0;
        capture_resets = 0;
        pauses = 0;
        overflows = 0;
        empty_pops = 0;
        rate = 0;
        mode = MODE_RANDOM;
        new_tones();
        writing = 1'b0;
        capture_reset = 1'b0;
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        writing = 1'b1;

        segment = 0;
        while (clocks < run_clocks) begin
            int event_kind;
            int event_clock;
            rate = segment % 4;
            adc_period_ns = rate_period(rate);
            mode = (segment / 4) % MODES;
            if (segment % 3 == 0) begin
                mode = $urandom_range(MODES - 1);
            end
            new_tones();
            event_kind = $urandom_range(3);
            event_clock = $urandom_range(SEGMENT_CLOCKS - 5000);
            repeat (event_clock) @(posedge clk);
            case (event_kind)
                1: core_reset(1 + $urandom_range(4));
                2: fifo_reset(4 + $urandom_range(30));
                3: begin
                    writing = 1'b0;
                    repeat (1 + $urandom_range(3000)) @(posedge clk);
                    writing = 1'b1;
                    pauses = pauses + 1;
                end
                default: ;
            endcase
            wait (clocks >= longint'(segment + 1) * SEGMENT_CLOCKS);
            segment = segment + 1;
        end

        $display("clocks compared %0d, mismatches %0d", clocks, mismatches);
        $display("samples %0d (nominal %0d, fast %0d, slow %0d, edge %0d), saturated %0d, pops %0d, pops at count 0 %0d, frames back to back %0d",
                 samples, rate_samples[0], rate_samples[1], rate_samples[2], rate_samples[3], saturated, pops, empty_pops,
                 back_to_back);
        $display("core resets %0d, capture resets %0d, ADC pauses %0d, FIFO overflows %0d",
                 core_resets, capture_resets, pauses, overflows);
        if (clocks < MIN_CLOCKS) begin
            $display("BENCH FAIL only %0d clocks compared, at least %0d needed", clocks, MIN_CLOCKS);
            mismatches = mismatches + 1;
        end
        if (samples == 0 || saturated == 0 || empty_pops == 0 || back_to_back == 0 || core_resets == 0 ||
            capture_resets == 0 || pauses == 0) begin
            $display("BENCH FAIL the run missed a sample, a saturated sample, a pop at count 0, frames back to back, or an event");
            mismatches = mismatches + 1;
        end
        if (overflows != 0) begin
            $display("BENCH FAIL the FIFO model overflowed %0d times", overflows);
            mismatches = mismatches + 1;
        end
        if (mismatches == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
