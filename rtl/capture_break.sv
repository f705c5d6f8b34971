// ----------------------------------------------------------------------------
// capture_break.sv : breaks in the sample stream and their region
// ----------------------------------------------------------------------------

// A break is marked when capture stops while it runs in functional mode (a
// CAPTURE reset, or CAPTURE_EN cleared) and then resumes. Its region starts
// at the first tag that the channelizer produces after capture resumes, and
// covers that tag and the seven after it, which still hold words from before
// the break. The region is kept as ages in tags, counted from the newest tag
// of the sample stream: the age of its first tag, which saturates at 511,
// and the age of the first tag of its last break. A break within one
// history turn of the last one extends the region and never moves its first
// tag; the region is cleared 512 tags after its last break.
module capture_break (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       capture_reset,
    input  logic       capture_in_reset,
    input  logic       capture_enable,
    input  logic       smp_valid,
    input  logic [2:0] smp_channel,
    input  logic [8:0] smp_tag,
    output logic       brk_valid,
    output logic [8:0] brk_tag,
    output logic [8:0] brk_first_age,
    output logic [8:0] brk_last_age
);

    logic enabled;
    logic pending;
    logic stop;
    logic running;
    logic tick;
    logic mark;

    // capture stops while it runs, in functional mode only
    assign stop = !test_mode && enabled && (capture_reset || !capture_enable);
    // capture runs again: enabled, with no CAPTURE reset requested or held
    assign running = capture_enable && !capture_reset && !capture_in_reset;
    // the first sample of every tag is channel 0
    assign tick = smp_valid && smp_channel == 3'd0;
    assign mark = !test_mode && pending && running && smp_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            pending <= 1'b0;
            brk_valid <= 1'b0;
            brk_tag <= 9'd0;
            brk_first_age <= 9'd0;
            brk_last_age <= 9'd0;
        end else begin
            enabled <= capture_enable;
            if (stop) begin
                pending <= 1'b1;
            end else if (mark) begin
                pending <= 1'b0;
            end
            if (tick) begin
                brk_tag <= smp_tag;
            end
            if (mark) begin
                brk_valid <= 1'b1;
                brk_last_age <= 9'd0;
                if (!brk_valid) begin
                    brk_first_age <= 9'd0;
                end else if (tick && brk_first_age != 9'd511) begin
                    brk_first_age <= brk_first_age + 9'd1;
                end
            end else if (tick && brk_valid) begin
                if (brk_first_age != 9'd511) begin
                    brk_first_age <= brk_first_age + 9'd1;
                end
                brk_last_age <= brk_last_age + 9'd1;
                if (brk_last_age == 9'd511) begin
                    brk_valid <= 1'b0;
                end
            end
        end
    end

endmodule
