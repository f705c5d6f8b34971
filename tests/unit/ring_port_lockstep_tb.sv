// ----------------------------------------------------------------------------
// ring_port_lockstep_tb.sv : ring port against release 1.1, clock for clock
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module ring_port_lockstep_tb;

    // core_clk at 8.334 ns, so that its edges lie on whole picoseconds
    localparam int CORE_HALF_PS = 4167;

    logic        core_clk = 1'b0;
    logic        ring_free = 1'b0;
    logic        ring_clk;
    logic        same_clock = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ring_in = 1'b1;
    logic [31:0] reg_rdata = 32'h0;
    logic        reg_error = 1'b0;

    logic        release_ring_out;
    logic        release_reg_request;
    logic        release_reg_write;
    logic [7:0]  release_reg_address;
    logic [31:0] release_reg_wdata;
    logic        new_ring_out;
    logic        new_reg_request;
    logic        new_reg_write;
    logic [7:0]  new_reg_address;
    logic [31:0] new_reg_wdata;

    // In test mode the ring logic runs on core_clk, as the chip's clock mux
    // gives it.
    assign ring_clk = same_clock ? core_clk : ring_free;

    ring_port_release u_release (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_in     (ring_in),
        .ring_out    (release_ring_out),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .reg_request (release_reg_request),
        .reg_write   (release_reg_write),
        .reg_address (release_reg_address),
        .reg_wdata   (release_reg_wdata),
        .reg_rdata   (reg_rdata),
        .reg_error   (reg_error)
    );

    ring_port u_new (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_in     (ring_in),
        .ring_out    (new_ring_out),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .scan_en     (1'b0),
        .reg_request (new_reg_request),
        .reg_write   (new_reg_write),
        .reg_address (new_reg_address),
        .reg_wdata   (new_reg_wdata),
        .reg_rdata   (reg_rdata),
        .reg_error   (reg_error)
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

    // The ring clock's half period is set by the phase of the run. An edge
    // that would fall within 0.2 ns of a core edge is moved by 0.3 ns, so
    // that both designs are compared clear of every edge.
    int ring_half_ps = 50000;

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
            step_ps = longint'(ring_half_ps) + longint'($urandom_range(40)) - 20;
            if (near_core_edge(now_ps + step_ps)) begin
                step_ps += 300;
            end
            #(step_ps * 1ps);
            now_ps += step_ps;
            ring_free = ~ring_free;
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    longint clocks = 0;
    longint ring_clocks = 0;
    longint mismatches = 0;
    longint frames = 0;
    longint requests = 0;
    longint answered = 0;
    longint resets = 0;
    longint test_clocks = 0;

    task automatic compare(input string where);
        if ({release_ring_out, release_reg_request, release_reg_write, release_reg_address, release_reg_wdata}
            !== {new_ring_out, new_reg_request, new_reg_write, new_reg_address, new_reg_wdata}) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("MISMATCH %s, core clock %0d: release out %b request %b write %b address %h data %h, new out %b request %b write %b address %h data %h",
                         where, clocks, release_ring_out, release_reg_request, release_reg_write, release_reg_address,
                         release_reg_wdata, new_ring_out, new_reg_request, new_reg_write, new_reg_address, new_reg_wdata);
            end
        end
    endtask

    always @(negedge core_clk) begin
        clocks++;
        #0.05;
        compare("core clock");
        requests += longint'(release_reg_request);
        test_clocks += longint'(same_clock);
    end

    always @(negedge ring_clk) begin
        ring_clocks++;
        #0.05;
        compare("ring clock");
    end

    // A frame is answered when it leaves with status 01 or 10
    int          out_bits = -1;
    logic [62:0] out_frame;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_bits = -1;
        end else if (out_bits < 0) begin
            if (!release_ring_out) begin
                out_bits = 0;
            end
        end else begin
            out_frame = {out_frame[61:0], release_ring_out};
            out_bits++;
            if (out_bits == 63) begin
                if (out_frame[17:16] == 2'b01 || out_frame[17:16] == 2'b10) begin
                    answered++;
                end
                out_bits = -1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
        return {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? 16'h1021 : 16'h0000);
    endfunction

    // One frame with a random hop, mostly to this part, a register address,
    // mostly mapped, status 00 as a host sends it, and the right CRC; now and
    // then a wrong CRC, a status already set, or a frame cut short.
    task automatic send_frame();
        logic [62:0] bits;
        logic [15:0] crc;
        int hop;
        int last_bit;
        int pick;
        pick = $urandom_range(99);
        hop = (pick < 70) ? 0 : (pick < 90) ? $urandom_range(3) : $urandom_range(15);
        bits[62:59] = 4'(hop);
        bits[58] = $urandom_range(1) == 1;
        bits[57:50] = ($urandom_range(9) == 0) ? 8'($urandom) : 8'($urandom_range(15));
        bits[49:18] = $urandom;
        bits[17:16] = ($urandom_range(9) == 0) ? 2'($urandom_range(3)) : 2'b00;
        crc = 16'hFFFF;
        for (int k = 62; k >= 16; k--) begin
            crc = crc_step(crc, bits[k]);
        end
        bits[15:0] = crc;
        if ($urandom_range(19) == 0) begin
            pick = $urandom_range(62);
            bits[pick] = !bits[pick];
        end
        last_bit = ($urandom_range(29) == 0) ? $urandom_range(62) : 0;
        @(posedge ring_clk);
        #1.0;
        ring_in = 1'b0;
        frames++;
        for (int k = 62; k >= last_bit; k--) begin
            @(posedge ring_clk);
            #1.0;
            ring_in = bits[k];
        end
        @(posedge ring_clk);
        #1.0;
        ring_in = 1'b1;
    endtask

    // Gaps of at least 64 idle bits as the host must keep, and now and then a
    // shorter gap or a burst of noise, which the part must not take for a
    // frame's start.
    initial begin
        wait (ring_rst_n);
        forever begin
            int gap;
            int pick;
            pick = $urandom_range(99);
            gap = (pick < 10) ? $urandom_range(63, 1) : $urandom_range(200, 64);
            repeat (gap) @(posedge ring_clk);
            if (pick >= 10 && pick < 14) begin
                repeat ($urandom_range(100, 1)) begin
                    @(posedge ring_clk);
                    #1.0;
                    ring_in = $urandom_range(1) == 1;
                end
                @(posedge ring_clk);
                #1.0;
                ring_in = 1'b1;
            end else begin
                send_frame();
            end
        end
    end

    // The register file's read data and error change in every core clock
    always @(posedge core_clk) begin
        #1.0;
        reg_rdata = $urandom;
        reg_error = $urandom_range(7) == 0;
    end

    // ------------------------------------------------------------------------
    // Resets and phases
    // ------------------------------------------------------------------------

    // The chip reset asserts both sides together at a random time, and each
    // side is released on the second rising edge of its own clock after the
    // reset ends, as its synchronizer does. A change of the ring clock happens
    // while both sides are held. Neither side is ever reset alone in the chip:
    // that would leave the request toggles apart and make a request of no
    // frame, whose fields neither release defines.
    task automatic chip_reset(input bit change_clock);
        #(1ps * $urandom_range(20000));
        ring_rst_n = 1'b0;
        core_rst_n = 1'b0;
        resets++;
        repeat ($urandom_range(6, 3)) @(posedge ring_clk);
        if (change_clock) begin
            same_clock = $urandom_range(3) == 0;
            ring_half_ps = ($urandom_range(3) == 0) ? $urandom_range(50000, 30000) : $urandom_range(25000, 10000);
            repeat (4) @(posedge core_clk);
        end
        #(1ps * $urandom_range(8000));
        fork
            begin
                repeat (2) @(posedge ring_clk);
                #0.5;
                ring_rst_n = 1'b1;
            end
            begin
                repeat (2) @(posedge core_clk);
                #0.5;
                core_rst_n = 1'b1;
            end
        join
    endtask

    initial begin
        ring_half_ps = 20000;
        repeat (3) @(posedge core_clk);
        #1.0;
        core_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        forever begin
            repeat ($urandom_range(20000, 1000)) @(posedge core_clk);
            case ($urandom_range(3))
                0: chip_reset(1'b1);
                1: chip_reset(1'b0);
                default: ;
            endcase
        end
    end

    longint limit = 1000000;

    initial begin
        void'($value$plusargs("clocks=%d", limit));
        wait (clocks >= limit && ring_clocks >= limit);
        $display("ring_port: %0d core clocks, %0d ring clocks, %0d frames sent, %0d requests, %0d answered, %0d resets, %0d clocks on one clock, %0d mismatches",
                 clocks, ring_clocks, frames, requests, answered, resets, test_clocks, mismatches);
        if (mismatches == 0 && requests > 0 && answered > 0 && resets > 0 && test_clocks > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
