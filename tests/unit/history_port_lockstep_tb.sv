// ----------------------------------------------------------------------------
// history_port_lockstep_tb.sv : history port against release 1.1
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module history_port_lockstep_tb;

    localparam real PERIOD_NS = 8.333;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             smp_valid = 1'b0;
    logic [2:0]       smp_channel = 3'd0;
    logic [8:0]       smp_tag = 9'd0;
    logic [7:0]       smp_i = 8'd0;
    logic [7:0]       smp_q = 8'd0;
    logic             hist_rd_req = 1'b0;
    logic [10:0]      hist_rd_addr = 11'd0;
    logic [3:0][31:0] sram_rdata = '0;

    logic             release_gnt;
    logic             release_valid;
    logic [31:0]      release_data;
    logic [8:0]       release_written_tag;
    logic             release_written_valid;
    logic [3:0]       release_enable;
    logic [3:0]       release_write;
    logic [3:0]       release_read;
    logic [3:0][8:0]  release_addr;
    logic [3:0][31:0] release_wdata;
    logic             new_gnt;
    logic             new_valid;
    logic [31:0]      new_data;
    logic [8:0]       new_written_tag;
    logic             new_written_valid;
    logic [3:0]       new_enable;
    logic [3:0]       new_write;
    logic [3:0]       new_read;
    logic [3:0][8:0]  new_addr;
    logic [3:0][31:0] new_wdata;

    history_port_release u_release (
        .clk                (clk),
        .rst_n              (rst_n),
        .smp_valid          (smp_valid),
        .smp_channel        (smp_channel),
        .smp_tag            (smp_tag),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .hist_rd_req        (hist_rd_req),
        .hist_rd_addr       (hist_rd_addr),
        .hist_rd_gnt        (release_gnt),
        .hist_rd_valid      (release_valid),
        .hist_rd_data       (release_data),
        .hist_written_tag   (release_written_tag),
        .hist_written_valid (release_written_valid),
        .sram_enable        (release_enable),
        .sram_write         (release_write),
        .sram_read          (release_read),
        .sram_addr          (release_addr),
        .sram_wdata         (release_wdata),
        .sram_rdata         (sram_rdata)
    );

    history_port u_new (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .smp_valid          (smp_valid),
        .smp_channel        (smp_channel),
        .smp_tag            (smp_tag),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .hist_rd_req        (hist_rd_req),
        .hist_rd_addr       (hist_rd_addr),
        .hist_rd_gnt        (new_gnt),
        .hist_rd_valid      (new_valid),
        .hist_rd_data       (new_data),
        .hist_written_tag   (new_written_tag),
        .hist_written_valid (new_written_valid),
        .sram_enable        (new_enable),
        .sram_write         (new_write),
        .sram_read          (new_read),
        .sram_addr          (new_addr),
        .sram_wdata         (new_wdata),
        .sram_rdata         (sram_rdata)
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
    longint writes = 0;
    longint grants = 0;
    longint refusals = 0;
    longint written_updates = 0;
    longint resets = 0;

    logic [8:0] last_written_tag = 9'd0;

    always @(negedge clk) begin
        clocks++;
        if ({release_gnt, release_valid, release_data, release_written_tag, release_written_valid, release_enable,
             release_write, release_read, release_addr, release_wdata}
            !== {new_gnt, new_valid, new_data, new_written_tag, new_written_valid, new_enable,
                 new_write, new_read, new_addr, new_wdata}) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("MISMATCH clock %0d: release gnt %b valid %b data %h written %h/%b sram %b %b %b %h %h",
                         clocks, release_gnt, release_valid, release_data, release_written_tag, release_written_valid,
                         release_enable, release_write, release_read, release_addr, release_wdata);
                $display("                      new gnt %b valid %b data %h written %h/%b sram %b %b %b %h %h",
                         new_gnt, new_valid, new_data, new_written_tag, new_written_valid,
                         new_enable, new_write, new_read, new_addr, new_wdata);
            end
        end
        if (rst_n) begin
            writes += longint'(release_write != 4'h0);
            grants += longint'(release_gnt);
            refusals += longint'(hist_rd_req && !release_gnt);
            written_updates += longint'(release_written_tag != last_written_tag);
            last_written_tag = release_written_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // The sample stream is either the channelizer's (eight channels in order
    // for each tag, tags counting, in bursts with gaps) or any channel and tag
    // in any clock; requests and SRAM data are random in every clock.
    bit ordered = 1'b1;
    int request_percent = 50;
    int sample_percent = 30;
    int next_channel = 0;
    int next_tag = 0;

    always @(posedge clk) begin
        #1.0;
        smp_valid = $urandom_range(99) < sample_percent;
        if (ordered) begin
            smp_channel = 3'(next_channel);
            smp_tag = 9'(next_tag);
            if (smp_valid) begin
                next_channel = (next_channel + 1) % 8;
                if (next_channel == 0) begin
                    next_tag = (next_tag + 1) % 512;
                end
            end
        end else begin
            smp_channel = 3'($urandom);
            smp_tag = 9'($urandom);
        end
        smp_i = 8'($urandom);
        smp_q = 8'($urandom);
        hist_rd_req = $urandom_range(99) < request_percent;
        hist_rd_addr = 11'($urandom);
        for (int k = 0; k < 4; k++) begin
            sram_rdata[k] = $urandom;
        end
    end

    initial begin
        repeat (3) @(posedge clk);
        #2.0;
        rst_n = 1'b1;
        forever begin
            ordered = $urandom_range(3) != 0;
            request_percent = $urandom_range(100);
            sample_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(60);
            repeat ($urandom_range(20000, 200)) @(posedge clk);
            if ($urandom_range(3) == 0) begin
                #1.0;
                repeat ($urandom_range(10)) #0.5;
                rst_n = 1'b0;
                resets++;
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
        $display("history_port: %0d clocks, %0d SRAM writes, %0d grants, %0d refusals, %0d written-tag steps, %0d resets, %0d mismatches",
                 clocks, writes, grants, refusals, written_updates, resets, mismatches);
        if (mismatches == 0 && writes > 0 && grants > 0 && refusals > 0 && written_updates > 0 && resets > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
