// ----------------------------------------------------------------------------
// dispatcher.sv : lane round and task hand-over
// ----------------------------------------------------------------------------
module dispatcher #(
    parameter int LANES = 3,
    parameter int BINS = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             empty,
    input  logic [13:0]      head,
    output logic             pop,
    output logic             snap_valid,
    output logic [13:0]      snap_task,
    output logic [31:0]      snap_select,
    output logic [LANES-1:0] lane_load,
    output logic [2:0]       round
);

    logic [2:0] next_round;

    assign next_round = (round == 3'(BINS - 1)) ? 3'd0 : round + 3'd1;
    assign pop = !empty && (next_round < 3'(LANES));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round <= 3'd0;
            snap_valid <= 1'b0;
        end else begin
            round <= next_round;
            snap_valid <= pop;
        end
    end

    // The snapshot channel also one-hot, in four copies, one for each
    // quarter of the window select, to shorten its fan-out on the feed path.
    logic snap_clk;

    clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gclk        (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
        snap_task <= head;
        snap_select <= {4{8'd1 << head[13:11]}};
    end

    // lane k snapshots at round clock k
    for (genvar k = 0; k < LANES; k++) begin : g_load
        assign lane_load[k] = snap_valid && (round == 3'(k));
    end

endmodule
