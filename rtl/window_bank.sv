// ----------------------------------------------------------------------------
// window_bank.sv : per-channel sample windows and held samples
// ----------------------------------------------------------------------------
module window_bank (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic [2:0]    cfg_shift,
    input  logic          smp_valid,
    input  logic [2:0]    smp_channel,
    input  logic [7:0]    smp_i,
    input  logic [7:0]    smp_q,
    input  logic          create,
    input  logic          snap_valid,
    input  logic [7:0]    snap_select,
    output logic [2047:0] window_even,
    output logic          accepted,
    output logic          overflow
);

    logic [2:0] shift_amount;
    logic [7:0] i_shifted;
    logic [7:0] q_shifted;
    logic [3:0] i_reduced;
    logic [3:0] q_reduced;
    logic [7:0] reduced;
    logic [7:0] overflow_channel;

    // reduction to 4 bits
    assign shift_amount = (cfg_shift > 3'd4) ? 3'd4 : cfg_shift;
    assign i_shifted = $signed(smp_i) >>> shift_amount;
    assign q_shifted = $signed(smp_q) >>> shift_amount;

    always_comb begin
        if (i_shifted[7:3] == 5'b00000 || i_shifted[7:3] == 5'b11111) begin
            i_reduced = i_shifted[3:0];
        end else begin
            i_reduced = i_shifted[7] ? 4'b1000 : 4'b0111;
        end
        if (q_shifted[7:3] == 5'b00000 || q_shifted[7:3] == 5'b11111) begin
            q_reduced = q_shifted[3:0];
        end else begin
            q_reduced = q_shifted[7] ? 4'b1000 : 4'b0111;
        end
    end

    assign reduced = {i_reduced, q_reduced};

    // one window per channel
    for (genvar c = 0; c < 8; c++) begin : g_channel
        logic         arrive;
        logic         freed;
        logic         free;
        logic         shift;
        logic         hold_take;
        logic         busy;
        logic         hold_valid;
        logic         hold_task;
        logic [7:0]   hold_data;
        logic [7:0]   shift_data;
        logic [503:0] window;
        logic         window_clk;
        logic         hold_clk;

        assign arrive = smp_valid && (smp_channel == c);
        assign freed = snap_valid && snap_select[c];
        assign free = !busy || freed;
        assign shift = free && (hold_valid || arrive);
        assign overflow_channel[c] = arrive && hold_valid && !free;
        assign hold_take = arrive && (hold_valid ? free : !free);
        assign shift_data = hold_valid ? hold_data : reduced;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy <= 1'b0;
                hold_valid <= 1'b0;
                hold_task <= 1'b0;
            end else begin
                if (shift) begin
                    busy <= hold_valid ? hold_task : create;
                end else if (freed) begin
                    busy <= 1'b0;
                end
                if (hold_take) begin
                    hold_valid <= 1'b1;
                    hold_task <= create;
                end else if (shift) begin
                    hold_valid <= 1'b0;
                end
            end
        end

        clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (hold_take),
            .test_enable (scan_en),
            .gclk        (hold_clk)
        );

        always_ff @(posedge hold_clk or negedge rst_n) begin
            if (!rst_n) begin
                hold_data <= 8'd0;
            end else begin
                hold_data <= reduced;
            end
        end

        clock_gate u_window_gate (
            .clk         (clk),
            .enable      (shift),
            .test_enable (scan_en),
            .gclk        (window_clk)
        );

        // newest sample at position 0, position 63 is never read
        always_ff @(posedge window_clk or negedge rst_n) begin
            if (!rst_n) begin
                window <= '0;
            end else begin
                window <= {window[495:0], shift_data};
            end
        end

        for (genvar m = 0; m < 32; m++) begin : g_even
            assign window_even[c * 256 + m * 8 +: 8] = window[m * 16 +: 8];
        end
    end

    assign overflow = |overflow_channel;
    assign accepted = smp_valid && !overflow;

endmodule
