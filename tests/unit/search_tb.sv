// ----------------------------------------------------------------------------
// search_tb.sv : unit testbench of the search partition
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module search_tb;

    parameter int LANES = 3;
    localparam int BINS = (LANES == 2) ? 7 : 8;
    localparam int MAX_SAMPLES = 32768;
    localparam int MAX_DETECTIONS = 256;
    localparam int CONFIG_WORDS = 64;
    localparam int RESET_WORDS = 21;
    localparam int MAX_RESETS = (CONFIG_WORDS - RESET_WORDS) / 3;
    localparam int METRIC_MAX = 10560;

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
    logic [31:0] sts_hyp_count;
    logic        sts_task_overflow;
    logic        det_valid;
    logic [2:0]  det_channel;
    logic [8:0]  det_tag;
    logic [2:0]  det_bin;
    logic [15:0] det_peak;
    logic [15:0] det_mean;
    logic [3:0]  scan_out;

    search #(
        .LANES (LANES)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (scan_out),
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
        .sts_hyp_count     (sts_hyp_count),
        .sts_task_overflow (sts_task_overflow),
        .det_valid         (det_valid),
        .det_channel       (det_channel),
        .det_tag           (det_tag),
        .det_bin           (det_bin),
        .det_peak          (det_peak),
        .det_mean          (det_mean)
    );

    // stimulus and expectations
    logic [31:0] config_word [CONFIG_WORDS];
    logic [15:0] samples [MAX_SAMPLES];
    logic [47:0] expected [MAX_DETECTIONS];

    string case_name;
    string folder;
    real   period_ns;
    int    frame_clocks;
    int    tags;
    int    expected_count;
    int    expected_hyp;
    int    expected_overflows;
    int    reset_tag;
    int    spacing;
    int    reset_count;
    int    reset_next;
    int    reset_left;
    int    field_max;
    logic  full;
    int    seen;
    int    errors;
    int    overflows;
    logic  done;

    // a missing stimulus file fails the run
    task automatic check_file(input string name);
        int fd;
        fd = $fopen(name, "r");
        if (fd == 0) begin
            $display("BENCH FAIL cannot open %s", name);
            $finish;
        end
        $fclose(fd);
    endtask

    // clock
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.333;
        end
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // watchdog
    initial begin
        #(period_ns * 400000.0);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // detection checker
    logic [47:0] held;

    always @(posedge clk) begin
        if (rst_n && done == 1'b0) begin
            if (sts_task_overflow) begin
                overflows = overflows + 1;
            end
            if (det_valid) begin
                // a field holds at most D metrics, and the mean never exceeds the largest field
                if (int'(det_peak) > field_max) begin
                    $display("ERROR detection %0d: channel %0d peak %0d above %0d (%0d metrics of at most %0d)",
                             seen, det_channel, det_peak, field_max, field_max / METRIC_MAX, METRIC_MAX);
                    errors = errors + 1;
                end
                if (det_mean > det_peak) begin
                    $display("ERROR detection %0d: channel %0d mean %0d above peak %0d",
                             seen, det_channel, det_mean, det_peak);
                    errors = errors + 1;
                end
                if (seen >= expected_count) begin
                    $display("ERROR extra detection channel %0d tag %0d bin %0d peak %0d mean %0d",
                             det_channel, det_tag, det_bin, det_peak, det_mean);
                    errors = errors + 1;
                end else if ({det_channel, det_tag, det_bin, det_peak, det_mean} != expected[seen]) begin
                    $display("ERROR detection %0d: got channel %0d tag %0d bin %0d peak %0d mean %0d, expected %h",
                             seen, det_channel, det_tag, det_bin, det_peak, det_mean, expected[seen]);
                    errors = errors + 1;
                end else begin
                    $display("detection %0d: channel %0d tag %0d bin %0d peak %0d mean %0d",
                             seen, det_channel, det_tag, det_bin, det_peak, det_mean);
                end
                seen = seen + 1;
            end else if (seen > 0 && {det_channel, det_tag, det_bin, det_peak, det_mean} != held) begin
                $display("ERROR detection fields changed without det_valid");
                errors = errors + 1;
            end
            held = {det_channel, det_tag, det_bin, det_peak, det_mean};
        end else if (!rst_n) begin
            held = '0;
        end
    end

    // sample stream: a frame every frame_clocks, four of five carry eight samples
    initial begin
        int   frame;
        int   index;
        int   word;
        logic carries;

        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "frames";
        end
        if (!$value$plusargs("frame=%d", frame_clocks)) begin
            frame_clocks = 24;
        end
        if (!$value$plusargs("folder=%s", folder)) begin
            folder = "tests/cases/search/";
        end
        for (int w = 0; w < CONFIG_WORDS; w++) begin
            config_word[w] = 32'd0;
        end
        check_file({folder, case_name, ".cfg"});
        check_file({folder, case_name, ".smp"});
        $readmemh({folder, case_name, ".cfg"}, config_word);
        tags = int'(config_word[5]);
        if (tags <= 0 || tags * 8 > MAX_SAMPLES) begin
            $display("BENCH FAIL case %s has %0d tags", case_name, tags);
            $finish;
        end
        $readmemh({folder, case_name, ".smp"}, samples, 0, tags * 8 - 1);
        if (BINS == 8) begin
            expected_hyp = int'(config_word[6]);
            expected_count = int'(config_word[8]);
            check_file({folder, case_name, ".det8"});
            if (expected_count > 0) begin
                $readmemh({folder, case_name, ".det8"}, expected, 0, expected_count - 1);
            end
        end else begin
            expected_hyp = int'(config_word[7]);
            expected_count = int'(config_word[9]);
            check_file({folder, case_name, ".det7"});
            if (expected_count > 0) begin
                $readmemh({folder, case_name, ".det7"}, expected, 0, expected_count - 1);
            end
        end
        // overload cases fix their own frame spacing and expect drops
        expected_overflows = 0;
        full = config_word[11][0];
        reset_tag = int'(config_word[18]);
        if (config_word[10] != 32'd0) begin
            frame_clocks = int'(config_word[10]);
        end
        if (full) begin
            expected_overflows = int'(config_word[12 + 2 * (LANES - 2)]);
            expected_hyp = int'(config_word[13 + 2 * (LANES - 2)]);
        end

        // one tag per frame with its channels spacing clocks apart, and
        // resets that start at a given sample and last a given number of clocks
        spacing = int'(config_word[19]);
        reset_count = int'(config_word[20]);
        if (reset_count > MAX_RESETS || (spacing != 0 && spacing * 7 >= frame_clocks)) begin
            $display("BENCH FAIL case %s has %0d resets and samples %0d clocks apart", case_name, reset_count, spacing);
            $finish;
        end
        field_max = (int'(config_word[0][1:0]) + 1) * METRIC_MAX;
        $display("case %s, %0d lanes, %0d bins, %0d tags, frame every %0d clocks, %0d detections expected",
                 case_name, LANES, BINS, tags, frame_clocks, expected_count);

        seen = 0;
        errors = 0;
        overflows = 0;
        done = 1'b0;
        held = '0;
        rst_n = 1'b0;
        smp_valid = 1'b0;
        smp_channel = 3'd0;
        smp_tag = 9'd0;
        smp_i = 8'd0;
        smp_q = 8'd0;
        cfg_enable = 1'b1;
        cfg_dwell = config_word[0][1:0];
        cfg_shift = config_word[1][2:0];
        cfg_floor = config_word[2][15:0];
        cfg_ratio = config_word[3][7:0];
        cfg_channel_mask = config_word[4][7:0];
        // inputs change on the falling edge
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (7) @(negedge clk);

        index = 0;
        frame = 0;
        reset_next = 0;
        reset_left = 0;
        while (index < tags * 8) begin
            for (int t = 0; t < frame_clocks; t++) begin
                // reset in mid-traffic for 16 clocks, junk samples meanwhile,
                // then the next sample in the first clock after release
                if (reset_tag != 0 && index == reset_tag * 8 && t == 0 && rst_n) begin
                    rst_n = 1'b0;
                    for (int r = 0; r < 16; r++) begin
                        smp_valid = 1'b1;
                        smp_channel = 3'(r);
                        smp_tag = 9'(r * 37);
                        smp_i = 8'($urandom);
                        smp_q = 8'($urandom);
                        @(negedge clk);
                    end
                    rst_n = 1'b1;
                end
                if (spacing != 0) begin
                    carries = (t % spacing == 0) && (t / spacing < 8);
                end else begin
                    carries = (full || frame % 5 != 4) && t < 8;
                end
                carries = carries && index < tags * 8;

                // rst_n falls in the clock of a given sample, which it discards,
                // and the real samples go on while it is low
                word = RESET_WORDS + 3 * reset_next;
                if (carries && reset_next < reset_count && index / 8 == int'(config_word[word])
                    && index % 8 == int'(config_word[word + 1])) begin
                    rst_n = 1'b0;
                    reset_left = int'(config_word[word + 2]);
                    reset_next = reset_next + 1;
                end

                if (carries) begin
                    smp_valid = 1'b1;
                    smp_channel = 3'(index % 8);
                    smp_tag = 9'(index / 8);
                    smp_i = samples[index][15:8];
                    smp_q = samples[index][7:0];
                    index = index + 1;
                end else begin
                    smp_valid = 1'b0;
                end
                @(negedge clk);
                if (reset_left > 0) begin
                    reset_left = reset_left - 1;
                    if (reset_left == 0) begin
                        rst_n = 1'b1;
                    end
                end
            end
            frame = frame + 1;
        end
        smp_valid = 1'b0;
        if (reset_next != reset_count || !rst_n) begin
            $display("ERROR %0d of %0d resets applied", reset_next, reset_count);
            errors = errors + 1;
        end
        repeat (200) @(negedge clk);
        done = 1'b1;

        if (seen != expected_count) begin
            $display("ERROR %0d detections seen, %0d expected", seen, expected_count);
            errors = errors + 1;
        end
        if (sts_hyp_count != 32'(expected_hyp)) begin
            $display("ERROR hypothesis count %0d, expected %0d", sts_hyp_count, expected_hyp);
            errors = errors + 1;
        end
        if (overflows != expected_overflows) begin
            $display("ERROR %0d task overflows, expected %0d", overflows, expected_overflows);
            errors = errors + 1;
        end
        $display("FIGURE cycles %0d", int'($time / period_ns));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
