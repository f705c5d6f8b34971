// ----------------------------------------------------------------------------
// lane.sv : correlator lane, one hypothesis per clock
// ----------------------------------------------------------------------------
module lane #(
    parameter int BINS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         load,
    input  logic [127:0] feed,
    input  logic [13:0]  task_in,
    output logic         metric_valid,
    output logic         read_request,
    output logic [13:0]  task_out,
    output logic [63:0]  buffer
);

    localparam int GROUPS = 4;

    // eight bins only
    if (BINS != 8) begin : g_bins_unsupported
        $fatal(1, "lane: BINS = %0d is not supported, the lane evaluates eight bins", BINS);
    end

    logic        load_clk;
    logic        pipe_clk;

    logic        busy;
    logic [2:0]  bin;
    logic [2:0]  next_bin;
    logic [2:0]  metric_bin;

    logic [127:0] pairs;
    logic [13:0]  task_held;

    logic [3:0]         pair [GROUPS];
    logic [1:0]         mirror;
    logic signed [7:0]  value [16];
    logic signed [10:0] product [16];
    logic signed [12:0] half_re [2];
    logic signed [12:0] half_im [2];
    logic [11:0]        larger [2];
    logic [11:0]        smaller [2];
    logic [13:0]        metric;
    logic [13:0]        metric_delayed;

    // clock gates
    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (load_clk)
    );

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (load || busy || metric_valid),
        .test_enable (scan_en),
        .gclk        (pipe_clk)
    );

    // bin sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            bin <= 3'd0;
        end else if (load) begin
            busy <= 1'b1;
            bin <= 3'd0;
        end else if (busy) begin
            busy <= (bin != 3'd7);
            bin <= bin + 3'd1;
        end
    end

    // A metric reaches the buffer four clocks after its products, so a task's
    // sequence starts when its bin 3 products are formed.  Loads come at least
    // eight clocks apart, so one sequence runs at a time.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric_bin <= 3'd0;
        end else if (busy && bin == 3'd3) begin
            metric_valid <= 1'b1;
            metric_bin <= 3'd0;
        end else if (metric_valid) begin
            metric_valid <= (metric_bin != 3'd7);
            metric_bin <= metric_bin + 3'd1;
        end
    end

    // task snapshot
    always_ff @(posedge load_clk) begin
        pairs <= feed;
        task_held <= task_in;
    end

    assign task_out = task_held;

    for (genvar v = 0; v < 16; v++) begin : g_value
        assign value[v] = signed'(pairs[v * 8 +: 8]);
    end

    // Coefficient selects a clock ahead.  Bins b and 7 - b share a select, and
    // the mirror flag marks bins 4 to 7.  Each group of four values has its
    // own copy of the select, and each half its own mirror flag, to keep their
    // fan-out short.
    assign next_bin = load ? 3'd0 : bin + 3'd1;

    always_ff @(posedge pipe_clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            for (int p = 0; p < 4; p++) begin
                pair[g][p] <= (next_bin == 3'(p)) || (next_bin == 3'(7 - p));
            end
        end
        mirror <= {2{next_bin[2]}};
    end

    // Each rotation product is the sum of three selected terms in 11 bits.
    // No 8-bit value times a coefficient is +1024 or -1024, so no product
    // holds -1024 and the mirror bins can negate it exactly.
    always_comb begin
        for (int v = 0; v < 16; v++) begin
            automatic logic [3:0]         q = pair[v / 4];
            automatic logic signed [10:0] x = 11'(value[v]);
            automatic logic signed [10:0] low;
            automatic logic signed [10:0] middle;
            automatic logic signed [10:0] high;
            case ((v % 8) / 2)
                // a_a: -15, -11, 2, 13
                0: begin
                    low = q[2] ? (x <<< 1) : x;
                    middle = q[1] ? (x <<< 2) : q[3] ? -(x <<< 2) : 11'sd0;
                    high = q[3] ? (x <<< 4) : q[2] ? 11'sd0 : -(x <<< 4);
                end
                // b_a: 2, -11, -15, -7
                1: begin
                    low = q[0] ? (x <<< 1) : x;
                    middle = q[1] ? (x <<< 2) : 11'sd0;
                    high = q[0] ? 11'sd0 : q[3] ? -(x <<< 3) : -(x <<< 4);
                end
                // a_b: 7, 11, 13, 15
                2: begin
                    low = q[2] ? x : -x;
                    middle = q[1] ? (x <<< 2) : q[2] ? -(x <<< 2) : 11'sd0;
                    high = (q[2] || q[3]) ? (x <<< 4) : (x <<< 3);
                end
                // b_b: -13, -11, -7, -2
                default: begin
                    low = q[0] ? -x : q[3] ? -(x <<< 1) : x;
                    middle = (q[0] || q[1]) ? (x <<< 2) : 11'sd0;
                    high = q[3] ? 11'sd0 : q[2] ? -(x <<< 3) : -(x <<< 4);
                end
            endcase
            product[v] = low + middle + high;
        end
    end

    // A subtracted b product enters inverted, with its one added, in Re z of
    // bins 0 to 3 and in Im z of bins 4 to 7.
    always_ff @(posedge pipe_clk) begin
        for (int h = 0; h < 2; h++) begin
            automatic logic        negate_re = !mirror[h];
            automatic logic        negate_im = mirror[h];
            automatic logic [12:0] inner_re0 = 13'(product[8 * h + 3]);
            automatic logic [12:0] inner_re1 = 13'(product[8 * h + 7]);
            automatic logic [12:0] inner_im0 = 13'(product[8 * h + 2]);
            automatic logic [12:0] inner_im1 = 13'(product[8 * h + 6]);
            half_re[h] <= 13'(product[8 * h + 0]) + 13'(product[8 * h + 4])
                        + (inner_re0 ^ {13{negate_re}}) + (inner_re1 ^ {13{negate_re}})
                        + {11'd0, negate_re, 1'b0};
            half_im[h] <= 13'(product[8 * h + 1]) + 13'(product[8 * h + 5])
                        + (inner_im0 ^ {13{negate_im}}) + (inner_im1 ^ {13{negate_im}})
                        + {11'd0, negate_im, 1'b0};
        end
    end

    // magnitude ordering
    always_ff @(posedge pipe_clk) begin
        for (int h = 0; h < 2; h++) begin
            automatic logic [11:0] mag_re = half_re[h][12] ? 12'(-half_re[h]) : 12'(half_re[h]);
            automatic logic [11:0] mag_im = half_im[h][12] ? 12'(-half_im[h]) : 12'(half_im[h]);
            larger[h] <= (mag_re > mag_im) ? mag_re : mag_im;
            smaller[h] <= (mag_re > mag_im) ? mag_im : mag_re;
        end
    end

    // metric of both halves, held a clock
    always_ff @(posedge pipe_clk) begin
        metric <= 14'(larger[0]) + 14'(smaller[0] >> 2) + 14'(smaller[0] >> 3)
                + 14'(larger[1]) + 14'(smaller[1] >> 2) + 14'(smaller[1] >> 3);
        metric_delayed <= metric;
    end

    // buffer, a clock gate per entry
    for (genvar e = 0; e < 4; e++) begin : g_slot
        logic        slot_clk;
        logic [13:0] slot;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (metric_valid && metric_bin[1:0] == 2'(e)),
            .test_enable (scan_en),
            .gclk        (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot <= metric_delayed;
        end

        assign buffer[16 * e +: 16] = {2'd0, slot};
    end

    assign read_request = metric_valid && (metric_bin == 3'd1);

endmodule
