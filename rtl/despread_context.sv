// ----------------------------------------------------------------------------
// despread_context.sv : state of one channel's frame
// ----------------------------------------------------------------------------

module despread_context (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic        begin_frame,

    input  logic [1:0]  next_state,
    input  logic [8:0]  next_first,
    input  logic [2:0]  next_bin,
    input  logic [15:0] next_peak,
    input  logic [6:0]  next_counter,
    input  logic [1:0]  next_track,
    input  logic        next_nibble_valid,
    input  logic [3:0]  next_nibble,
    input  logic        next_header_done,

    output logic [1:0]  state,
    output logic [8:0]  first,
    output logic [2:0]  bin,
    output logic [15:0] peak,
    output logic [6:0]  counter,
    output logic [1:0]  track,
    output logic        nibble_valid,
    output logic [3:0]  nibble,
    output logic        header_done
);

    logic load_clk;
    logic frame_clk;

    // Clock gates instead of hold multiplexers. The load gate is also open
    // while rst_n is low, so that the state flop sees clock edges in reset.
    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .gclk        (load_clk)
    );

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (begin_frame),
        .test_enable (scan_en),
        .gclk        (frame_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 2'd0;
        end else begin
            state <= next_state;
        end
    end

    // fields below are read only while the state is not idle
    always_ff @(posedge load_clk) begin
        first <= next_first;
        counter <= next_counter;
        track <= next_track;
        nibble_valid <= next_nibble_valid;
        nibble <= next_nibble;
        header_done <= next_header_done;
    end

    always_ff @(posedge frame_clk) begin
        bin <= next_bin;
        peak <= next_peak;
    end

endmodule
