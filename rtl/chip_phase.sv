// ----------------------------------------------------------------------------
// chip_phase.sv : sample phase as an 11.25 degree sector
// ----------------------------------------------------------------------------

module chip_phase (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       in_valid,
    input  logic [7:0] in_i,
    input  logic [7:0] in_q,
    output logic       out_valid,
    output logic [4:0] out_sector
);

    // valid through the three stages
    logic fold_valid;
    logic sector_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
            sector_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            fold_valid <= in_valid;
            sector_valid <= fold_valid;
            out_valid <= sector_valid;
        end
    end

    // magnitudes and signs
    logic [7:0] magnitude_i;
    logic [7:0] magnitude_q;

    assign magnitude_i = in_i[7] ? 8'(-in_i) : in_i;
    assign magnitude_q = in_q[7] ? 8'(-in_q) : in_q;

    // folding into the first octant, registered
    logic       upper;
    logic [7:0] fold_low;
    logic [7:0] fold_high;
    logic       fold_upper;
    logic       fold_negative_i;
    logic       fold_negative_q;

    assign upper = magnitude_q >= magnitude_i;

    always_ff @(posedge clk) begin
        fold_low <= upper ? magnitude_i : magnitude_q;
        fold_high <= upper ? magnitude_q : magnitude_i;
        fold_upper <= upper;
        fold_negative_i <= in_i[7];
        fold_negative_q <= in_q[7];
    end

    // ratio thresholds near tan 11.25, 22.5 and 33.75 degrees
    logic [10:0] low_x5;
    logic [9:0]  low_x3;
    logic [10:0] high_x2;
    logic        above_1;
    logic        above_2;
    logic        above_3;
    logic [2:0]  fine;
    logic [2:0]  octant;
    logic        mirror;

    assign low_x5 = {fold_low, 2'b00} + 11'(fold_low);
    assign low_x3 = {1'b0, fold_low, 1'b0} + 10'(fold_low);
    assign high_x2 = {2'b00, fold_high, 1'b0};
    assign above_1 = low_x5 >= 11'(fold_high);
    assign above_2 = low_x5 >= high_x2;
    assign above_3 = 11'(low_x3) >= high_x2;
    assign fine = 3'(above_1) + 3'(above_2) + 3'(above_3);
    assign octant = fold_upper ? 3'd7 - fine : fine;
    assign mirror = fold_negative_i ^ fold_negative_q;

    // The sector is found in the second stage, so only its five bits pass
    // the third, which keeps the unit's latency.
    logic [4:0] sector;

    always_ff @(posedge clk) begin
        sector <= {fold_negative_q, mirror, mirror ? ~octant : octant};
        out_sector <= sector;
    end

endmodule
