// ----------------------------------------------------------------------------
// eco1_patch.sv : logic that ECO 1 adds to the released chip
// ----------------------------------------------------------------------------

// The patched RTL's two new units, with ports on the released chip's nets.
// The ECO stage synthesizes this module alone and connects its netlist to
// those nets; the equivalence check then proves the patched layout against
// the synthesis of the whole patched RTL.
module eco1_patch (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       capture_reset,
    input  logic       capture_released,
    input  logic       capture_enable,
    input  logic       smp_valid,
    input  logic [2:0] smp_channel,
    input  logic [8:0] smp_tag,
    input  logic       job_active,
    input  logic       job_finished,
    input  logic [8:0] sel_first,
    input  logic [8:0] window_end,
    input  logic [8:0] sel_first_next,
    input  logic       job_cancel_next,
    input  logic       record_type_2,
    input  logic       record_payload_0,
    output logic [8:0] sel_first_d,
    output logic       job_cancel_d,
    output logic       frame_type_2
);

    logic       brk_valid;
    logic [8:0] brk_tag;
    logic [8:0] brk_first_age;
    logic [8:0] brk_last_age;
    logic       cancel;
    logic [8:0] abandon_start;

    capture_break u_capture_break (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .capture_reset    (capture_reset),
        .capture_in_reset (!capture_released),
        .capture_enable   (capture_enable),
        .smp_valid        (smp_valid),
        .smp_channel      (smp_channel),
        .smp_tag          (smp_tag),
        .brk_valid        (brk_valid),
        .brk_tag          (brk_tag),
        .brk_first_age    (brk_first_age),
        .brk_last_age     (brk_last_age)
    );

    break_check u_break_check (
        .job_active    (job_active),
        .job_finished  (job_finished),
        .window_start  (sel_first),
        .window_end    (window_end),
        .brk_valid     (brk_valid),
        .brk_tag       (brk_tag),
        .brk_first_age (brk_first_age),
        .brk_last_age  (brk_last_age),
        .cancel        (cancel),
        .abandon_start (abandon_start)
    );

    // the released D inputs of the scheduler's window start and job cancel
    assign sel_first_d  = cancel ? abandon_start : sel_first_next;
    assign job_cancel_d = job_cancel_next || cancel;

    // Bit 2 of the record type (END is type 4) as the record FIFO's frame
    // count reads it: an END counts only with payload 0x01
    assign frame_type_2 = record_type_2 && record_payload_0;

endmodule
