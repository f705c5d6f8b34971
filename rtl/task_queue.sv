// ----------------------------------------------------------------------------
// task_queue.sv : sixteen-entry task FIFO, oldest first
// ----------------------------------------------------------------------------
module task_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [13:0] push_task,
    input  logic        pop,
    output logic [13:0] head,
    output logic        empty
);

    logic [13:0] entry [16];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic        full;

    assign head = entry[read_pointer];
    assign empty = (write_pointer == read_pointer) && !full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            full <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (push && !pop) begin
                full <= (write_pointer + 4'd1 == read_pointer);
            end else if (pop && !push) begin
                full <= 1'b0;
            end
        end
    end

    // payload guarded by the pointers, one clock gate per entry
    for (genvar e = 0; e < 16; e++) begin : g_entry
        logic        entry_clk;
        logic [13:0] entry_task;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == 4'(e))),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_task <= push_task;
        end

        assign entry[e] = entry_task;
    end

    // two tasks per channel at most
    assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && full));

endmodule
