// ----------------------------------------------------------------------------
// search.sv : preamble search partition
// ----------------------------------------------------------------------------
module search #(
    parameter int LANES = tukuche_pkg::LANES
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        smp_valid,
    input  logic [2:0]  smp_channel,
    input  logic [8:0]  smp_tag,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,

    input  logic        cfg_enable,
    input  logic [7:0]  cfg_channel_mask,
    input  logic [1:0]  cfg_dwell,
    input  logic [2:0]  cfg_shift,
    input  logic [15:0] cfg_floor,
    input  logic [7:0]  cfg_ratio,

    output logic [31:0] sts_hyp_count,
    output logic        sts_task_overflow,

    output logic        det_valid,
    output logic [2:0]  det_channel,
    output logic [8:0]  det_tag,
    output logic [2:0]  det_bin,
    output logic [15:0] det_peak,
    output logic [15:0] det_mean
);

    localparam int BINS = 8;

    // eight bins are searched in mirror pairs, which two lanes cannot keep up with
    if (LANES < 3 || LANES > 4) begin : g_lanes_unsupported
        $fatal(1, "search: LANES = %0d is not supported, only 3 or 4 lanes search eight bins", LANES);
    end

    logic                create;
    logic                first;
    logic                last;
    logic                accepted;
    logic                overflow;
    logic [2047:0]       window_even;

    logic                pop;
    logic [13:0]         head;
    logic                empty;
    logic                snap_valid;
    logic [13:0]         snap_task;
    logic [31:0]         snap_select;
    logic [LANES-1:0]    lane_load;
    logic [2:0]          round;
    logic [127:0]        feed;

    logic [LANES-1:0]    metric_valid;
    logic [LANES-1:0]    read_request;
    logic [LANES*14-1:0] lane_task;
    logic [LANES*64-1:0] lane_buffer;

    logic                acc0_enable;
    logic                acc0_write;
    logic                acc0_read;
    logic [8:0]          acc0_addr;
    logic [63:0]         acc0_wdata;
    logic [63:0]         acc0_rdata;
    logic                acc1_enable;
    logic                acc1_write;
    logic                acc1_read;
    logic [8:0]          acc1_addr;
    logic [63:0]         acc1_wdata;
    logic [63:0]         acc1_rdata;

    logic                update_valid;
    logic [7:0]          update_select;
    logic                update_restart;
    logic                update_final;
    logic [8:0]          update_tag;
    logic [15:0]         update_peak;
    logic [2:0]          update_bin;
    logic [11:0]         update_low;
    logic [9:0]          update_high;

    // scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    // tasks and windows
    dwell_control u_dwell (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_enable       (cfg_enable),
        .cfg_dwell        (cfg_dwell),
        .cfg_channel_mask (cfg_channel_mask),
        .smp_valid        (smp_valid),
        .smp_channel      (smp_channel),
        .smp_tag          (smp_tag),
        .create           (create),
        .first            (first),
        .last             (last)
    );

    window_bank u_windows (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cfg_shift    (cfg_shift),
        .smp_valid    (smp_valid),
        .smp_channel  (smp_channel),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .create       (create),
        .snap_valid   (snap_valid),
        .snap_select  (snap_select[7:0]),
        .window_even  (window_even),
        .accepted     (accepted),
        .overflow     (overflow)
    );

    task_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (accepted && create),
        .push_task ({smp_channel, smp_tag, first, last}),
        .pop       (pop),
        .head      (head),
        .empty     (empty)
    );

    dispatcher #(
        .LANES (LANES),
        .BINS  (BINS)
    ) u_dispatch (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .empty       (empty),
        .head        (head),
        .pop         (pop),
        .snap_valid  (snap_valid),
        .snap_task   (snap_task),
        .snap_select (snap_select),
        .lane_load   (lane_load),
        .round       (round)
    );

    correlator_feed u_feed (
        .window_even (window_even),
        .select      (snap_select),
        .feed        (feed)
    );

    // lanes
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        lane #(
            .BINS (BINS)
        ) u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .load         (lane_load[k]),
            .feed         (feed),
            .task_in      (snap_task),
            .metric_valid (metric_valid[k]),
            .read_request (read_request[k]),
            .task_out     (lane_task[k * 14 +: 14]),
            .buffer       (lane_buffer[k * 64 +: 64])
        );
    end

    // accumulators
    accumulator #(
        .LANES (LANES),
        .BINS  (BINS)
    ) u_accumulate (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .round          (round),
        .read_request   (read_request),
        .lane_task      (lane_task),
        .lane_buffer    (lane_buffer),
        .acc0_enable    (acc0_enable),
        .acc0_write     (acc0_write),
        .acc0_read      (acc0_read),
        .acc0_addr      (acc0_addr),
        .acc0_wdata     (acc0_wdata),
        .acc0_rdata     (acc0_rdata),
        .acc1_enable    (acc1_enable),
        .acc1_write     (acc1_write),
        .acc1_read      (acc1_read),
        .acc1_addr      (acc1_addr),
        .acc1_wdata     (acc1_wdata),
        .acc1_rdata     (acc1_rdata),
        .update_valid   (update_valid),
        .update_select  (update_select),
        .update_restart (update_restart),
        .update_final   (update_final),
        .update_tag     (update_tag),
        .update_peak    (update_peak),
        .update_bin     (update_bin),
        .update_low     (update_low),
        .update_high    (update_high)
    );

    sram_512x64 u_acc0 (
        .clk    (clk),
        .enable (acc0_enable),
        .write  (acc0_write),
        .read   (acc0_read),
        .addr   (acc0_addr),
        .wdata  (acc0_wdata),
        .rdata  (acc0_rdata)
    );

    sram_512x64 u_acc1 (
        .clk    (clk),
        .enable (acc1_enable),
        .write  (acc1_write),
        .read   (acc1_read),
        .addr   (acc1_addr),
        .wdata  (acc1_wdata),
        .rdata  (acc1_rdata)
    );

    // peaks and detections
    peak_detect u_peak (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_floor      (cfg_floor),
        .cfg_ratio      (cfg_ratio),
        .update_valid   (update_valid),
        .update_select  (update_select),
        .update_restart (update_restart),
        .update_final   (update_final),
        .update_tag     (update_tag),
        .update_peak    (update_peak),
        .update_bin     (update_bin),
        .update_low     (update_low),
        .update_high    (update_high),
        .det_valid      (det_valid),
        .det_channel    (det_channel),
        .det_tag        (det_tag),
        .det_bin        (det_bin),
        .det_peak       (det_peak),
        .det_mean       (det_mean)
    );

    // status
    // The count adds at most LANES a clock. Only its low nibble sees the
    // lanes' valid bits. Each upper part has its own clock gate, enabled by
    // the carry into it, and loads its own increment, so no carry chain runs
    // from the lanes through all 32 bits.
    logic [2:0]  metrics_now;
    logic [4:0]  count_sum;
    logic [3:0]  count_low;
    logic [11:0] count_middle;
    logic [15:0] count_upper;
    logic        middle_clk;
    logic        upper_clk;

    always_comb begin
        metrics_now = 3'd0;
        for (int k = 0; k < LANES; k++) begin
            metrics_now = metrics_now + 3'(metric_valid[k]);
        end
    end

    assign count_sum = 5'(count_low) + 5'(metrics_now);

    clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (count_sum[4]),
        .test_enable (scan_en),
        .gclk        (middle_clk)
    );

    clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (count_sum[4] && (&count_middle)),
        .test_enable (scan_en),
        .gclk        (upper_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_low <= 4'd0;
            sts_task_overflow <= 1'b0;
        end else begin
            count_low <= count_sum[3:0];
            sts_task_overflow <= overflow;
        end
    end

    always_ff @(posedge middle_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_middle <= 12'd0;
        end else begin
            count_middle <= count_middle + 12'd1;
        end
    end

    always_ff @(posedge upper_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_upper <= 16'd0;
        end else begin
            count_upper <= count_upper + 16'd1;
        end
    end

    assign sts_hyp_count = {count_upper, count_middle, count_low};

endmodule
