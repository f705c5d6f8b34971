// ----------------------------------------------------------------------------
// despread_context.sv : state of one channel's frame
// ----------------------------------------------------------------------------

module despread_context (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic        begin_frame,

    input  logic [1:0]  next_state,
    input  logic [8:0]  next_first,
    input  logic [2:0]  next_bin,
    input  logic [15:0] next_peak,
    input  logic [6:0]  next_counter,
    input  logic        next_seven,
    input  logic [1:0]  next_track,
    input  logic        next_nibble_valid,
    input  logic [3:0]  next_nibble,
    input  logic        next_header_done,

    output logic [1:0]  state,
    output logic [8:0]  first,
    output logic [2:0]  bin,
    output logic [15:0] peak,
    output logic [6:0]  counter,
    output logic        seven,
    output logic [1:0]  track,
    output logic        nibble_valid,
    output logic [3:0]  nibble,
    output logic        header_done
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 2'd0;
        end else if (load) begin
            state <= next_state;
        end
    end

    // fields below are read only while the state is not idle
    always_ff @(posedge clk) begin
        if (load) begin
            first <= next_first;
            counter <= next_counter;
            seven <= next_seven;
            track <= next_track;
            nibble_valid <= next_nibble_valid;
            nibble <= next_nibble;
            header_done <= next_header_done;
        end
    end

    always_ff @(posedge clk) begin
        if (begin_frame) begin
            bin <= next_bin;
            peak <= next_peak;
        end
    end

endmodule
