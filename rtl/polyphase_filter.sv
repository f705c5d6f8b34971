// ----------------------------------------------------------------------------
// polyphase_filter.sv : eight six-tap branches on six shared multipliers
// ----------------------------------------------------------------------------

module polyphase_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               shift,
    input  logic [19:0]        word,
    input  logic               operand_valid,
    input  logic               operand_imag,
    input  logic [2:0]         next_slot,
    output logic               branch_valid,
    output logic               branch_imag,
    output logic [2:0]         branch_slot,
    output logic signed [12:0] branch_value
);

    localparam int TAPS = 6;
    localparam int DEPTH = 41;
    localparam int SHIFT = 9;

    // Coefficient bits that each tap needs over the eight slots (largest
    // magnitudes 39, 258 and 1924), so the multipliers are 10 x 7, 10 x 10
    // and 10 x 12.
    localparam int COEFFICIENT_BITS [TAPS] = '{7, 10, 12, 12, 10, 7};

    // word history, newest at 0
    // Taps sit eight words apart, so the same slot of the last six frames is read
    // without a multiplexer.
    logic [19:0] history [DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < DEPTH; n++) begin
                history[n] <= '0;
            end
        end else if (shift) begin
            history[0] <= word;
            for (int n = 1; n < DEPTH; n++) begin
                history[n] <= history[n - 1];
            end
        end
    end

    // A tap reads as zero until a word popped after reset has reached it,
    // which is the start-up of the model.  The history is reset as well, so
    // that a tap's product is zero from reset in a four-state simulation too.
    logic [5:0]      fill;
    logic [TAPS-1:0] tap_filled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 6'd0;
            tap_filled <= '0;
        end else if (shift) begin
            if (fill != 6'(DEPTH)) begin
                fill <= fill + 6'd1;
            end
            for (int t = 0; t < TAPS; t++) begin
                if (fill >= 6'(8 * t)) begin
                    tap_filled[t] <= 1'b1;
                end
            end
        end
    end

    // coefficients
    // The table is read at all eight slots, and a one-hot register of the
    // next clock's slot picks one, which keeps the table's decode off the
    // multipliers' path.
    logic [5:0][11:0]   slot_coefficient [8];
    logic [7:0]         slot_select;
    logic signed [11:0] coefficient_operand [TAPS];

    for (genvar s = 0; s < 8; s++) begin : g_table
        polyphase_coefficients u_coefficients (
            .slot        (3'(s)),
            .coefficient (slot_coefficient[s])
        );
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            slot_select[s] <= next_slot == 3'(s);
        end
    end

    // An empty tap clears its coefficient rather than its word, which keeps
    // the gate off the word's path into the multiplier.
    for (genvar t = 0; t < TAPS; t++) begin : g_coefficient
        logic signed [COEFFICIENT_BITS[t]-1:0] picked;

        always_comb begin
            picked = '0;
            for (int s = 0; s < 8; s++) begin
                if (slot_select[s]) begin
                    picked = picked | slot_coefficient[s][t][COEFFICIENT_BITS[t]-1:0];
                end
            end
        end

        assign coefficient_operand[t] = tap_filled[t] ? 12'(picked) : 12'd0;
    end

    // words, straight from the history taps
    logic signed [9:0] data_operand [TAPS];

    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            if (operand_imag) begin
                data_operand[t] = history[8 * t][9:0];
            end else begin
                data_operand[t] = history[8 * t][19:10];
            end
        end
    end

    // products and branch sum, rounding constant included
    logic signed [21:0] product [TAPS];
    logic signed [21:0] total;

    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            product[t] = data_operand[t] * coefficient_operand[t];
        end
    end

    assign total = 22'sd256 + product[0] + product[1] + product[2] + product[3] + product[4] + product[5];

    // branch value, registered
    logic [2:0] slot;

    always_comb begin
        slot = 3'd0;
        for (int s = 0; s < 8; s++) begin
            if (slot_select[s]) begin
                slot = slot | 3'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        branch_value <= 13'(total >>> SHIFT);
        branch_imag <= operand_imag;
        branch_slot <= slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_valid <= 1'b0;
        end else begin
            branch_valid <= operand_valid;
        end
    end

endmodule
