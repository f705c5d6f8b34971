// ----------------------------------------------------------------------------
// break_check.sv : a job whose window meets a break region is cancelled
// ----------------------------------------------------------------------------

// Watches the window of the job that the symbol engine runs. When it holds a
// sample of the break region, the job is cancelled, so that its symbol is
// discarded, and the scheduler's copy of the window start takes a start with
// a lag of 410, inside the abandon band. Once the job ends, the scheduler
// abandons the context as one that has fallen behind. A job's lag grows by a
// few samples while it runs, so real windows stay below 400 and the copy,
// once set, is not taken again. Ages count from the newest tag of the
// sample stream: the newest sample of the window has age
// (brk_tag - window_end - 64) + lag, and the region holds ages
// brk_last_age - 7 to brk_first_age.
module break_check (
    input  logic       job_active,
    input  logic       job_finished,
    input  logic [8:0] window_start,
    input  logic [8:0] window_end,
    input  logic       brk_valid,
    input  logic [8:0] brk_tag,
    input  logic [8:0] brk_first_age,
    input  logic [8:0] brk_last_age,
    output logic       cancel,
    output logic [8:0] abandon_start
);

    localparam logic [8:0] LAG_RUNNING = 9'd400;
    localparam logic [8:0] LAG_ABANDON = 9'd410;
    // 64 samples of the window ahead of its newest, 7 tags of the region
    // after its last break's first tag
    localparam logic [9:0] REGION_REACH = 10'd71;

    logic [8:0] lag;
    logic [9:0] age;
    logic       running;
    logic       hit;

    assign lag = window_end - window_start;
    assign running = job_active && !job_finished && lag < LAG_RUNNING;
    assign age = {1'b0, brk_tag - window_end - 9'd64} + {1'b0, lag};
    assign hit = brk_valid && age <= {1'b0, brk_first_age} && age + REGION_REACH >= {1'b0, brk_last_age};
    assign cancel = running && hit;
    assign abandon_start = window_end - LAG_ABANDON;

endmodule
