// ----------------------------------------------------------------------------
// lane_lockstep_tb.sv : lane against release 1.1's lane, clock for clock
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_lockstep_tb;

    localparam int BINS = 8;
    localparam real PERIOD_NS = 8.333;

    logic         clk;
    logic         rst_n;
    logic         load;
    logic [127:0] feed;
    logic [13:0]  task_in;

    logic         release_metric_valid;
    logic         release_read_request;
    logic [13:0]  release_task_out;
    logic [63:0]  release_buffer;
    logic         new_metric_valid;
    logic         new_read_request;
    logic [13:0]  new_task_out;
    logic [63:0]  new_buffer;

    lane_release #(
        .BINS (BINS)
    ) u_release (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .load         (load),
        .feed         (feed),
        .task_in      (task_in),
        .metric_valid (release_metric_valid),
        .read_request (release_read_request),
        .task_out     (release_task_out),
        .buffer       (release_buffer)
    );

    lane #(
        .BINS (BINS)
    ) u_new (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .load         (load),
        .feed         (feed),
        .task_in      (task_in),
        .metric_valid (new_metric_valid),
        .read_request (new_read_request),
        .task_out     (new_task_out),
        .buffer       (new_buffer)
    );

    // clock
    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    // one feed value, weighted towards full scale and the product wrap limits
    function automatic logic [7:0] feed_value();
        int pick;
        int magnitude;
        pick = $urandom_range(99);
        if (pick < 25) begin
            return 8'($urandom);
        end else if (pick < 40) begin
            case ($urandom_range(3))
                0: return 8'h80;
                1: return 8'h7f;
                2: return 8'h81;
                default: return 8'h7e;
            endcase
        end else if (pick < 60) begin
            // first magnitudes whose products by 15, 13 and 11 leave 11 bits
            case ($urandom_range(5))
                0: magnitude = 68;
                1: magnitude = 69;
                2: magnitude = 78;
                3: magnitude = 79;
                4: magnitude = 93;
                default: magnitude = 94;
            endcase
            return ($urandom_range(1) == 1) ? 8'(magnitude) : 8'(-magnitude);
        end else if (pick < 85) begin
            return 8'(int'($urandom_range(128)) - 64);
        end else if (pick < 92) begin
            return 8'd0;
        end else begin
            return 8'(int'($urandom_range(6)) - 3);
        end
    endfunction

    // a whole feed of one kind, so that both halves reach full scale together
    function automatic logic [127:0] feed_word();
        logic [127:0] word;
        int kind;
        kind = $urandom_range(19);
        for (int v = 0; v < 16; v++) begin
            case (kind)
                0: word[v * 8 +: 8] = ($urandom_range(1) == 1) ? 8'h80 : 8'h7f;
                1: word[v * 8 +: 8] = ($urandom_range(1) == 1) ? 8'h40 : 8'hc0;
                2: word[v * 8 +: 8] = 8'($urandom);
                default: word[v * 8 +: 8] = feed_value();
            endcase
        end
        return word;
    endfunction

    // comparison, once a clock ahead of the inputs' change
    longint clocks;
    longint mismatches;
    longint loads;
    longint loads_at_eight;
    longint resets;
    longint resets_busy;
    longint metrics;
    longint reads;
    longint buffer_changes;
    int     largest_field;
    int     release_active;

    always @(negedge clk) begin
        if ({release_metric_valid, release_read_request, release_task_out, release_buffer}
            !== {new_metric_valid, new_read_request, new_task_out, new_buffer}) begin
            if (mismatches < 10) begin
                $display("ERROR clock %0d: release valid %b read %b task %h buffer %h, new valid %b read %b task %h buffer %h",
                         clocks, release_metric_valid, release_read_request, release_task_out, release_buffer,
                         new_metric_valid, new_read_request, new_task_out, new_buffer);
            end
            mismatches = mismatches + 1;
        end
        if (release_metric_valid) begin
            metrics = metrics + 1;
        end
        if (release_read_request) begin
            reads = reads + 1;
        end
        for (int f = 0; f < 4; f++) begin
            if (int'(release_buffer[f * 16 +: 16]) > largest_field) begin
                largest_field = int'(release_buffer[f * 16 +: 16]);
            end
        end
    end

    logic [63:0] buffer_before;

    always @(posedge clk) begin
        clocks = clocks + 1;
        if (release_buffer != buffer_before) begin
            buffer_changes = buffer_changes + 1;
        end
        buffer_before = release_buffer;
    end

    // stimulus: inputs change on the falling edge
    longint run_clocks;
    int     gap;
    int     since_load;
    int     reset_clocks;

    initial begin
        if (!$value$plusargs("clocks=%d", run_clocks)) begin
            run_clocks = 2000000;
        end
        clocks = 0;
        mismatches = 0;
        loads = 0;
        loads_at_eight = 0;
        resets = 0;
        resets_busy = 0;
        metrics = 0;
        reads = 0;
        buffer_changes = 0;
        largest_field = 0;
        release_active = 0;
        buffer_before = '0;

        rst_n = 1'b0;
        load = 1'b0;
        feed = '0;
        task_in = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        gap = 1 + $urandom_range(9);
        since_load = 0;

        while (clocks < run_clocks) begin
            // a reset now and then, in or out of a task
            if ($urandom_range(2999) == 0) begin
                resets = resets + 1;
                if (since_load < 13) begin
                    resets_busy = resets_busy + 1;
                end
                reset_clocks = 1 + $urandom_range(4);
                load = 1'b0;
                // asserted between edges, as the asynchronous clear allows
                case ($urandom_range(2))
                    0: #0.5;
                    1: #1.7;
                    default: #3.9;
                endcase
                rst_n = 1'b0;
                repeat (reset_clocks) @(negedge clk);
                rst_n = 1'b1;
                // the dispatcher restarts, so the next load may follow at once
                gap = 1 + $urandom_range(11);
                since_load = 0;
            end

            since_load = since_load + 1;
            load = (since_load >= gap);
            feed = feed_word();
            task_in = 14'($urandom);
            if (load) begin
                loads = loads + 1;
                if (gap == BINS) begin
                    loads_at_eight = loads_at_eight + 1;
                end
                since_load = 0;
                case ($urandom_range(9))
                    0, 1, 2, 3, 4: gap = BINS;
                    5, 6, 7: gap = BINS + 1 + $urandom_range(4);
                    8: gap = BINS + 5 + $urandom_range(30);
                    default: gap = BINS + 36 + $urandom_range(200);
                endcase
            end
            @(negedge clk);
        end

        $display("clocks %0d, loads %0d (%0d at the shortest spacing of %0d), resets %0d (%0d within a task)",
                 clocks, loads, loads_at_eight, BINS, resets, resets_busy);
        $display("metrics %0d, read requests %0d, buffer changes %0d, largest field %0d",
                 metrics, reads, buffer_changes, largest_field);
        $display("mismatching clocks %0d", mismatches);
        // a run that exercised too little proves nothing
        if (loads_at_eight < run_clocks / 100 || resets_busy < run_clocks / 20000 || largest_field < 6000) begin
            $display("BENCH FAIL stimulus coverage too low");
        end else if (mismatches != 0) begin
            $display("BENCH FAIL %0d clocks differ", mismatches);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
