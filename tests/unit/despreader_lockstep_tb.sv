// ----------------------------------------------------------------------------
// despreader_lockstep_tb.sv : despreader against release 1.1, clock for clock
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module despreader_lockstep_tb;

    localparam real PERIOD_NS = 8.333;
    localparam int  MAX_SAMPLES = 32768;
    localparam int  MAX_DETECTIONS = 64;
    localparam int  MAX_BREAKS = 16;
    localparam int  CLOCKS_PER_SAMPLE = 30;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cfg_enable = 1'b1;
    logic [7:0]  cfg_channel_mask = 8'hFF;
    logic        det_valid = 1'b0;
    logic [2:0]  det_channel = 3'd0;
    logic [8:0]  det_tag = 9'd0;
    logic [2:0]  det_bin = 3'd0;
    logic [15:0] det_peak = 16'd0;
    logic [15:0] det_mean = 16'd0;
    logic [8:0]  hist_written_tag = 9'd0;
    logic        hist_written_valid = 1'b0;
    logic        hist_rd_gnt;
    logic        hist_rd_valid = 1'b0;
    logic [31:0] hist_rd_data = 32'h0;
    logic        rec_ready = 1'b1;
    logic        brk_valid = 1'b0;
    logic [8:0]  brk_tag = 9'd0;
    logic [8:0]  brk_first_age = 9'd0;
    logic [8:0]  brk_last_age = 9'd0;

    logic        release_rd_req;
    logic [10:0] release_rd_addr;
    logic        release_rec_valid;
    logic [2:0]  release_rec_count;
    logic [47:0] release_rec_bytes;
    logic        release_ignored;
    logic        release_false_alarm;
    logic        release_frame_done;
    logic [15:0] release_state;
    logic        new_rd_req;
    logic [10:0] new_rd_addr;
    logic        new_rec_valid;
    logic [2:0]  new_rec_count;
    logic [47:0] new_rec_bytes;
    logic        new_ignored;
    logic        new_false_alarm;
    logic        new_frame_done;
    logic [15:0] new_state;

    despreader_release u_release (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_enable         (cfg_enable),
        .cfg_channel_mask   (cfg_channel_mask),
        .det_valid          (det_valid),
        .det_channel        (det_channel),
        .det_tag            (det_tag),
        .det_bin            (det_bin),
        .det_peak           (det_peak),
        .det_mean           (det_mean),
        .hist_written_tag   (hist_written_tag),
        .hist_written_valid (hist_written_valid),
        .hist_rd_req        (release_rd_req),
        .hist_rd_addr       (release_rd_addr),
        .hist_rd_gnt        (hist_rd_gnt),
        .hist_rd_valid      (hist_rd_valid),
        .hist_rd_data       (hist_rd_data),
        .rec_valid          (release_rec_valid),
        .rec_count          (release_rec_count),
        .rec_bytes          (release_rec_bytes),
        .rec_ready          (rec_ready),
        .sts_det_ignored    (release_ignored),
        .sts_false_alarm    (release_false_alarm),
        .sts_frame_done     (release_frame_done),
        .sts_context_state  (release_state),
        .brk_valid          (brk_valid),
        .brk_tag            (brk_tag),
        .brk_first_age      (brk_first_age),
        .brk_last_age       (brk_last_age)
    );

    despreader u_new (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .cfg_enable         (cfg_enable),
        .cfg_channel_mask   (cfg_channel_mask),
        .det_valid          (det_valid),
        .det_channel        (det_channel),
        .det_tag            (det_tag),
        .det_bin            (det_bin),
        .det_peak           (det_peak),
        .det_mean           (det_mean),
        .hist_written_tag   (hist_written_tag),
        .hist_written_valid (hist_written_valid),
        .hist_rd_req        (new_rd_req),
        .hist_rd_addr       (new_rd_addr),
        .hist_rd_gnt        (hist_rd_gnt),
        .hist_rd_valid      (hist_rd_valid),
        .hist_rd_data       (hist_rd_data),
        .rec_valid          (new_rec_valid),
        .rec_count          (new_rec_count),
        .rec_bytes          (new_rec_bytes),
        .rec_ready          (rec_ready),
        .sts_det_ignored    (new_ignored),
        .sts_false_alarm    (new_false_alarm),
        .sts_frame_done     (new_frame_done),
        .sts_context_state  (new_state),
        .brk_valid          (brk_valid),
        .brk_tag            (brk_tag),
        .brk_first_age      (brk_first_age),
        .brk_last_age       (brk_last_age)
    );

    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    longint clocks = 0;
    longint mismatches = 0;
    longint words = 0;
    longint detections = 0;
    longint resets = 0;
    longint ignored = 0;
    longint false_alarms = 0;
    longint frames = 0;
    longint records [5];
    longint abandoned = 0;

    always @(negedge clk) begin
        clocks++;
        if ({release_rd_req, release_rd_addr, release_rec_valid, release_rec_count, release_rec_bytes,
             release_ignored, release_false_alarm, release_frame_done, release_state}
            !== {new_rd_req, new_rd_addr, new_rec_valid, new_rec_count, new_rec_bytes,
                 new_ignored, new_false_alarm, new_frame_done, new_state}) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("MISMATCH clock %0d: release req %b addr %h rec %b %0d %h ignored %b false %b done %b state %h",
                         clocks, release_rd_req, release_rd_addr, release_rec_valid, release_rec_count,
                         release_rec_bytes, release_ignored, release_false_alarm, release_frame_done, release_state);
                $display("                           new req %b addr %h rec %b %0d %h ignored %b false %b done %b state %h",
                         new_rd_req, new_rd_addr, new_rec_valid, new_rec_count, new_rec_bytes, new_ignored,
                         new_false_alarm, new_frame_done, new_state);
            end
        end
        if (rst_n) begin
            detections += longint'(det_valid);
            ignored += longint'(release_ignored);
            false_alarms += longint'(release_false_alarm);
            frames += longint'(release_frame_done);
            if (release_rec_valid && release_rec_bytes[7:4] >= 4'd1 && release_rec_bytes[7:4] <= 4'd4) begin
                records[3'(release_rec_bytes[7:4])]++;
                abandoned += longint'(release_rec_bytes[7:4] == 4'd4 && release_rec_bytes[15:8] == 8'h00);
            end
        end
    end

    // ------------------------------------------------------------------------
    // History port
    // ------------------------------------------------------------------------

    // The history port's protocol: a write takes its SRAM for a clock, other
    // requests are refused at a random share, and data returns exactly two
    // clocks after the grant. The data lines carry noise in other clocks.
    logic [31:0] history [2048];
    logic        write_active = 1'b0;
    logic [1:0]  write_sram = 2'd0;
    logic        deny = 1'b0;
    int          deny_percent = 12;
    logic        pending_valid = 1'b0;
    logic [31:0] pending_data = 32'h0;

    always @(negedge clk) begin
        deny = $urandom_range(99) < deny_percent;
    end

    assign hist_rd_gnt = release_rd_req && !(write_active && write_sram == release_rd_addr[10:9]) && !deny;

    always @(posedge clk) begin
        pending_valid <= release_rd_req && hist_rd_gnt;
        pending_data <= history[release_rd_addr];
        hist_rd_valid <= pending_valid;
        hist_rd_data <= pending_valid ? pending_data : $urandom;
        words += longint'(pending_valid);
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    // The despreader's unit cases supply frames that decode: their channel
    // samples and detections are played one case after another, and random
    // detections, refusals, breaks, resets and settings are laid over them.
    logic [127:0] samples [MAX_SAMPLES];
    logic [63:0]  case_detections [MAX_DETECTIONS];
    logic [31:0]  config_words [11];
    logic [31:0]  break_words [MAX_BREAKS + 1];
    int           sample_count;
    int           detection_count;
    int           break_count;
    int           written_sample = -1;
    int           next_break = 0;
    bit           break_phase = 1'b0;

    // A break starts or extends the region at its sample, and both ages count
    // at every sample, as the chip's capture_break gives them.
    task automatic break_sample(input int n, input bit marked);
        if (marked) begin
            if (!brk_valid) begin
                brk_first_age = 9'd0;
            end else if (brk_first_age != 9'd511) begin
                brk_first_age = brk_first_age + 9'd1;
            end
            brk_last_age = 9'd0;
            brk_valid = 1'b1;
        end else if (brk_valid) begin
            if (brk_first_age != 9'd511) begin
                brk_first_age = brk_first_age + 9'd1;
            end
            if (brk_last_age == 9'd511) begin
                brk_valid = 1'b0;
            end
            brk_last_age = brk_last_age + 9'd1;
        end
        brk_tag = 9'(n % 512);
    endtask

    task automatic write_samples();
        logic [127:0] odd_word;
        logic [127:0] even_word;
        for (int n = 0; n < sample_count; n++) begin
            bit marked;
            marked = next_break < break_count && int'(break_words[next_break + 1]) == n;
            next_break += int'(marked);
            marked = marked || (break_phase && $urandom_range(3999) == 0);
            break_sample(n, marked);
            repeat (CLOCKS_PER_SAMPLE - 9) @(negedge clk);
            if (n % 2 == 1) begin
                even_word = samples[n - 1];
                odd_word = samples[n];
                for (int c = 0; c < 8; c++) begin
                    @(negedge clk);
                    write_active = 1'b1;
                    write_sram = 2'(c / 2);
                    history[{3'(c), 8'((n / 2) % 256)}] = {odd_word[16 * c +: 16], even_word[16 * c +: 16]};
                end
                @(negedge clk);
                write_active = 1'b0;
                written_sample = n;
                hist_written_tag = 9'(n % 512);
                hist_written_valid = 1'b1;
            end else begin
                repeat (9) @(negedge clk);
            end
        end
    endtask

    // A detection of the case goes out at its arrival sample, or else one of
    // random channel, bin, peak and a tag shortly behind the newest sample.
    bit detection_busy = 1'b0;

    task automatic send_detection(input logic [2:0] channel, input logic [2:0] bin, input logic [8:0] tag,
                                  input logic [15:0] peak);
        wait (!detection_busy);
        detection_busy = 1'b1;
        @(negedge clk);
        det_valid = 1'b1;
        det_channel = channel;
        det_bin = bin;
        det_tag = tag;
        det_peak = peak;
        det_mean = peak >> 3;
        // now and then a second detection in the next clock
        if ($urandom_range(9) == 0) begin
            @(negedge clk);
            det_channel = ($urandom_range(1) == 0) ? channel : 3'($urandom);
            det_peak = 16'($urandom);
        end
        @(negedge clk);
        det_valid = 1'b0;
        detection_busy = 1'b0;
    endtask

    task automatic case_detections_out();
        for (int k = 0; k < detection_count; k++) begin
            while (written_sample < int'(case_detections[k][63:40])) begin
                @(negedge clk);
            end
            send_detection(case_detections[k][38:36], case_detections[k][34:32], case_detections[k][24:16],
                           case_detections[k][15:0]);
        end
    endtask

    bit case_running = 1'b0;

    initial begin
        forever begin
            @(negedge clk);
            if (case_running && $urandom_range(19999) == 0) begin
                send_detection(3'($urandom), 3'($urandom), 9'(written_sample - $urandom_range(60)),
                               ($urandom_range(1) == 0) ? 16'($urandom) : 16'($urandom_range(2000)));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resets, refusals and settings
    // ------------------------------------------------------------------------

    initial begin
        forever begin
            repeat ($urandom_range(200000, 20000)) @(posedge clk);
            deny_percent = ($urandom_range(2) == 0) ? 0 : $urandom_range(40);
            break_phase = $urandom_range(3) == 0;
            cfg_enable = $urandom_range(19) != 0;
            cfg_channel_mask = ($urandom_range(7) != 0) ? 8'hFF : 8'($urandom);
            rec_ready = $urandom_range(1) == 1;
            if ($urandom_range(2) == 0) begin
                @(negedge clk);
                #($urandom_range(3) * 1.0);
                rst_n = 1'b0;
                resets++;
                repeat ($urandom_range(8, 3)) @(posedge clk);
                #1.0;
                rst_n = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    longint limit = 1000000;
    string  cases [8] = '{"restart", "cancel", "noise", "lag", "break", "reset", "multi", "timing"};
    int     cases_run = 0;

    initial begin
        string prefix;
        void'($value$plusargs("clocks=%d", limit));
        for (int a = 0; a < 2048; a++) begin
            history[a] = $urandom;
        end
        // rst_n is low from the start, as the chip's reset stage gives it
        repeat (4) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        while (clocks < limit || cases_run < 8) begin
            prefix = {"tests/cases/despreader/", cases[cases_run % 8]};
            for (int w = 0; w < 11; w++) begin
                config_words[w] = 32'd0;
            end
            $readmemh({prefix, "_config.hex"}, config_words);
            $readmemh({prefix, "_samples.hex"}, samples);
            $readmemh({prefix, "_detections.hex"}, case_detections);
            sample_count = int'(config_words[0]);
            detection_count = int'(config_words[1]);
            if (sample_count == 0) begin
                $display("ERROR case %s has no samples: vector files missing", cases[cases_run % 8]);
                $error("BENCH FAIL");
                $finish;
            end
            break_count = 0;
            next_break = 0;
            if (config_words[10] != 32'd0) begin
                $readmemh({prefix, "_breaks.hex"}, break_words);
                break_count = int'(break_words[0]);
            end
            written_sample = -1;
            case_running = 1'b1;
            fork
                write_samples();
                case_detections_out();
            join
            case_running = 1'b0;
            cases_run++;
        end
        $display("despreader: %0d clocks, %0d cases, %0d windows, %0d detections, %0d ignored, records DETECT %0d PHR %0d DATA %0d END %0d (%0d abandoned), %0d false alarms, %0d frames, %0d resets, %0d mismatches",
                 clocks, cases_run, words / 33, detections, ignored, records[1], records[2], records[3], records[4],
                 abandoned, false_alarms, frames, resets, mismatches);
        if (mismatches == 0 && frames > 0 && abandoned > 0 && false_alarms > 0 && ignored > 0 && resets > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
