// ----------------------------------------------------------------------------
// correlator_feed.sv : window select and chip partial sums
// ----------------------------------------------------------------------------
module correlator_feed (
    input  logic [2047:0] window_even,
    input  logic [31:0]   select,
    output logic [127:0]  feed
);

    // chip k of symbol 0 in bit k
    localparam logic [0:31] CHIPS = 32'b11011001110000110101001000101110;

    logic [255:0]      selected;
    logic signed [6:0] partial_re [8];
    logic signed [6:0] partial_im [8];

    // one copy of the one-hot select for each 64 bits
    always_comb begin
        selected = '0;
        for (int q = 0; q < 4; q++) begin
            for (int c = 0; c < 8; c++) begin
                if (select[q * 8 + c]) begin
                    selected[q * 64 +: 64] = selected[q * 64 +: 64] | window_even[c * 256 + q * 64 +: 64];
                end
            end
        end
    end

    // chip k sits at window position 2 * (31 - k)
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            partial_re[j] = 7'sd0;
            partial_im[j] = 7'sd0;
            for (int u = 0; u < 4; u++) begin
                automatic int k = 4 * j + u;
                automatic logic signed [6:0] x_i = 7'(signed'(selected[(31 - k) * 8 + 4 +: 4]));
                automatic logic signed [6:0] x_q = 7'(signed'(selected[(31 - k) * 8 +: 4]));
                if (k % 2 == 0) begin
                    partial_re[j] = CHIPS[k] ? partial_re[j] + x_i : partial_re[j] - x_i;
                    partial_im[j] = CHIPS[k] ? partial_im[j] + x_q : partial_im[j] - x_q;
                end else begin
                    partial_re[j] = CHIPS[k] ? partial_re[j] + x_q : partial_re[j] - x_q;
                    partial_im[j] = CHIPS[k] ? partial_im[j] - x_i : partial_im[j] + x_i;
                end
            end
        end
    end

    // pair sums and differences per half
    for (genvar h = 0; h < 2; h++) begin : g_half
        assign feed[h * 64 + 0 +: 8] = 8'(partial_re[4 * h]) + 8'(partial_re[4 * h + 3]);
        assign feed[h * 64 + 8 +: 8] = 8'(partial_im[4 * h]) + 8'(partial_im[4 * h + 3]);
        assign feed[h * 64 + 16 +: 8] = 8'(partial_re[4 * h]) - 8'(partial_re[4 * h + 3]);
        assign feed[h * 64 + 24 +: 8] = 8'(partial_im[4 * h]) - 8'(partial_im[4 * h + 3]);
        assign feed[h * 64 + 32 +: 8] = 8'(partial_re[4 * h + 1]) + 8'(partial_re[4 * h + 2]);
        assign feed[h * 64 + 40 +: 8] = 8'(partial_im[4 * h + 1]) + 8'(partial_im[4 * h + 2]);
        assign feed[h * 64 + 48 +: 8] = 8'(partial_re[4 * h + 1]) - 8'(partial_re[4 * h + 2]);
        assign feed[h * 64 + 56 +: 8] = 8'(partial_im[4 * h + 1]) - 8'(partial_im[4 * h + 2]);
    end

endmodule
