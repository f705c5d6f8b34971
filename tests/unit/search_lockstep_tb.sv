// ----------------------------------------------------------------------------
// search_lockstep_tb.sv : partition against release 1.1, clock for clock
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module search_lockstep_tb;

    parameter int LANES = 3;

    localparam int CASES = 4;
    localparam int CASE_SAMPLES = 32768;
    localparam logic [0:31] CHIPS = 32'b11011001110000110101001000101110;

    // traffic kinds of a segment
    localparam int FRAMES = 0;
    localparam int PREAMBLES = 1;
    localparam int OVERLOAD = 2;
    localparam int SCATTER = 3;

    logic        clk;
    logic        rst_n;
    logic        smp_valid;
    logic [2:0]  smp_channel;
    logic [8:0]  smp_tag;
    logic [7:0]  smp_i;
    logic [7:0]  smp_q;
    logic        cfg_enable;
    logic [7:0]  cfg_channel_mask;
    logic [1:0]  cfg_dwell;
    logic [2:0]  cfg_shift;
    logic [15:0] cfg_floor;
    logic [7:0]  cfg_ratio;

    // outputs {sts_hyp_count, sts_task_overflow, det_valid, det_channel,
    // det_tag, det_bin, det_peak, det_mean}
    logic [31:0] hyp_new;
    logic [31:0] hyp_old;
    logic        overflow_new;
    logic        overflow_old;
    logic        valid_new;
    logic        valid_old;
    logic [46:0] event_new;
    logic [46:0] event_old;
    logic [3:0]  scan_new;
    logic [3:0]  scan_old;

    // ========================================================================
    // The two partitions
    // ========================================================================
    search #(
        .LANES (LANES)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (scan_new),
        .smp_valid         (smp_valid),
        .smp_channel       (smp_channel),
        .smp_tag           (smp_tag),
        .smp_i             (smp_i),
        .smp_q             (smp_q),
        .cfg_enable        (cfg_enable),
        .cfg_channel_mask  (cfg_channel_mask),
        .cfg_dwell         (cfg_dwell),
        .cfg_shift         (cfg_shift),
        .cfg_floor         (cfg_floor),
        .cfg_ratio         (cfg_ratio),
        .sts_hyp_count     (hyp_new),
        .sts_task_overflow (overflow_new),
        .det_valid         (valid_new),
        .det_channel       (event_new[46:44]),
        .det_tag           (event_new[43:35]),
        .det_bin           (event_new[34:32]),
        .det_peak          (event_new[31:16]),
        .det_mean          (event_new[15:0])
    );

    search_release #(
        .LANES (LANES)
    ) reference (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (scan_old),
        .smp_valid         (smp_valid),
        .smp_channel       (smp_channel),
        .smp_tag           (smp_tag),
        .smp_i             (smp_i),
        .smp_q             (smp_q),
        .cfg_enable        (cfg_enable),
        .cfg_channel_mask  (cfg_channel_mask),
        .cfg_dwell         (cfg_dwell),
        .cfg_shift         (cfg_shift),
        .cfg_floor         (cfg_floor),
        .cfg_ratio         (cfg_ratio),
        .sts_hyp_count     (hyp_old),
        .sts_task_overflow (overflow_old),
        .det_valid         (valid_old),
        .det_channel       (event_old[46:44]),
        .det_tag           (event_old[43:35]),
        .det_bin           (event_old[34:32]),
        .det_peak          (event_old[31:16]),
        .det_mean          (event_old[15:0])
    );

    // ========================================================================
    // Comparison
    // ========================================================================
    // Every output on every clock. At each SRAM the enable, read and write
    // on every clock, the address whenever the SRAM is enabled and the data
    // whenever it writes, because the SRAM ignores them otherwise.
    longint clocks;
    longint errors;
    longint detections;
    longint overflows;
    longint resets;
    longint changes;
    longint writes;
    longint withheld;

    task automatic mismatch(input string what, input logic [63:0] got, input logic [63:0] expected);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR clock %0d: %s is %h, release 1.1 gives %h", clocks, what, got, expected);
        end
    endtask

    task automatic compare_sram(input string name,
                                input logic enable_new, input logic read_new, input logic write_new,
                                input logic [8:0] addr_new, input logic [63:0] wdata_new,
                                input logic enable_old, input logic read_old, input logic write_old,
                                input logic [8:0] addr_old, input logic [63:0] wdata_old);
        if ({enable_new, read_new, write_new} !== {enable_old, read_old, write_old}) begin
            mismatch({name, " enable, read, write"}, 64'({enable_new, read_new, write_new}), 64'({enable_old, read_old, write_old}));
        end
        if (enable_old && addr_new !== addr_old) begin
            mismatch({name, " address"}, 64'(addr_new), 64'(addr_old));
        end
        if (write_old && wdata_new !== wdata_old) begin
            mismatch({name, " write data"}, wdata_new, wdata_old);
        end
        if (write_old) begin
            writes = writes + 1;
        end
    endtask

    always @(negedge clk) begin
        clocks = clocks + 1;
        if (hyp_new !== hyp_old) begin
            mismatch("sts_hyp_count", 64'(hyp_new), 64'(hyp_old));
        end
        if (overflow_new !== overflow_old) begin
            mismatch("sts_task_overflow", 64'(overflow_new), 64'(overflow_old));
        end
        if (valid_new !== valid_old) begin
            mismatch("det_valid", 64'(valid_new), 64'(valid_old));
        end
        if (event_new !== event_old) begin
            mismatch("det_channel, det_tag, det_bin, det_peak, det_mean", 64'(event_new), 64'(event_old));
        end
        compare_sram("u_acc0",
                     dut.u_acc0.enable, dut.u_acc0.read, dut.u_acc0.write, dut.u_acc0.addr, dut.u_acc0.wdata,
                     reference.u_acc0.enable, reference.u_acc0.read, reference.u_acc0.write,
                     reference.u_acc0.addr, reference.u_acc0.wdata);
        compare_sram("u_acc1",
                     dut.u_acc1.enable, dut.u_acc1.read, dut.u_acc1.write, dut.u_acc1.addr, dut.u_acc1.wdata,
                     reference.u_acc1.enable, reference.u_acc1.read, reference.u_acc1.write,
                     reference.u_acc1.addr, reference.u_acc1.wdata);
        if (valid_old) begin
            detections = detections + 1;
        end
        if (overflow_old) begin
            overflows = overflows + 1;
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================
    logic [15:0] case_samples [CASES][CASE_SAMPLES];
    logic [15:0] loaded [CASE_SAMPLES];
    int          case_tags [CASES];
    string       case_names [CASES] = '{"frames", "short", "fullscale", "dwell3"};

    // one preamble generator per channel
    // the clock at which each channel last used each tag phase
    longint last_use [8][64];

    int preamble_left [8];
    int preamble_chip [8];
    int preamble_amplitude [8];
    int preamble_angle [8];
    int preamble_step [8];
    int preamble_noise [8];
    int sample_count [8];

    int cosine [16] = '{127, 117, 90, 49, 0, -49, -90, -117, -127, -117, -90, -49, 0, 49, 90, 117};

    longint target;
    int     kind;
    int     frame_clocks;
    int     frame;
    int     tag;
    int     case_index;
    int     case_tag;
    int     storm;
    int     reset_wait;

    // After a reset the partition starts its first dwell only on channel 0
    // of a tag with tag mod 64 = 0, release 1.1 on any channel (Tukuche-PS
    // Search Partition, section 4.1), and the unit case reset_group checks
    // that rule. Until channel 0 has sent such a tag, the other channels'
    // samples of such tags are withheld, so both partitions start alike.
    logic   armed;

    function automatic logic [7:0] clip(input int value);
        if (value > 127) begin
            return 8'sd127;
        end else if (value < -128) begin
            return 8'h80;
        end
        return 8'(value);
    endfunction

    // a random byte, often at or near full scale
    function automatic logic [7:0] random_byte();
        case ($urandom_range(0, 9))
            0: return 8'h80;
            1: return 8'h7f;
            2: return 8'h00;
            3: return 8'(8'sd127 - 8'($urandom_range(0, 3)));
            4: return 8'(-8'sd128 + 8'($urandom_range(0, 3)));
            default: return 8'($urandom);
        endcase
    endfunction

    // next sample of channel c under the current traffic
    task automatic next_sample(input int c, output logic [7:0] i, output logic [7:0] q);
        int chip;
        int sign;
        int angle;
        int re;
        int im;
        int noise;
        if (kind == FRAMES) begin
            {i, q} = case_samples[case_index][case_tag * 8 + c];
            return;
        end
        if (preamble_left[c] > 0) begin
            chip = (preamble_chip[c] >> 1) & 31;
            sign = CHIPS[chip] ? preamble_amplitude[c] : -preamble_amplitude[c];
            angle = preamble_angle[c];
            if (preamble_step[c] > 0) begin
                angle = angle + preamble_chip[c] / preamble_step[c];
            end
            angle = angle & 15;
            // even chips on I, odd chips on Q, then the carrier offset
            re = (chip % 2 == 0) ? sign : 0;
            im = (chip % 2 == 0) ? 0 : sign;
            noise = preamble_noise[c];
            i = clip((re * cosine[angle] - im * cosine[(angle + 4) & 15]) / 127 + int'($urandom_range(0, 2 * noise)) - noise);
            q = clip((re * cosine[(angle + 4) & 15] + im * cosine[angle]) / 127 + int'($urandom_range(0, 2 * noise)) - noise);
            preamble_chip[c] = preamble_chip[c] + 1;
            preamble_left[c] = preamble_left[c] - 1;
        end else begin
            i = random_byte();
            q = random_byte();
            // a preamble of eight symbols starts now and then
            if ($urandom_range(0, 399) == 0) begin
                preamble_left[c] = 512 + $urandom_range(0, 256);
                preamble_chip[c] = $urandom_range(0, 63);
                preamble_amplitude[c] = $urandom_range(8, 140);
                preamble_angle[c] = $urandom_range(0, 15);
                preamble_step[c] = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(16, 300);
                preamble_noise[c] = $urandom_range(0, 40);
            end
        end
    endtask

    // settings, each drawn on its own now and then
    task automatic change_settings(input int how);
        changes = changes + 1;
        if (how == 0 || $urandom_range(0, 3) == 0) begin
            cfg_enable = ($urandom_range(0, 9) != 0);
        end
        if (how == 0 || $urandom_range(0, 3) == 0) begin
            cfg_channel_mask = ($urandom_range(0, 2) == 0) ? 8'($urandom) : 8'hff;
        end
        if (how == 0 || $urandom_range(0, 3) == 0) begin
            cfg_dwell = 2'($urandom);
        end
        if (how == 0 || $urandom_range(0, 3) == 0) begin
            cfg_shift = 3'($urandom);
        end
        if (how == 0 || $urandom_range(0, 1) == 0) begin
            case ($urandom_range(0, 3))
                0: cfg_floor = 16'd0;
                1: cfg_floor = 16'($urandom_range(0, 2000));
                2: cfg_floor = 16'($urandom_range(0, 20000));
                default: cfg_floor = 16'($urandom);
            endcase
        end
        if (how == 0 || $urandom_range(0, 1) == 0) begin
            case ($urandom_range(0, 3))
                0: cfg_ratio = 8'd0;
                1: cfg_ratio = 8'($urandom_range(8, 40));
                2: cfg_ratio = 8'($urandom_range(16, 64));
                default: cfg_ratio = 8'($urandom);
            endcase
        end
    endtask

    // Two updates of one accumulator word are never in flight together (the
    // partition's own assertion). A task starts within 48 clocks of its
    // sample even with the queue full, so no channel uses a tag phase again
    // within 96 clocks.
    function automatic int fresh_phase(input int c, input logic [5:0] phase);
        return (clocks - last_use[c][phase] > 96) ? 1 : 0;
    endfunction

    function automatic logic fresh_frame(input logic [5:0] phase);
        for (int c = 0; c < 8; c++) begin
            if (fresh_phase(c, phase) == 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic remember(input int c, input logic [5:0] phase);
        last_use[c][phase] = clocks;
    endtask

    // a new segment of traffic
    task automatic start_segment();
        int draw;
        draw = $urandom_range(0, 99);
        if (draw < 35) begin
            kind = FRAMES;
        end else if (draw < 75) begin
            kind = PREAMBLES;
        end else if (draw < 90) begin
            kind = OVERLOAD;
        end else begin
            kind = SCATTER;
        end
        // a segment starts with a whole frame
        frame = 0;
        case_index = $urandom_range(0, CASES - 1);
        case_tag = $urandom_range(0, case_tags[case_index] - 1);
        frame_clocks = ($urandom_range(0, 1) == 0) ? 24 : 23;
        if (kind == OVERLOAD) begin
            frame_clocks = $urandom_range(9, 22);
        end
        change_settings(0);
        // the case files hold settings under which they detect
        if (kind == FRAMES && $urandom_range(0, 1) == 0) begin
            cfg_floor = 16'($urandom_range(0, 1200));
            cfg_ratio = 8'($urandom_range(24, 64));
            cfg_enable = 1'b1;
        end
    endtask

    // reset for a random length, asserted and released on the falling edge
    task automatic pulse_reset();
        int length;
        resets = resets + 1;
        length = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : $urandom_range(4, 24);
        rst_n = 1'b0;
        armed = 1'b1;
        repeat (length) begin
            @(negedge clk);
            smp_valid = ($urandom_range(0, 1) == 0);
            smp_channel = 3'($urandom);
            smp_tag = 9'($urandom);
            smp_i = 8'($urandom);
            smp_q = 8'($urandom);
        end
        rst_n = 1'b1;
    endtask

    // one sample of channel c at the current tag, unless withheld
    task automatic send(input int c);
        if (armed && tag % 64 == 0 && c != 0) begin
            withheld = withheld + 1;
            return;
        end
        if (tag % 64 == 0) begin
            armed = 1'b0;
        end
        smp_valid = 1'b1;
        smp_channel = 3'(c);
        smp_tag = 9'(tag);
        remember(c, 6'(tag));
        next_sample(c, smp_i, smp_q);
    endtask

    // one clock of traffic, applied after the falling edge
    task automatic drive_clock();
        int position;
        smp_valid = 1'b0;
        if (kind == SCATTER) begin
            if ($urandom_range(0, 2) != 0) begin
                // bursts on one channel make holds and overflows
                smp_channel = ($urandom_range(0, 3) == 0) ? smp_channel : 3'($urandom);
                if ($urandom_range(0, 4) == 0) begin
                    tag = $urandom_range(0, 511);
                end else if ($urandom_range(0, 7) == 0) begin
                    tag = (tag + 1) % 512;
                end
                while (fresh_phase(int'(smp_channel), 6'(tag)) == 0) begin
                    tag = (tag + 1) % 512;
                end
                send(int'(smp_channel));
            end
            return;
        end
        position = frame % frame_clocks;
        // four of five frames carry one sample of each channel
        if (position < 8 && (frame / frame_clocks) % 5 != 4) begin
            if (position == 0) begin
                while (!fresh_frame(6'(tag))) begin
                    tag = (tag + 1) % 512;
                end
            end
            send(position);
            if (position == 7) begin
                tag = (tag + 1) % 512;
                case_tag = (case_tag + 1) % case_tags[case_index];
            end
        end
        frame = frame + 1;
    endtask

    // clock
    initial begin
        clk = 1'b0;
        forever begin
            #4.1665;
            clk = ~clk;
        end
    end

    initial begin
        longint segment_end;
        int      seed_draw;

        if (!$value$plusargs("clocks=%d", target)) begin
            target = 2000000;
        end

        // the unit cases supply realistic preambles
        for (int n = 0; n < CASES; n++) begin
            logic [31:0] config_word [19];
            int fd;
            fd = $fopen({"tests/cases/search/", case_names[n], ".smp"}, "r");
            if (fd == 0) begin
                $display("BENCH FAIL cannot open tests/cases/search/%s.smp", case_names[n]);
                $finish;
            end
            $fclose(fd);
            $readmemh({"tests/cases/search/", case_names[n], ".cfg"}, config_word);
            case_tags[n] = int'(config_word[5]);
            if (case_tags[n] <= 0 || case_tags[n] * 8 > CASE_SAMPLES) begin
                $display("BENCH FAIL case %s has %0d tags", case_names[n], case_tags[n]);
                $finish;
            end
            $readmemh({"tests/cases/search/", case_names[n], ".smp"}, loaded, 0, case_tags[n] * 8 - 1);
            for (int m = 0; m < case_tags[n] * 8; m++) begin
                case_samples[n][m] = loaded[m];
            end
        end

        clocks = 0;
        errors = 0;
        detections = 0;
        overflows = 0;
        resets = 0;
        changes = 0;
        writes = 0;
        withheld = 0;
        storm = 0;
        frame = 0;
        tag = $urandom_range(0, 511);
        smp_channel = 3'd0;
        for (int c = 0; c < 8; c++) begin
            preamble_left[c] = 0;
            for (int p = 0; p < 64; p++) begin
                last_use[c][p] = -1000;
            end
        end
        $display("lockstep of the search partition against release 1.1, %0d lanes, %0d clocks", LANES, target);

        rst_n = 1'b0;
        armed = 1'b1;
        smp_valid = 1'b0;
        smp_tag = 9'd0;
        smp_i = 8'd0;
        smp_q = 8'd0;
        start_segment();
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        segment_end = 0;
        while (clocks < target && errors < 20) begin
            if (clocks >= segment_end) begin
                start_segment();
                segment_end = clocks + longint'($urandom_range(5000, 120000));
            end
            // resets now and then, some in mid-traffic bursts
            if ($urandom_range(0, 39999) == 0) begin
                pulse_reset();
            end
            // settings change now and then; during a storm, floor and ratio
            // change on every clock, so each is sampled on its own clock
            if ($urandom_range(0, 19999) == 0) begin
                change_settings(1);
            end
            if (storm == 0 && $urandom_range(0, 49999) == 0) begin
                storm = $urandom_range(200, 3000);
            end
            if (storm > 0) begin
                storm = storm - 1;
                cfg_floor = ($urandom_range(0, 1) == 0) ? 16'($urandom_range(0, 3000)) : 16'($urandom);
                cfg_ratio = 8'($urandom_range(0, 80));
            end
            drive_clock();
            @(negedge clk);
        end

        $display("FIGURE clocks %0d", clocks);
        $display("FIGURE detections %0d", detections);
        $display("FIGURE overflows %0d", overflows);
        $display("FIGURE resets %0d", resets);
        $display("FIGURE withheld_samples %0d", withheld);
        $display("FIGURE setting_changes %0d", changes);
        $display("FIGURE sram_writes %0d", writes);
        $display("FIGURE hypotheses %0d", hyp_old);
        // a run that did not exercise the partition proves nothing
        if (errors == 0 && (detections < 100 || overflows < 100 || resets < 10 || writes < 100000)) begin
            $display("ERROR the stimulus was too weak: %0d detections, %0d overflows, %0d resets, %0d writes",
                     detections, overflows, resets, writes);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d differences", errors);
        end
        $finish;
    end

endmodule
