// ----------------------------------------------------------------------------
// accumulator.sv : read-modify-write schedule of both accumulator SRAMs
// ----------------------------------------------------------------------------
module accumulator #(
    parameter int LANES = 3,
    parameter int BINS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic [2:0]          round,
    input  logic [LANES-1:0]    read_request,
    input  logic [LANES*14-1:0] lane_task,
    input  logic [LANES*64-1:0] lane_buffer,

    output logic                acc0_enable,
    output logic                acc0_write,
    output logic                acc0_read,
    output logic [8:0]          acc0_addr,
    output logic [63:0]         acc0_wdata,
    input  logic [63:0]         acc0_rdata,
    output logic                acc1_enable,
    output logic                acc1_write,
    output logic                acc1_read,
    output logic [8:0]          acc1_addr,
    output logic [63:0]         acc1_wdata,
    input  logic [63:0]         acc1_rdata,

    output logic                update_valid,
    output logic [7:0]          update_select,
    output logic                update_restart,
    output logic                update_final,
    output logic [8:0]          update_tag,
    output logic [15:0]         update_peak,
    output logic [2:0]          update_bin,
    output logic [11:0]         update_low,
    output logic [9:0]          update_high
);

    // Lane k raises its read request at round clock k + REQUEST, with the
    // metric of bin 1 (lane latency 5), so the round tells which lane owns
    // each stage of both pipelines.
    localparam int REQUEST = 6;

    // task {channel[13:11], tag[10:2], first[1], last[0]}
    logic [13:0]      held [LANES];
    logic [37:0]      carried [LANES];

    logic             request_any;
    logic [8:0]       request_addr;
    logic [9:1]       valid;
    logic             keep0;
    logic             keep1;
    logic [LANES-1:0] sum_lane;
    logic [LANES-1:0] merge_lane;
    logic [LANES-1:0] peak_lane;
    logic             first2;
    logic             first6;

    logic [63:0]      rdata0_q;
    logic [63:0]      rdata1_q;
    logic [63:0]      old_word;
    logic [63:0]      metrics;
    logic [63:0]      sum;
    logic [63:0]      sum_q;
    logic [63:0]      wdata;

    logic [15:0]      word_peak;
    logic [1:0]       word_bin;
    logic [10:0]      word_low;
    logic [8:0]       word_high;
    logic [3:0]       above_carried;
    logic             take;
    logic [37:0]      carried_now;
    logic [13:0]      task4;
    logic [13:0]      task8;
    logic [13:0]      task9;

    // lane k in stage s of the pipeline
    function automatic logic in_stage(input logic [2:0] clock, input int k, input int s);
        return clock == 3'((k + REQUEST + s) % BINS);
    endfunction

    // ------------------------------------------------------------------------
    // requests and stage valids
    // ------------------------------------------------------------------------
    always_comb begin
        request_addr = '0;
        for (int k = 0; k < LANES; k++) begin
            if (read_request[k]) begin
                request_addr = request_addr | {lane_task[k * 14 + 11 +: 3], lane_task[k * 14 + 2 +: 6]};
            end
        end
    end

    assign request_any = |read_request;

    // stage 1 reads u_acc0, stage 5 writes it and reads u_acc1, stage 9
    // writes u_acc1
    assign valid[1] = acc0_read;
    assign valid[5] = acc0_write;
    assign valid[9] = acc1_write;
    assign acc1_read = acc0_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc0_enable <= 1'b0;
            acc0_read <= 1'b0;
            acc0_write <= 1'b0;
            acc1_enable <= 1'b0;
            acc1_write <= 1'b0;
            update_valid <= 1'b0;
            valid[4:2] <= 3'd0;
            valid[8:6] <= 3'd0;
        end else begin
            acc0_enable <= request_any || valid[4];
            acc0_read <= request_any;
            acc0_write <= valid[4];
            acc1_enable <= valid[4] || valid[8];
            acc1_write <= valid[8];
            update_valid <= valid[8] && task8[0];
            valid[4:2] <= valid[3:1];
            valid[8:6] <= valid[7:5];
        end
    end

    // ------------------------------------------------------------------------
    // per-lane task and first-word statistics
    // ------------------------------------------------------------------------
    // A lane's own task register is replaced at stage 2, so each lane's task
    // is copied then and kept until stage 9. The next task of the lane reaches
    // stage 2 eight clocks later.
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic        task_clk;
        logic        stats_clk;
        logic [13:0] lane_held;
        logic [37:0] lane_carried;

        clock_gate u_task_gate (
            .clk         (clk),
            .enable      (valid[2] && in_stage(round, k, 2)),
            .test_enable (scan_en),
            .gclk        (task_clk)
        );

        always_ff @(posedge task_clk) begin
            lane_held <= lane_task[k * 14 +: 14];
        end

        clock_gate u_stats_gate (
            .clk         (clk),
            .enable      (valid[4] && in_stage(round, k, 4)),
            .test_enable (scan_en),
            .gclk        (stats_clk)
        );

        always_ff @(posedge stats_clk) begin
            lane_carried <= {word_peak, word_bin, word_low, word_high};
        end

        assign held[k] = lane_held;
        assign carried[k] = lane_carried;
    end

    always_comb begin
        task4 = '0;
        task8 = '0;
        task9 = '0;
        carried_now = '0;
        for (int k = 0; k < LANES; k++) begin
            if (in_stage(round, k, 4)) begin
                task4 = held[k];
            end
            if (in_stage(round, k, 8)) begin
                task8 = held[k];
            end
            if (merge_lane[k]) begin
                carried_now[21:0] = carried[k][21:0];
            end
            if (peak_lane[k]) begin
                carried_now[37:22] = carried[k][37:22];
            end
            if (in_stage(round, k, 9)) begin
                task9 = held[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // read-modify-write, shared by both SRAMs
    // ------------------------------------------------------------------------
    // Stage 3 adds to the u_acc0 word and stage 7 to the u_acc1 word. The
    // two never fall on the same clock, so one adder, one sum register and
    // one write data register serve both SRAMs.
    always_ff @(posedge clk) begin
        rdata0_q <= acc0_rdata;
        rdata1_q <= acc1_rdata;
    end

    // first symbol of a dwell writes, later symbols add
    always_comb begin
        first2 = 1'b0;
        first6 = 1'b0;
        for (int k = 0; k < LANES; k++) begin
            if (in_stage(round, k, 2)) begin
                first2 = lane_task[k * 14 + 1];
            end
            if (in_stage(round, k, 6)) begin
                first6 = held[k][1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep0 <= 1'b0;
            keep1 <= 1'b0;
            sum_lane <= '0;
            merge_lane <= '0;
            peak_lane <= '0;
        end else begin
            keep0 <= valid[2] && !first2;
            keep1 <= valid[6] && !first6;
            // lanes of the next clock's sum and merge, the merge lane in two
            // copies to share out its fan-out
            for (int k = 0; k < LANES; k++) begin
                sum_lane[k] <= in_stage(round, k, 2) || in_stage(round, k, 6);
                merge_lane[k] <= in_stage(round, k, 7);
                peak_lane[k] <= in_stage(round, k, 7);
            end
        end
    end

    always_comb begin
        old_word = ({64{keep0}} & rdata0_q) | ({64{keep1}} & rdata1_q);
        metrics = '0;
        for (int k = 0; k < LANES; k++) begin
            if (sum_lane[k]) begin
                metrics = metrics | lane_buffer[k * 64 +: 64];
            end
        end
        for (int f = 0; f < 4; f++) begin
            sum[f * 16 +: 16] = old_word[f * 16 +: 16] + metrics[f * 16 +: 16];
        end
    end

    always_ff @(posedge clk) begin
        sum_q <= sum;
        wdata <= sum_q;
    end

    assign acc0_wdata = wdata;
    assign acc1_wdata = wdata;

    // addresses, zero where no task is in flight
    always_ff @(posedge clk) begin
        if (request_any) begin
            acc0_addr <= request_addr;
        end else if (valid[4]) begin
            acc0_addr <= {task4[13:11], task4[7:2]};
        end else begin
            acc0_addr <= 9'd0;
        end
        if (valid[4]) begin
            acc1_addr <= {task4[13:11], task4[7:2]};
        end else if (valid[8]) begin
            acc1_addr <= {task8[13:11], task8[7:2]};
        end else begin
            acc1_addr <= 9'd0;
        end
    end

    // ------------------------------------------------------------------------
    // word statistics and the per-task update
    // ------------------------------------------------------------------------
    // Largest field of the word just summed, the lower field on a tie, from
    // all six comparisons at once
    always_comb begin
        logic [15:0] field [4];
        logic        above [4][4];
        logic [3:0]  wins;

        for (int f = 0; f < 4; f++) begin
            field[f] = sum_q[f * 16 +: 16];
        end
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                above[j][i] = field[j] > field[i];
            end
            above_carried[i] = field[i] > carried_now[37:22];
        end
        wins[0] = !above[1][0] && !above[2][0] && !above[3][0];
        wins[1] = above[1][0] && !above[2][1] && !above[3][1];
        wins[2] = above[2][0] && above[2][1] && !above[3][2];
        wins[3] = above[3][0] && above[3][1] && above[3][2];

        word_peak = '0;
        for (int f = 0; f < 4; f++) begin
            if (wins[f]) begin
                word_peak = word_peak | field[f];
            end
        end
        word_bin = {wins[3] || wins[2], wins[3] || wins[1]};
        word_low = 11'(field[0][8:0]) + 11'(field[1][8:0]) + 11'(field[2][8:0]) + 11'(field[3][8:0]);
        word_high = 9'(field[0][15:9]) + 9'(field[1][15:9]) + 9'(field[2][15:9]) + 9'(field[3][15:9]);
        take = |(above_carried & wins);
    end

    // the u_acc0 word wins a tie against the u_acc1 word
    always_ff @(posedge clk) begin
        update_select <= 8'd1 << task8[13:11];
        update_restart <= (task8[7:2] == 6'd0);
        update_final <= (task8[7:2] == 6'd63);
        update_low <= 12'(word_low) + 12'(carried_now[19:9]);
        update_high <= 10'(word_high) + 10'(carried_now[8:0]);
        if (take) begin
            update_peak <= word_peak;
            update_bin <= {1'b1, word_bin};
        end else begin
            update_peak <= carried_now[37:22];
            update_bin <= {1'b0, carried_now[21:20]};
        end
    end

    assign update_tag = task9[10:2];

    // ------------------------------------------------------------------------
    // checks
    // ------------------------------------------------------------------------
    // Every write is the old word of the same address, read four clocks
    // earlier, plus the four metrics of the lane that owned the read.
    logic [63:0] expected_sum;
    logic        task3_first;
    logic        task7_first;

    always_comb begin
        task3_first = 1'b0;
        task7_first = 1'b0;
        for (int k = 0; k < LANES; k++) begin
            if (in_stage(round, k, 3)) begin
                task3_first = held[k][1];
            end
            if (in_stage(round, k, 7)) begin
                task7_first = held[k][1];
            end
        end
        for (int f = 0; f < 4; f++) begin
            expected_sum[f * 16 +: 16] = metrics[f * 16 +: 16]
                + (valid[3] ? (task3_first ? 16'd0 : rdata0_q[f * 16 +: 16])
                            : (task7_first ? 16'd0 : rdata1_q[f * 16 +: 16]));
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !acc0_write || ($past(acc0_read, 4) && acc0_addr == $past(acc0_addr, 4) && acc0_wdata == $past(expected_sum, 2)));
    assert property (@(posedge clk) disable iff (!rst_n)
        !acc1_write || ($past(acc1_read, 4) && acc1_addr == $past(acc1_addr, 4) && acc1_wdata == $past(expected_sum, 2)));

    // read and write slots never meet, and each lane keeps its slot
    assert property (@(posedge clk) disable iff (!rst_n) !(request_any && valid[4]));
    assert property (@(posedge clk) disable iff (!rst_n) !(valid[4] && valid[8]));
    assert property (@(posedge clk) disable iff (!rst_n) (read_request & (read_request - 1'b1)) == '0);
    for (genvar k = 0; k < LANES; k++) begin : g_slot
        assert property (@(posedge clk) disable iff (!rst_n) !read_request[k] || in_stage(round, k, 0));
    end

    // two updates of one word are never in flight together
    for (genvar k = 0; k < LANES; k++) begin : g_flight
        assert property (@(posedge clk) disable iff (!rst_n)
            !(request_any && ((valid[1] && request_addr == acc0_addr)
                           || (valid[2] && in_stage(round, k, 2) && request_addr == {lane_task[k * 14 + 11 +: 3], lane_task[k * 14 + 2 +: 6]})
                           || (valid[3] && in_stage(round, k, 3) && request_addr == {held[k][13:11], held[k][7:2]}))));
        assert property (@(posedge clk) disable iff (!rst_n)
            !(valid[4] && ((valid[5] && {task4[13:11], task4[7:2]} == acc1_addr)
                        || (valid[6] && in_stage(round, k, 6) && {task4[13:11], task4[7:2]} == {held[k][13:11], held[k][7:2]})
                        || (valid[7] && in_stage(round, k, 7) && {task4[13:11], task4[7:2]} == {held[k][13:11], held[k][7:2]}))));
    end

endmodule
