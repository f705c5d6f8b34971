// ----------------------------------------------------------------------------
// capture_lockstep_tb.sv : capture and its FIFO against release 1.1
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module capture_lockstep_tb;

    // core_clk at 8.334 ns, so that its edges lie on whole picoseconds
    localparam int CORE_HALF_PS = 4167;

    logic        core_clk = 1'b0;
    logic        adc_free = 1'b0;
    logic        adc_clk;
    logic        same_clock = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic        read_rst_n = 1'b0;
    logic [9:0]  adc_data_i = 10'd0;
    logic [9:0]  adc_data_q = 10'd0;
    logic        capture_enable = 1'b0;
    logic        fifo_rd = 1'b0;

    logic [4:0]  release_fifo_count;
    logic [19:0] release_fifo_rdata;
    logic        release_overflow;
    logic [4:0]  new_fifo_count;
    logic [19:0] new_fifo_rdata;
    logic        new_overflow;

    // In test mode the write side runs on core_clk, as the chip's clock mux
    // gives it.
    assign adc_clk = same_clock ? core_clk : adc_free;

    capture_release u_release (
        .adc_clk        (adc_clk),
        .adc_rst_n      (adc_rst_n),
        .core_clk       (core_clk),
        .read_rst_n     (read_rst_n),
        .adc_data_i     (adc_data_i),
        .adc_data_q     (adc_data_q),
        .capture_enable (capture_enable),
        .fifo_count     (release_fifo_count),
        .fifo_rd        (fifo_rd),
        .fifo_rdata     (release_fifo_rdata),
        .overflow       (release_overflow)
    );

    capture u_new (
        .adc_clk        (adc_clk),
        .adc_rst_n      (adc_rst_n),
        .core_clk       (core_clk),
        .read_rst_n     (read_rst_n),
        .scan_en        (1'b0),
        .adc_data_i     (adc_data_i),
        .adc_data_q     (adc_data_q),
        .capture_enable (capture_enable),
        .fifo_count     (new_fifo_count),
        .fifo_rd        (fifo_rd),
        .fifo_rdata     (new_fifo_rdata),
        .overflow       (new_overflow)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        forever begin
            #(CORE_HALF_PS * 1ps);
            core_clk = ~core_clk;
        end
    end

    // The ADC clock's half period is set by the phase of the run, in steps of
    // 1 ps. An edge that would fall within 0.2 ns of a core edge is moved by
    // 0.3 ns, so that both designs are compared clear of every edge.
    int adc_half_ps = 12500;

    function automatic bit near_core_edge(input longint at_ps);
        longint offset;
        offset = at_ps % longint'(CORE_HALF_PS);
        return offset < 250 || offset > longint'(CORE_HALF_PS) - 250;
    endfunction

    initial begin
        longint now_ps;
        now_ps = 0;
        forever begin
            longint step_ps;
            step_ps = longint'(adc_half_ps) + longint'($urandom_range(40)) - 20;
            if (near_core_edge(now_ps + step_ps)) begin
                step_ps += 300;
            end
            #(step_ps * 1ps);
            now_ps += step_ps;
            adc_free = ~adc_free;
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    longint clocks = 0;
    longint adc_clocks = 0;
    longint mismatches = 0;
    longint pops = 0;
    longint full_clocks = 0;
    longint empty_clocks = 0;
    longint overflows = 0;
    longint resets = 0;
    longint test_clocks = 0;

    task automatic compare(input string where);
        if ({release_fifo_count, release_fifo_rdata, release_overflow} !== {new_fifo_count, new_fifo_rdata, new_overflow}) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("MISMATCH %s, core clock %0d: release count %0d data %h overflow %b, new count %0d data %h overflow %b",
                         where, clocks, release_fifo_count, release_fifo_rdata, release_overflow,
                         new_fifo_count, new_fifo_rdata, new_overflow);
            end
        end
    endtask

    // Every clock of either domain, in its low half
    always @(negedge core_clk) begin
        clocks++;
        #0.05;
        compare("core clock");
        if (read_rst_n) begin
            pops += longint'(fifo_rd);
            full_clocks += longint'(release_fifo_count == 5'd16);
            empty_clocks += longint'(release_fifo_count == 5'd0);
            overflows += longint'(release_overflow);
            test_clocks += longint'(same_clock);
        end
    end

    always @(negedge adc_clk) begin
        adc_clocks++;
        #0.05;
        compare("adc clock");
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int read_percent = 30;
    int enable_percent = 100;
    bit burst_reads = 1'b0;
    int burst_left = 0;

    // ADC words change after each ADC edge
    always @(posedge adc_clk) begin
        #1.0;
        adc_data_i = 10'($urandom);
        adc_data_q = 10'($urandom);
    end

    // The reader pops only while a word is counted. In burst phases it waits
    // for eight words and then takes them in consecutive clocks, as the
    // channelizer does.
    always @(posedge core_clk) begin
        #1.0;
        fifo_rd = 1'b0;
        if (read_rst_n && release_fifo_count != 5'd0) begin
            if (burst_reads) begin
                if (burst_left == 0 && release_fifo_count >= 5'd8 && $urandom_range(99) < read_percent) begin
                    burst_left = 8;
                end
                if (burst_left > 0) begin
                    fifo_rd = 1'b1;
                    burst_left--;
                end
            end else begin
                fifo_rd = $urandom_range(99) < read_percent;
            end
        end
        if ($urandom_range(9999) < 3) begin
            capture_enable = $urandom_range(99) < enable_percent;
        end
    end

    // A capture reset clears both sides: the read side is held from a core
    // clock, the write side is reset at once and released on an ADC edge, and
    // the read side is released two core clocks after that, as the chip's
    // clock and reset unit does. A chip reset asserts both at a random time.
    task automatic capture_reset(input bit chip, input bit change_clock);
        int length;
        if (chip) begin
            #(1ps * $urandom_range(8000));
        end else begin
            @(posedge core_clk);
            #1.0;
        end
        read_rst_n = 1'b0;
        adc_rst_n = 1'b0;
        resets++;
        burst_left = 0;
        length = $urandom_range(40, 16);
        repeat (length) @(posedge core_clk);
        if (change_clock) begin
            same_clock = $urandom_range(4) == 0;
            adc_half_ps = ($urandom_range(3) == 0) ? $urandom_range(12000, 5000) : $urandom_range(13000, 12000);
            repeat (4) @(posedge core_clk);
        end
        repeat (2) @(posedge adc_clk);
        #1.0;
        adc_rst_n = 1'b1;
        repeat ($urandom_range(4, 2)) @(posedge core_clk);
        #1.0;
        read_rst_n = 1'b1;
    endtask

    // Phases of random read rates and clock ratios
    initial begin
        repeat (3) @(posedge core_clk);
        #1.0;
        adc_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        #1.0;
        read_rst_n = 1'b1;
        capture_enable = 1'b1;
        forever begin
            read_percent = $urandom_range(100);
            burst_reads = $urandom_range(1) == 1;
            enable_percent = ($urandom_range(3) == 0) ? 50 : 100;
            repeat ($urandom_range(8000, 200)) @(posedge core_clk);
            case ($urandom_range(5))
                0: capture_reset(1'b1, 1'b1);
                1: capture_reset(1'b0, 1'b1);
                2: capture_reset(1'b0, 1'b0);
                default: ;
            endcase
        end
    end

    longint limit = 1000000;

    initial begin
        void'($value$plusargs("clocks=%d", limit));
        wait (clocks >= limit && adc_clocks >= limit);
        $display("capture: %0d core clocks, %0d adc clocks, %0d pops, %0d clocks full, %0d empty, %0d overflows, %0d resets, %0d clocks on one clock, %0d mismatches",
                 clocks, adc_clocks, pops, full_clocks, empty_clocks, overflows, resets, test_clocks, mismatches);
        if (mismatches == 0 && pops > 0 && full_clocks > 0 && overflows > 0 && resets > 0 && test_clocks > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
