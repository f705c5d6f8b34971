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

    // magnitudes and signs
    logic       magnitude_valid;
    logic [7:0] magnitude_i;
    logic [7:0] magnitude_q;
    logic       magnitude_negative_i;
    logic       magnitude_negative_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
        end else begin
            magnitude_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        magnitude_i <= in_i[7] ? 8'(-in_i) : in_i;
        magnitude_q <= in_q[7] ? 8'(-in_q) : in_q;
        magnitude_negative_i <= in_i[7];
        magnitude_negative_q <= in_q[7];
    end

    // folding into the first octant
    logic       upper;
    logic       fold_valid;
    logic [7:0] fold_low;
    logic [7:0] fold_high;
    logic       fold_upper;
    logic       fold_negative_i;
    logic       fold_negative_q;

    assign upper = magnitude_q >= magnitude_i;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
        end else begin
            fold_valid <= magnitude_valid;
        end
    end

    always_ff @(posedge clk) begin
        fold_low <= upper ? magnitude_i : magnitude_q;
        fold_high <= upper ? magnitude_q : magnitude_i;
        fold_upper <= upper;
        fold_negative_i <= magnitude_negative_i;
        fold_negative_q <= magnitude_negative_q;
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= fold_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_sector <= {fold_negative_q, mirror, mirror ? ~octant : octant};
    end

endmodule
