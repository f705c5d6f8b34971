// ----------------------------------------------------------------------------
// dwell_control.sv : symbol boundaries, dwell count and task flags
// ----------------------------------------------------------------------------
module dwell_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       cfg_enable,
    input  logic [1:0] cfg_dwell,
    input  logic [7:0] cfg_channel_mask,
    input  logic       smp_valid,
    input  logic [2:0] smp_channel,
    input  logic [8:0] smp_tag,
    output logic       create,
    output logic       first,
    output logic       last
);

    logic       seen;
    logic [2:0] symbol_tag;
    logic       active;
    logic [1:0] symbol;
    logic [1:0] dwell_last;
    logic [7:0] mask;

    logic       boundary;
    logic       restart;
    logic       at_first;
    logic       at_last;
    logic       before_last;
    logic       next_active;
    logic [7:0] next_mask;

    // boundary on the first sample of a new symbol; after reset, only on
    // channel 0, which starts a tag's sample group, so that the first dwell
    // never starts on a group that lost samples to the reset
    assign boundary = smp_valid && (smp_tag[5:0] == 6'd0) &&
                      (seen ? (smp_tag[8:6] != symbol_tag) : (smp_channel == 3'd0));
    assign restart = boundary && (!active || at_last);

    // position in the dwell, from the registers alone
    assign at_first = (symbol == 2'd0);
    assign at_last = (symbol == dwell_last);
    assign before_last = (symbol + 2'd1 == dwell_last);

    // dwell length and mask are taken at each dwell start
    assign next_active = cfg_enable && (active || boundary);
    assign next_mask = restart ? cfg_channel_mask : mask;

    assign create = smp_valid && next_active && next_mask[smp_channel];
    assign first = restart || (!boundary && at_first);
    assign last = restart ? (cfg_dwell == 2'd0) : (boundary ? before_last : at_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen <= 1'b0;
            symbol_tag <= 3'd0;
            active <= 1'b0;
            symbol <= 2'd0;
            dwell_last <= 2'd0;
            mask <= 8'd0;
        end else begin
            if (boundary) begin
                seen <= 1'b1;
                symbol_tag <= smp_tag[8:6];
            end
            active <= next_active;
            if (restart) begin
                symbol <= 2'd0;
                dwell_last <= cfg_dwell;
                mask <= cfg_channel_mask;
            end else if (boundary) begin
                symbol <= symbol + 2'd1;
            end
        end
    end

endmodule
