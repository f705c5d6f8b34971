// ----------------------------------------------------------------------------
// channel_dft.sv : odd-frequency eight-point DFT, channels out serially
// ----------------------------------------------------------------------------

module channel_dft (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               frame_busy,
    input  logic [4:0]         frame_clock,
    input  logic               branch_valid,
    input  logic               branch_imag,
    input  logic [2:0]         branch_slot,
    input  logic signed [12:0] branch_value,
    output logic               channel_valid,
    output logic               channel_imag,
    output logic [2:0]         channel_index,
    output logic signed [10:0] channel_value
);

    localparam int FIRST_BUTTERFLY = 22;
    localparam int SHIFT = 4;
    localparam int LIMIT = 1023;

    localparam logic [1:0] MODE_NONE = 2'd0;
    localparam logic [1:0] MODE_MINUS = 2'd1;
    localparam logic [1:0] MODE_PLUS = 2'd2;
    localparam logic [1:0] MODE_HALF = 2'd3;

    // branch values of the frame, by slot
    logic signed [12:0] slot_real [8];
    logic signed [12:0] slot_imag [8];

    always_ff @(posedge clk) begin
        if (branch_valid && !branch_imag) begin
            slot_real[branch_slot] <= branch_value;
        end
        if (branch_valid && branch_imag) begin
            slot_imag[branch_slot] <= branch_value;
        end
    end

    // butterfly sequence, one pass a clock from frame clock 22, step = {pair, parity}
    // The passes start once every branch value of the frame is stored, and
    // read pair 0 for the last time before the next frame writes slot 0.
    logic       butterfly_busy;
    logic [2:0] butterfly_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            butterfly_busy <= 1'b0;
            butterfly_step <= 3'd0;
        end else if (frame_busy && frame_clock == 5'(FIRST_BUTTERFLY - 1)) begin
            butterfly_busy <= 1'b1;
            butterfly_step <= 3'd0;
        end else if (butterfly_busy) begin
            butterfly_busy <= butterfly_step != 3'd7;
            butterfly_step <= butterfly_step + 3'd1;
        end
    end

    // first butterfly, upper branch times -j (parity 0) or +j (parity 1)
    logic [2:0] lower_slot;
    logic [2:0] upper_slot;

    assign lower_slot = {1'b0, butterfly_step[2:1]};
    assign upper_slot = {1'b1, butterfly_step[2:1]};

    logic               pass_valid;
    logic [2:0]         pass_index;
    logic [1:0]         pass_mode;
    logic signed [13:0] pass_real;
    logic signed [13:0] pass_imag;

    always_ff @(posedge clk) begin
        if (butterfly_step[0]) begin
            pass_real <= 14'(slot_real[lower_slot]) - 14'(slot_imag[upper_slot]);
            pass_imag <= 14'(slot_imag[lower_slot]) + 14'(slot_real[upper_slot]);
        end else begin
            pass_real <= 14'(slot_real[lower_slot]) + 14'(slot_imag[upper_slot]);
            pass_imag <= 14'(slot_imag[lower_slot]) - 14'(slot_real[upper_slot]);
        end
        case (butterfly_step)
            3'd2: pass_mode <= MODE_MINUS;
            3'd3: pass_mode <= MODE_PLUS;
            3'd4: pass_mode <= MODE_HALF;
            3'd5: pass_mode <= MODE_HALF;
            3'd6: pass_mode <= MODE_PLUS;
            3'd7: pass_mode <= MODE_MINUS;
            default: pass_mode <= MODE_NONE;
        endcase
        pass_index <= butterfly_step;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_valid <= 1'b0;
        end else begin
            pass_valid <= butterfly_busy;
        end
    end

    // rotator pass, rounded into the twiddled values
    logic signed [14:0] rotated_real;
    logic signed [14:0] rotated_imag;

    twiddle_rotator u_rotator (
        .mode     (pass_mode),
        .in_real  (pass_real),
        .in_imag  (pass_imag),
        .out_real (rotated_real),
        .out_imag (rotated_imag)
    );

    // twiddled values, index = {pair, parity}
    logic signed [14:0] twiddled_real [8];
    logic signed [14:0] twiddled_imag [8];

    always_ff @(posedge clk) begin
        if (pass_valid) begin
            twiddled_real[pass_index] <= rotated_real;
            twiddled_imag[pass_index] <= rotated_imag;
        end
    end

    // output sequencer, two clocks a channel from frame clock 31
    logic       output_busy;
    logic [3:0] output_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_busy <= 1'b0;
            output_step <= 4'd0;
        end else if (pass_valid && pass_index == 3'd7) begin
            output_busy <= 1'b1;
            output_step <= 4'd0;
        end else if (output_busy) begin
            output_busy <= output_step != 4'd15;
            output_step <= output_step + 4'd1;
        end
    end

    // quarter turns per term: pair times column plus the turns left by the rotator
    logic [2:0]         channel;
    logic               parity;
    logic [1:0]         column;
    logic               imag_part;
    logic [1:0]         turns [4];
    logic signed [16:0] term [4];

    assign channel = output_step[3:1];
    assign imag_part = output_step[0];
    assign parity = channel[0];
    assign column = channel[2:1];

    always_comb begin
        turns[0] = 2'd0;
        turns[1] = column + (parity ? 2'd1 : 2'd0);
        turns[2] = {column[0], 1'b0} + (parity ? 2'd1 : 2'd0);
        turns[3] = column + {column[0], 1'b0} + (parity ? 2'd2 : 2'd1);
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic signed [14:0] picked;
            logic               negate;
            if (imag_part) begin
                picked = turns[p][0] ? twiddled_real[2 * p + int'(parity)] : twiddled_imag[2 * p + int'(parity)];
                negate = turns[p][1] ^ turns[p][0];
            end else begin
                picked = turns[p][0] ? twiddled_imag[2 * p + int'(parity)] : twiddled_real[2 * p + int'(parity)];
                negate = turns[p][1];
            end
            term[p] = negate ? -17'(picked) : 17'(picked);
        end
    end

    // output sum, scale and saturate
    logic signed [16:0] total;
    logic signed [12:0] scaled;

    assign total = 17'sd8 + term[0] + term[1] + term[2] + term[3];
    assign scaled = 13'(total >>> SHIFT);

    always_ff @(posedge clk) begin
        if (scaled > 13'(LIMIT)) begin
            channel_value <= 11'(LIMIT);
        end else if (scaled < -13'(LIMIT + 1)) begin
            channel_value <= -11'(LIMIT + 1);
        end else begin
            channel_value <= 11'(scaled);
        end
        channel_imag <= imag_part;
        channel_index <= channel;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_valid <= 1'b0;
        end else begin
            channel_valid <= output_busy;
        end
    end

endmodule
