// ----------------------------------------------------------------------------
// despreader_tb.sv : despreader unit testbench against model records
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module despreader_tb;

    localparam int MAX_SAMPLES = 32768;
    localparam int MAX_DETECTIONS = 64;
    localparam int MAX_RECORDS = 1024;
    localparam int CLOCKS_PER_SAMPLE = 30;
    localparam int DRAIN_CLOCKS = 4000;
    localparam int MAX_CLOCKS = 2000000;
    localparam int RESET_CLOCKS = 3;
    localparam int MAX_BREAKS = 16;

    // ------------------------------------------------------------------------
    // Clock, reset and case files
    // ------------------------------------------------------------------------

    real   period_ns = 8.333;
    string case_name = "multi";
    string prefix;
    int    deny_percent = 12;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("deny=%d", deny_percent));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    logic [127:0] samples [MAX_SAMPLES];
    logic [63:0]  detections [MAX_DETECTIONS];
    logic [63:0]  records [MAX_RECORDS];
    logic [31:0]  config_words [11];
    logic [31:0]  break_words [MAX_BREAKS + 1];

    int sample_count;
    int detection_count;
    int record_count;
    int reset_sample;
    bit reset_done = 1'b0;
    int break_count = 0;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        cfg_enable;
    logic [7:0]  cfg_channel_mask;
    logic        det_valid;
    logic [2:0]  det_channel;
    logic [8:0]  det_tag;
    logic [2:0]  det_bin;
    logic [15:0] det_peak;
    logic [15:0] det_mean;
    logic [8:0]  hist_written_tag;
    logic        hist_written_valid;
    logic        hist_rd_req;
    logic [10:0] hist_rd_addr;
    logic        hist_rd_gnt;
    logic        hist_rd_valid;
    logic [31:0] hist_rd_data;
    logic        rec_valid;
    logic [2:0]  rec_count;
    logic [47:0] rec_bytes;
    logic        sts_det_ignored;
    logic        sts_false_alarm;
    logic        sts_frame_done;
    logic [15:0] sts_context_state;
    logic        brk_valid = 1'b0;
    logic [8:0]  brk_tag = 9'd0;
    logic [8:0]  brk_first_age = 9'd0;
    logic [8:0]  brk_last_age = 9'd0;

    despreader dut (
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
        .hist_rd_req        (hist_rd_req),
        .hist_rd_addr       (hist_rd_addr),
        .hist_rd_gnt        (hist_rd_gnt),
        .hist_rd_valid      (hist_rd_valid),
        .hist_rd_data       (hist_rd_data),
        .rec_valid          (rec_valid),
        .rec_count          (rec_count),
        .rec_bytes          (rec_bytes),
        .rec_ready          (1'b1),
        .sts_det_ignored    (sts_det_ignored),
        .sts_false_alarm    (sts_false_alarm),
        .sts_frame_done     (sts_frame_done),
        .sts_context_state  (sts_context_state),
        .brk_valid          (brk_valid),
        .brk_tag            (brk_tag),
        .brk_first_age      (brk_first_age),
        .brk_last_age       (brk_last_age)
    );

    // ------------------------------------------------------------------------
    // History port model
    // ------------------------------------------------------------------------

    logic [31:0] history [2048];
    int          history_chip [2048];
    int          written_sample = -1;
    logic        write_active = 1'b0;
    logic [1:0]  write_sram = 2'd0;
    logic        pending_valid = 1'b0;
    logic [31:0] pending_data;
    int          errors = 0;

    logic deny = 1'b0;

    // a write takes its SRAM, and random refusals stand for the other users
    always @(negedge clk) begin
        deny = $urandom_range(99) < deny_percent;
    end

    assign hist_rd_gnt = hist_rd_req && !(write_active && write_sram == hist_rd_addr[10:9]) && !deny;

    always @(posedge clk) begin
        pending_valid <= hist_rd_req && hist_rd_gnt;
        hist_rd_valid <= pending_valid;
        hist_rd_data <= pending_data;
        if (hist_rd_req && hist_rd_gnt) begin
            pending_data <= history[hist_rd_addr];
            if (history_chip[hist_rd_addr] < 0 || 2 * history_chip[hist_rd_addr] + 1 > written_sample) begin
                $display("ERROR read of unwritten word %h", hist_rd_addr);
                errors++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture breaks
    // ------------------------------------------------------------------------

    int next_break = 0;

    // The capture marks a break at the first sample after it resumes, and
    // counts both ages at every sample, the first one saturating at 511. The
    // region is cleared 512 samples after the last break.
    task automatic break_sample(input int n);
        if (next_break < break_count && int'(break_words[next_break + 1]) == n) begin
            if (!brk_valid) begin
                brk_first_age = 9'd0;
            end else if (brk_first_age != 9'd511) begin
                brk_first_age = brk_first_age + 9'd1;
            end
            brk_last_age = 9'd0;
            brk_valid = 1'b1;
            next_break++;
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

    // channel samples, one per channel every 30 clocks
    task automatic write_samples();
        logic [127:0] odd_word;
        logic [127:0] even_word;
        for (int n = 0; n < sample_count; n++) begin
            // brk_tag takes each tag at the start of its slot, so that it
            // leads hist_written_tag by one or two samples throughout, as the
            // channelizer's output leads the history writes.
            break_sample(n);
            repeat (CLOCKS_PER_SAMPLE - 9) @(negedge clk);
            if (n % 2 == 1) begin
                even_word = samples[n - 1];
                odd_word = samples[n];
                for (int c = 0; c < 8; c++) begin
                    @(negedge clk);
                    write_active = 1'b1;
                    write_sram = 2'(c / 2);
                    history[{3'(c), 8'((n / 2) % 256)}] = {odd_word[16 * c +: 16], even_word[16 * c +: 16]};
                    history_chip[{3'(c), 8'((n / 2) % 256)}] = n / 2;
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

    // detections at their arrival samples
    task automatic send_detections();
        for (int k = 0; k < detection_count; k++) begin
            int arrival;
            arrival = int'(detections[k][63:40]);
            if (arrival >= reset_sample) begin
                wait (reset_done);
            end
            while (written_sample < arrival) begin
                @(negedge clk);
            end
            if (arrival != reset_sample) begin
                @(negedge clk);
            end
            det_valid = 1'b1;
            det_channel = detections[k][38:36];
            det_bin = detections[k][34:32];
            det_tag = detections[k][24:16];
            det_peak = detections[k][15:0];
            det_mean = detections[k][15:0] >> 3;
            @(negedge clk);
            det_valid = 1'b0;
        end
    endtask

    // soft reset in mid-traffic, shortest length, a detection in the first clock after it
    task automatic pulse_reset();
        while (written_sample < reset_sample) begin
            @(negedge clk);
        end
        rst_n = 1'b0;
        repeat (RESET_CLOCKS) @(negedge clk);
        rst_n = 1'b1;
        reset_done = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Record and status checks
    // ------------------------------------------------------------------------

    int next_record [8];
    int seen_records = 0;
    int ignored = 0;
    int false_alarms = 0;
    int frames = 0;

    function automatic int find_record(int channel, int from);
        for (int k = from; k < record_count; k++) begin
            if (int'(records[k][63:56]) == channel) begin
                return k;
            end
        end
        return record_count;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            ignored <= ignored + int'(sts_det_ignored);
            false_alarms <= false_alarms + int'(sts_false_alarm);
            frames <= frames + int'(sts_frame_done);
            if (rec_valid) begin
                int channel;
                int index;
                channel = int'(rec_bytes[2:0]);
                index = find_record(channel, next_record[channel]);
                seen_records <= seen_records + 1;
                if (index >= record_count) begin
                    $display("ERROR unexpected record ch %0d count %0d bytes %h", channel, rec_count, rec_bytes);
                    errors++;
                end else if (records[index][55:48] != 8'(rec_count) || records[index][47:0] != rec_bytes) begin
                    $display("ERROR record %0d ch %0d: got count %0d bytes %h, expected count %0d bytes %h",
                             index, channel, rec_count, rec_bytes, records[index][55:48], records[index][47:0]);
                    errors++;
                    next_record[channel] = index + 1;
                end else begin
                    next_record[channel] = index + 1;
                end
            end
        end
    end

    initial begin
        repeat (MAX_CLOCKS) @(posedge clk);
        $display("ERROR watchdog expired");
        $error("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("case=%s", case_name));
        prefix = {"tests/cases/despreader/", case_name};
        // a case with breaks has an eleventh word, the count of breaks
        for (int w = 0; w < 11; w++) begin
            config_words[w] = 32'd0;
        end
        $readmemh({prefix, "_config.hex"}, config_words);
        $readmemh({prefix, "_samples.hex"}, samples);
        $readmemh({prefix, "_detections.hex"}, detections);
        $readmemh({prefix, "_records.hex"}, records);
        sample_count = int'(config_words[0]);
        detection_count = int'(config_words[1]);
        record_count = int'(config_words[2]);
        reset_sample = config_words[8] == 32'hffffffff ? 32'h7fffffff : int'(config_words[8]);
        if (sample_count == 0 || record_count == 0) begin
            $display("ERROR case %s has no samples or no records: vector files missing", case_name);
            $error("BENCH FAIL");
            $finish;
        end
        if (config_words[10] != 32'd0) begin
            $readmemh({prefix, "_breaks.hex"}, break_words);
            break_count = int'(break_words[0]);
            if (break_count != int'(config_words[10]) || break_count > MAX_BREAKS) begin
                $display("ERROR case %s: %0d breaks listed, %0d expected", case_name, break_count, config_words[10]);
                $error("BENCH FAIL");
                $finish;
            end
        end
        $display("case %s: %0d capture breaks", case_name, break_count);
        for (int a = 0; a < 2048; a++) begin
            history_chip[a] = -1;
        end
        for (int c = 0; c < 8; c++) begin
            next_record[c] = 0;
        end

        cfg_enable = config_words[3][0];
        cfg_channel_mask = config_words[4][7:0];
        det_valid = 1'b0;
        det_channel = 3'd0;
        det_tag = 9'd0;
        det_bin = 3'd0;
        det_peak = 16'd0;
        det_mean = 16'd0;
        hist_written_tag = 9'd0;
        hist_written_valid = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        fork
            write_samples();
            send_detections();
            if (reset_sample < sample_count) begin
                pulse_reset();
            end
        join
        repeat (DRAIN_CLOCKS) @(posedge clk);

        for (int c = 0; c < 8; c++) begin
            if (find_record(c, next_record[c]) < record_count) begin
                $display("ERROR channel %0d: record %0d never came", c, find_record(c, next_record[c]));
                errors++;
            end
        end
        if (ignored != int'(config_words[5]) || false_alarms != int'(config_words[6]) || frames != int'(config_words[7])) begin
            $display("ERROR counts: ignored %0d/%0d false alarms %0d/%0d frames %0d/%0d", ignored, config_words[5],
                     false_alarms, config_words[6], frames, config_words[7]);
            errors++;
        end
        if (sts_context_state != config_words[9][15:0]) begin
            $display("ERROR context states %h, expected %h", sts_context_state, config_words[9][15:0]);
            errors++;
        end
        $display("case %s: %0d records of %0d, ignored %0d, false alarms %0d, frames %0d, errors %0d",
                 case_name, seen_records, record_count, ignored, false_alarms, frames, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
