// ----------------------------------------------------------------------------
// register_file_lockstep_tb.sv : register file against release 1.1
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module register_file_lockstep_tb;

    localparam real PERIOD_NS = 8.333;

    // The ring brings one access per frame of at least 128 ring clocks, and
    // ring_clk is never faster than core_clk. Accesses here come at least 17
    // clocks apart, one more than the longest soft reset a write starts.
    localparam int ACCESS_SPACING = 17;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_request = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_address = 8'h00;
    logic [31:0] reg_wdata = 32'h0;
    logic [3:0]  unit_in_reset = 4'h0;
    logic [31:0] hyp_count = 32'h0;
    logic        det_valid = 1'b0;
    logic [2:0]  det_channel = 3'd0;
    logic [8:0]  det_tag = 9'd0;
    logic [2:0]  det_bin = 3'd0;
    logic [15:0] det_peak = 16'd0;
    logic [15:0] det_mean = 16'd0;
    logic        detect_ignored = 1'b0;
    logic        false_alarm = 1'b0;
    logic        frame_queued = 1'b0;
    logic        task_overflow = 1'b0;
    logic        record_dropped = 1'b0;
    logic        capture_overflow = 1'b0;
    logic [15:0] context_state = 16'h0;

    // outputs of both, in one vector each:
    // rdata, error, four enables, mask, dwell, shift, floor, ratio, resets, irq
    logic [31:0] release_rdata;
    logic        release_error;
    logic [3:0]  release_enables;
    logic [7:0]  release_mask;
    logic [1:0]  release_dwell;
    logic [2:0]  release_shift;
    logic [15:0] release_floor;
    logic [7:0]  release_ratio;
    logic [3:0]  release_soft_reset;
    logic        release_irq;
    logic [31:0] new_rdata;
    logic        new_error;
    logic [3:0]  new_enables;
    logic [7:0]  new_mask;
    logic [1:0]  new_dwell;
    logic [2:0]  new_shift;
    logic [15:0] new_floor;
    logic [7:0]  new_ratio;
    logic [3:0]  new_soft_reset;
    logic        new_irq;

    register_file_release u_release (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_request      (reg_request),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (release_rdata),
        .reg_error        (release_error),
        .capture_enable   (release_enables[0]),
        .search_enable    (release_enables[1]),
        .despread_enable  (release_enables[2]),
        .output_enable    (release_enables[3]),
        .channel_mask     (release_mask),
        .dwell            (release_dwell),
        .window_shift     (release_shift),
        .detect_floor     (release_floor),
        .detect_ratio     (release_ratio),
        .soft_reset       (release_soft_reset),
        .unit_in_reset    (unit_in_reset),
        .hyp_count        (hyp_count),
        .det_valid        (det_valid),
        .det_channel      (det_channel),
        .det_tag          (det_tag),
        .det_bin          (det_bin),
        .det_peak         (det_peak),
        .det_mean         (det_mean),
        .detect_ignored   (detect_ignored),
        .false_alarm      (false_alarm),
        .frame_queued     (frame_queued),
        .task_overflow    (task_overflow),
        .record_dropped   (record_dropped),
        .capture_overflow (capture_overflow),
        .context_state    (context_state),
        .irq              (release_irq)
    );

    register_file u_new (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .reg_request      (reg_request),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (new_rdata),
        .reg_error        (new_error),
        .capture_enable   (new_enables[0]),
        .search_enable    (new_enables[1]),
        .despread_enable  (new_enables[2]),
        .output_enable    (new_enables[3]),
        .channel_mask     (new_mask),
        .dwell            (new_dwell),
        .window_shift     (new_shift),
        .detect_floor     (new_floor),
        .detect_ratio     (new_ratio),
        .soft_reset       (new_soft_reset),
        .unit_in_reset    (unit_in_reset),
        .hyp_count        (hyp_count),
        .det_valid        (det_valid),
        .det_channel      (det_channel),
        .det_tag          (det_tag),
        .det_bin          (det_bin),
        .det_peak         (det_peak),
        .det_mean         (det_mean),
        .detect_ignored   (detect_ignored),
        .false_alarm      (false_alarm),
        .frame_queued     (frame_queued),
        .task_overflow    (task_overflow),
        .record_dropped   (record_dropped),
        .capture_overflow (capture_overflow),
        .context_state    (context_state),
        .irq              (new_irq)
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

    longint clocks = 0;
    longint mismatches = 0;
    longint accesses = 0;
    longint reset_writes = 0;
    longint soft_reset_clocks = 0;
    longint saturated_clocks = 0;
    longint irq_clocks = 0;
    longint chip_resets = 0;

    always @(negedge clk) begin
        clocks++;
        if ({release_rdata, release_error, release_enables, release_mask, release_dwell, release_shift,
             release_floor, release_ratio, release_soft_reset, release_irq}
            !== {new_rdata, new_error, new_enables, new_mask, new_dwell, new_shift,
                 new_floor, new_ratio, new_soft_reset, new_irq}) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("MISMATCH clock %0d: release rdata %h error %b enables %h mask %h dwell %0d shift %0d floor %h ratio %h resets %h irq %b",
                         clocks, release_rdata, release_error, release_enables, release_mask, release_dwell,
                         release_shift, release_floor, release_ratio, release_soft_reset, release_irq);
                $display("                          new rdata %h error %b enables %h mask %h dwell %0d shift %0d floor %h ratio %h resets %h irq %b",
                         new_rdata, new_error, new_enables, new_mask, new_dwell, new_shift, new_floor, new_ratio,
                         new_soft_reset, new_irq);
            end
        end
        if (rst_n) begin
            soft_reset_clocks += longint'(release_soft_reset != 4'h0);
            saturated_clocks += longint'(reg_address[3:0] >= 4'h6 && reg_address[3:0] <= 4'h9
                                         && (release_rdata[15:0] == 16'hFFFF || release_rdata[31:16] == 16'hFFFF));
            irq_clocks += longint'(release_irq);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int event_percent = 10;
    bit clear_counters = 1'b1;
    bit access_pending = 1'b0;
    int since_access = 0;

    // An access: the fields change one clock ahead of the request, as the ring
    // port's request flops give them. Counter registers are left alone in the
    // phases that let the counters saturate.
    task automatic next_access();
        int pick;
        pick = $urandom_range(99);
        reg_write = $urandom_range(2) != 0;
        if (pick < 10) begin
            reg_address = 8'($urandom);
        end else if (pick < 30) begin
            reg_address = 8'h02;
        end else begin
            reg_address = 8'($urandom_range(15));
        end
        if (!clear_counters && reg_address >= 8'h06 && reg_address <= 8'h09) begin
            reg_write = 1'b0;
        end
        reg_wdata = $urandom;
        if ($urandom_range(3) == 0) begin
            reg_wdata = reg_wdata & 32'h0000_000F;
        end
        reset_writes += longint'(reg_write && reg_address == 8'h02);
    endtask

    // The units' reset state follows the soft resets as the chip's reset
    // stages give it: one clock later for search, despreader and output, and
    // the capture for a random time longer.
    int capture_hold = 0;

    always @(posedge clk) begin
        #1.0;
        reg_request = 1'b0;
        since_access++;
        if (access_pending) begin
            reg_request = 1'b1;
            access_pending = 1'b0;
            since_access = 0;
            accesses++;
        end else if (since_access >= ACCESS_SPACING - 1 && $urandom_range(99) < 10) begin
            next_access();
            access_pending = 1'b1;
        end else if ($urandom_range(999) == 0) begin
            reg_address = 8'($urandom_range(15));
        end

        hyp_count = ($urandom_range(9) == 0) ? $urandom : hyp_count;
        det_valid = $urandom_range(99) < event_percent;
        det_channel = 3'($urandom);
        det_tag = 9'($urandom);
        det_bin = 3'($urandom);
        det_peak = 16'($urandom);
        det_mean = 16'($urandom);
        detect_ignored = $urandom_range(99) < event_percent;
        false_alarm = $urandom_range(99) < event_percent;
        frame_queued = $urandom_range(99) < event_percent;
        task_overflow = $urandom_range(99) < event_percent;
        record_dropped = $urandom_range(99) < event_percent;
        capture_overflow = $urandom_range(99) < event_percent;
        context_state = ($urandom_range(99) == 0) ? 16'($urandom) : context_state;

        if (release_soft_reset[0]) begin
            capture_hold = $urandom_range(30, 2);
        end else if (capture_hold > 0) begin
            capture_hold--;
        end
        unit_in_reset[3:1] = release_soft_reset[3:1];
        unit_in_reset[0] = release_soft_reset[0] || capture_hold > 0;
    end

    // Phases: event rates from none to every clock, and long stretches
    // without a clearing write so that the counters saturate
    initial begin
        repeat (3) @(posedge clk);
        #2.0;
        rst_n = 1'b1;
        forever begin
            event_percent = ($urandom_range(3) == 0) ? 100 : $urandom_range(60);
            clear_counters = $urandom_range(2) != 0;
            repeat (clear_counters ? $urandom_range(20000, 500) : $urandom_range(150000, 70000)) @(posedge clk);
            if ($urandom_range(1) == 0) begin
                #1.0;
                repeat ($urandom_range(10)) #0.5;
                rst_n = 1'b0;
                chip_resets++;
                repeat ($urandom_range(5, 1)) @(posedge clk);
                #2.0;
                rst_n = 1'b1;
            end
        end
    end

    longint limit = 1000000;

    initial begin
        void'($value$plusargs("clocks=%d", limit));
        wait (clocks >= limit);
        $display("register_file: %0d clocks, %0d accesses, %0d reset writes, %0d clocks in soft reset, %0d clocks reading a saturated counter, %0d clocks of irq, %0d chip resets, %0d mismatches",
                 clocks, accesses, reset_writes, soft_reset_clocks, saturated_clocks, irq_clocks, chip_resets, mismatches);
        if (mismatches == 0 && accesses > 0 && soft_reset_clocks > 0 && saturated_clocks > 0 && irq_clocks > 0
            && chip_resets > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
