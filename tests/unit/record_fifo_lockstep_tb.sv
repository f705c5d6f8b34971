// ----------------------------------------------------------------------------
// record_fifo_lockstep_tb.sv : record FIFO against release 1.1, clock for clock
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module record_fifo_lockstep_tb;

    localparam real PERIOD_NS = 8.333;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rec_valid = 1'b0;
    logic [2:0]  rec_count = 3'd2;
    logic [47:0] rec_bytes = 48'h0;
    logic        byte_pop = 1'b0;

    logic        release_rec_ready;
    logic        release_rec_dropped;
    logic        release_frame_queued;
    logic        release_byte_valid;
    logic [7:0]  release_byte_data;
    logic        release_byte_last;
    logic        new_rec_ready;
    logic        new_rec_dropped;
    logic        new_frame_queued;
    logic        new_byte_valid;
    logic [7:0]  new_byte_data;
    logic        new_byte_last;

    record_fifo_release u_release (
        .clk          (clk),
        .rst_n        (rst_n),
        .rec_valid    (rec_valid),
        .rec_count    (rec_count),
        .rec_bytes    (rec_bytes),
        .rec_ready    (release_rec_ready),
        .rec_dropped  (release_rec_dropped),
        .frame_queued (release_frame_queued),
        .byte_valid   (release_byte_valid),
        .byte_data    (release_byte_data),
        .byte_last    (release_byte_last),
        .byte_pop     (byte_pop)
    );

    record_fifo u_new (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .rec_valid    (rec_valid),
        .rec_count    (rec_count),
        .rec_bytes    (rec_bytes),
        .rec_ready    (new_rec_ready),
        .rec_dropped  (new_rec_dropped),
        .frame_queued (new_frame_queued),
        .byte_valid   (new_byte_valid),
        .byte_data    (new_byte_data),
        .byte_last    (new_byte_last),
        .byte_pop     (byte_pop)
    );

    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    // Outputs are compared in the second half of every clock, once the inputs
    // driven after the rising edge have settled.
    longint clocks = 0;
    longint mismatches = 0;
    longint pushes = 0;
    longint drops = 0;
    longint pops = 0;
    longint full_clocks = 0;
    longint empty_clocks = 0;
    longint resets = 0;

    always @(negedge clk) begin
        clocks++;
        if ({release_rec_ready, release_rec_dropped, release_frame_queued, release_byte_valid,
             release_byte_data, release_byte_last}
            !== {new_rec_ready, new_rec_dropped, new_frame_queued, new_byte_valid, new_byte_data, new_byte_last}) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("MISMATCH clock %0d: release ready %b dropped %b queued %b valid %b data %h last %b, new ready %b dropped %b queued %b valid %b data %h last %b",
                         clocks, release_rec_ready, release_rec_dropped, release_frame_queued, release_byte_valid,
                         release_byte_data, release_byte_last, new_rec_ready, new_rec_dropped, new_frame_queued,
                         new_byte_valid, new_byte_data, new_byte_last);
            end
        end
        if (rst_n) begin
            pushes += longint'(rec_valid && !release_rec_dropped);
            drops += longint'(release_rec_dropped);
            pops += longint'(byte_pop);
            full_clocks += longint'(!release_rec_ready);
            empty_clocks += longint'(!release_byte_valid);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // A record of two or six bytes, zero above its last byte, and now and
    // then any other count of bytes. The header's type field is END with
    // payload 0x01 in a share of them, so that frame_queued is exercised.
    task automatic new_record();
        int pick;
        logic [47:0] bytes;
        pick = $urandom_range(99);
        bytes = 48'({$urandom, $urandom});
        if (pick < 5) begin
            rec_count = 3'($urandom_range(7));
        end else if (pick < 40) begin
            rec_count = 3'd6;
        end else begin
            rec_count = 3'd2;
        end
        if ($urandom_range(3) == 0) begin
            bytes[7:4] = 4'd4;
            bytes[15:8] = 8'($urandom_range(1));
        end
        for (int k = 0; k < 6; k++) begin
            if (k >= int'(rec_count)) begin
                bytes[8 * k +: 8] = 8'h00;
            end
        end
        rec_bytes = bytes;
    endtask

    int push_percent = 50;
    int pop_percent = 50;
    int reset_percent = 0;
    int phase_left = 0;

    // Traffic runs in phases of random rates: a slow reader fills the FIFO
    // and drops records, a fast one keeps it empty. A pop is asked only while
    // a byte is held, since the FIFO's protocol forbids a pop when empty.
    always @(posedge clk) begin
        #1.0;
        if (phase_left == 0) begin
            phase_left = $urandom_range(20000, 200);
            push_percent = $urandom_range(100);
            pop_percent = $urandom_range(100);
            reset_percent = ($urandom_range(3) == 0) ? 1 : 0;
        end
        phase_left--;
        rec_valid = $urandom_range(99) < push_percent;
        new_record();
        byte_pop = release_byte_valid && ($urandom_range(99) < pop_percent);
    end

    // Resets, asserted between edges as a soft reset's stage flop does not,
    // and released a few clocks later.
    initial begin
        int length;
        repeat (3) @(posedge clk);
        #2.0;
        rst_n = 1'b1;
        forever begin
            @(posedge clk);
            if (reset_percent > 0 && $urandom_range(999) < 5) begin
                #1.5;
                repeat ($urandom_range(50)) #0.1;
                rst_n = 1'b0;
                resets++;
                length = $urandom_range(20, 1);
                repeat (length) @(posedge clk);
                #2.0;
                rst_n = 1'b1;
            end
        end
    end

    longint limit = 1000000;

    initial begin
        void'($value$plusargs("clocks=%d", limit));
        wait (clocks >= limit);
        $display("record_fifo: %0d clocks, %0d records taken, %0d dropped, %0d bytes popped, %0d clocks full, %0d empty, %0d resets, %0d mismatches",
                 clocks, pushes, drops, pops, full_clocks, empty_clocks, resets, mismatches);
        if (mismatches == 0 && pushes > 0 && drops > 0 && pops > 0 && resets > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
