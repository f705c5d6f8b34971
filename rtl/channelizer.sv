// ----------------------------------------------------------------------------
// channelizer.sv : eight-channel polyphase channelizer with 4/5 resampler
// ----------------------------------------------------------------------------

module channelizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  fifo_count,
    output logic        fifo_rd,
    input  logic [19:0] fifo_rdata,
    output logic        smp_valid,
    output logic [2:0]  smp_channel,
    output logic [8:0]  smp_tag,
    output logic [7:0]  smp_i,
    output logic [7:0]  smp_q
);

    localparam int LAST_CLOCK = 22;
    localparam int LAST_POP = 14;
    localparam int LAST_OPERAND = 16;

    // frame sequencer
    logic       frame_busy;
    logic [4:0] frame_clock;
    logic       frame_ready;
    logic       frame_end;

    assign frame_ready = fifo_count >= 5'd8;
    assign frame_end = frame_clock == 5'(LAST_CLOCK);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy <= 1'b0;
            frame_clock <= 5'd0;
        end else if (!frame_busy || frame_end) begin
            frame_busy <= frame_ready;
            frame_clock <= 5'd0;
        end else begin
            frame_clock <= frame_clock + 5'd1;
        end
    end

    // Words are popped on even clocks so that each is filtered on the two clocks after it.
    assign fifo_rd = frame_busy && !frame_clock[0] && frame_clock <= 5'(LAST_POP);

    // branch filter schedule
    // The part is registered from the previous frame clock, clock - 1, so that
    // the multipliers' operand selects start from a flop. The slot of the
    // next clock goes to the filter, which registers it with its coefficients.
    logic       operand_valid;
    logic       operand_imag;
    logic [2:0] next_slot;

    assign operand_valid = frame_busy && frame_clock != 5'd0 && frame_clock <= 5'(LAST_OPERAND);
    assign next_slot = frame_clock[3:1];

    always_ff @(posedge clk) begin
        operand_imag <= frame_clock[0];
    end

    // datapath
    logic               branch_valid;
    logic               branch_imag;
    logic [2:0]         branch_slot;
    logic signed [12:0] branch_value;

    polyphase_filter u_filter (
        .clk           (clk),
        .rst_n         (rst_n),
        .shift         (fifo_rd),
        .word          (fifo_rdata),
        .operand_valid (operand_valid),
        .operand_imag  (operand_imag),
        .next_slot     (next_slot),
        .branch_valid  (branch_valid),
        .branch_imag   (branch_imag),
        .branch_slot   (branch_slot),
        .branch_value  (branch_value)
    );

    logic               channel_valid;
    logic               channel_imag;
    logic [2:0]         channel_index;
    logic signed [10:0] channel_value;

    channel_dft u_dft (
        .clk           (clk),
        .rst_n         (rst_n),
        .frame_busy    (frame_busy),
        .frame_clock   (frame_clock),
        .branch_valid  (branch_valid),
        .branch_imag   (branch_imag),
        .branch_slot   (branch_slot),
        .branch_value  (branch_value),
        .channel_valid (channel_valid),
        .channel_imag  (channel_imag),
        .channel_index (channel_index),
        .channel_value (channel_value)
    );

    resampler u_resampler (
        .clk           (clk),
        .rst_n         (rst_n),
        .channel_valid (channel_valid),
        .channel_imag  (channel_imag),
        .channel_index (channel_index),
        .channel_value (channel_value),
        .smp_valid     (smp_valid),
        .smp_channel   (smp_channel),
        .smp_tag       (smp_tag),
        .smp_i         (smp_i),
        .smp_q         (smp_q)
    );

endmodule
