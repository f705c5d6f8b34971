// ----------------------------------------------------------------------------
// resampler.sv : fixed 4/5 polyphase resampler for eight channels
// ----------------------------------------------------------------------------

module resampler (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               channel_valid,
    input  logic               channel_imag,
    input  logic [2:0]         channel_index,
    input  logic signed [10:0] channel_value,
    output logic               smp_valid,
    output logic [2:0]         smp_channel,
    output logic [8:0]         smp_tag,
    output logic [7:0]         smp_i,
    output logic [7:0]         smp_q
);

    localparam int TAPS = 4;
    localparam int DEPTH = 24;
    localparam int SHIFT = 9;

    // Coefficient bits that each tap needs over the eight sets (largest
    // magnitudes 8, 98, 98 and 8), so the multipliers are 11 x 5 and 11 x 8.
    localparam int COEFFICIENT_BITS [TAPS] = '{5, 8, 8, 5};

    // channel history, one entry a channel and frame, newest at 0
    // Entries 7, 15 and 23 hold the same channel one, two and three frames
    // back while a part of the channel is filtered. Each part moves in at the
    // end of its own clock, the real part a clock ahead of the imaginary part,
    // so no register holds the real part while the imaginary part arrives.
    logic signed [10:0] history_real [DEPTH];
    logic signed [10:0] history_imag [DEPTH];
    logic               history_shift;

    assign history_shift = channel_valid && channel_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < DEPTH; n++) begin
                history_real[n] <= '0;
                history_imag[n] <= '0;
            end
        end else begin
            if (channel_valid && !channel_imag) begin
                history_real[0] <= channel_value;
                for (int n = 1; n < DEPTH; n++) begin
                    history_real[n] <= history_real[n - 1];
                end
            end
            if (history_shift) begin
                history_imag[0] <= channel_value;
                for (int n = 1; n < DEPTH; n++) begin
                    history_imag[n] <= history_imag[n - 1];
                end
            end
        end
    end

    // A tap reads as zero until a channel value of a frame after reset has
    // reached it, which is the start-up of the model.  The history is reset as
    // well, so that a tap's product is zero from reset in a four-state
    // simulation too.
    // The count follows the imaginary part, so a tap of either part turns on
    // between two channels.
    logic [4:0]      fill;
    logic [TAPS-1:1] tap_filled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 5'd0;
            tap_filled <= '0;
        end else if (history_shift) begin
            if (fill != 5'(DEPTH)) begin
                fill <= fill + 5'd1;
            end
            for (int t = 1; t < TAPS; t++) begin
                if (fill >= 5'(8 * t - 1)) begin
                    tap_filled[t] <= 1'b1;
                end
            end
        end
    end

    // frame phase (frame index mod 5), frame parity and sample tag
    logic [2:0] phase;
    logic       parity;
    logic [8:0] tag;
    logic       frame_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
            parity <= 1'b0;
            tag <= 9'd0;
        end else if (frame_done) begin
            phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
            parity <= !parity;
            if (phase != 3'd4) begin
                tag <= tag + 9'd1;
            end
        end
    end

    // coefficients, frame sign folded in
    // The table is read at all eight sets, and a one-hot register of the set
    // picks one, which keeps the table's decode off the multipliers' path.
    // The register follows the frame phase a clock later, still four clocks
    // before the next frame's first product.
    logic [3:0][7:0] set_coefficient [8];
    logic [7:0]      set_select;

    for (genvar n = 0; n < 8; n++) begin : g_table
        resampler_coefficients u_coefficients (
            .phase       (2'(n)),
            .parity      (n >= 4),
            .coefficient (set_coefficient[n])
        );
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 8; n++) begin
            set_select[n] <= {parity, phase[1:0]} == 3'(n);
        end
    end

    // operands, the arriving value and the history taps
    // An empty tap clears its coefficient rather than its value, which keeps
    // the gate off the value's path into the multiplier.
    logic signed [10:0] data_operand [TAPS];
    logic signed [7:0]  coefficient_operand [TAPS];
    logic [TAPS-1:0]    tap_used;

    assign tap_used = {tap_filled, 1'b1};

    always_comb begin
        data_operand[0] = channel_value;
        for (int t = 1; t < TAPS; t++) begin
            if (channel_imag) begin
                data_operand[t] = history_imag[8 * t - 1];
            end else begin
                data_operand[t] = history_real[8 * t - 1];
            end
        end
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_coefficient
        logic signed [COEFFICIENT_BITS[t]-1:0] picked;

        always_comb begin
            picked = '0;
            for (int n = 0; n < 8; n++) begin
                if (set_select[n]) begin
                    picked = picked | set_coefficient[n][t][COEFFICIENT_BITS[t]-1:0];
                end
            end
        end

        assign coefficient_operand[t] = tap_used[t] ? 8'(picked) : 8'd0;
    end

    // products and sum with rounding
    logic signed [20:0] product [TAPS];
    logic signed [20:0] total;

    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            product[t] = data_operand[t] * coefficient_operand[t];
        end
    end

    assign total = 21'sd256 + product[0] + product[1] + product[2] + product[3];

    // scaled sum, registered
    logic signed [11:0] scaled;
    logic               scaled_valid;
    logic               scaled_imag;
    logic [2:0]         scaled_index;

    always_ff @(posedge clk) begin
        scaled <= 12'(total >>> SHIFT);
        scaled_imag <= channel_imag;
        scaled_index <= channel_index;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= channel_valid;
        end
    end

    // saturate
    logic signed [7:0] limited;

    always_comb begin
        if (scaled > 12'sd127) begin
            limited = 8'sd127;
        end else if (scaled < -12'sd128) begin
            limited = -8'sd128;
        end else begin
            limited = 8'(scaled);
        end
    end

    // output, real part held until the imaginary part is ready
    logic [7:0] result_real;

    always_ff @(posedge clk) begin
        if (scaled_valid && !scaled_imag) begin
            result_real <= limited;
        end
    end

    // The frame phase and tag move in the clock after channel 7's sample,
    // before the next frame's first product.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
        end else begin
            frame_done <= scaled_valid && scaled_imag && scaled_index == 3'd7;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            smp_channel <= 3'd0;
            smp_tag <= 9'd0;
            smp_i <= 8'd0;
            smp_q <= 8'd0;
        end else begin
            smp_valid <= scaled_valid && scaled_imag && phase != 3'd4;
            if (scaled_valid && scaled_imag) begin
                smp_channel <= scaled_index;
                smp_tag <= tag;
                smp_i <= result_real;
                smp_q <= limited;
            end
        end
    end

endmodule
