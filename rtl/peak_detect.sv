// ----------------------------------------------------------------------------
// peak_detect.sv : dwell peak, dwell mean and detection rule
// ----------------------------------------------------------------------------
module peak_detect (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [15:0] cfg_floor,
    input  logic [7:0]  cfg_ratio,
    input  logic        update_valid,
    input  logic [7:0]  update_select,
    input  logic        update_restart,
    input  logic        update_final,
    input  logic [8:0]  update_tag,
    input  logic [15:0] update_peak,
    input  logic [2:0]  update_bin,
    input  logic [11:0] update_low,
    input  logic [9:0]  update_high,
    output logic        det_valid,
    output logic [2:0]  det_channel,
    output logic [8:0]  det_tag,
    output logic [2:0]  det_bin,
    output logic [15:0] det_peak,
    output logic [15:0] det_mean
);

    // Running state of the last symbol of each channel's dwell. The total is
    // kept as total_low + 512 x total_middle + 524288 x total_top, so the
    // dwell mean is {total_top, total_middle}. The middle part of an update is
    // added one clock after the low part, and the top part only counts the
    // carries out of the middle part, on a clock gate of its own. This keeps
    // every carry chain short.
    logic [8:0]  total_low [8];
    logic [9:0]  total_middle [8];
    logic [5:0]  total_top [8];
    logic [15:0] peak [8];
    logic [5:0]  peak_phase [8];
    logic [2:0]  peak_bin [8];

    logic [8:0]  channel_low;
    logic [15:0] channel_peak;
    logic [9:0]  pending_middle;
    logic [5:0]  pending_top;

    logic        better;
    logic [9:0]  low_sum;

    logic        pending_valid;
    logic        pending_restart;
    logic        pending_carry;
    logic [9:0]  pending_add;
    logic [10:0] middle_sum;

    // stage 1 {select[10:3], tag[2:0]}, the rest stays in the channel state
    // stage 2 {channel[47:45], tag[44:36], bin[35:33], peak[32:17], top[16:11], carry[10], middle[9:0]}
    // stage 3 {channel[46:44], tag[43:35], bin[34:32], peak[31:16], mean[15:0]}
    logic        stage1_valid;
    logic [10:0] stage1;
    logic [2:0]  stage1_channel;
    logic [15:0] event_peak;
    logic [5:0]  event_phase;
    logic [2:0]  event_bin;
    logic        stage2_valid;
    logic [47:0] stage2;
    logic [15:0] stage2_mean;
    logic        stage3_detect;
    logic [46:0] stage3;
    logic        detect;

    // selected channel of the update, and of stage 1 with its pending middle part
    always_comb begin
        channel_low = '0;
        channel_peak = '0;
        pending_middle = '0;
        pending_top = '0;
        stage1_channel = '0;
        event_peak = '0;
        event_phase = '0;
        event_bin = '0;
        for (int c = 0; c < 8; c++) begin
            if (update_select[c]) begin
                channel_low = channel_low | total_low[c];
                channel_peak = channel_peak | peak[c];
            end
            if (stage1[3 + c]) begin
                pending_middle = pending_middle | total_middle[c];
                pending_top = pending_top | total_top[c];
                stage1_channel = stage1_channel | 3'(c);
                event_peak = event_peak | peak[c];
                event_phase = event_phase | peak_phase[c];
                event_bin = event_bin | peak_bin[c];
            end
        end
    end

    // ------------------------------------------------------------------------
    // merge of one task
    // ------------------------------------------------------------------------
    // phase 0 restarts the channel, ties keep the earlier phase
    assign better = update_restart || (update_peak > channel_peak);
    assign low_sum = 10'(update_restart ? 9'd0 : channel_low) + 10'(update_low[8:0]);

    // A reset never cuts an update in half: the middle part of an update
    // whose low part was written still follows, so the state stays what a
    // whole update would have left. pending_valid therefore has no reset.
    always_ff @(posedge clk) begin
        pending_valid <= update_valid;
        pending_restart <= update_restart;
        pending_carry <= low_sum[9];
        pending_add <= update_high + 10'(update_low[11:9]);
    end

    assign middle_sum = 11'(pending_restart ? 10'd0 : pending_middle) + 11'(pending_add) + 11'(pending_carry);

    // Clock gates per channel and part instead of hold multiplexers. The
    // peak takes the update's values only where the update is better, so it
    // needs no merge multiplexers either.
    for (genvar c = 0; c < 8; c++) begin : g_channel
        logic        low_clk;
        logic        peak_clk;
        logic        middle_clk;
        logic        top_clk;
        logic [8:0]  state_low;
        logic [9:0]  state_middle;
        logic [5:0]  state_top;
        logic [15:0] state_peak;
        logic [5:0]  state_phase;
        logic [2:0]  state_bin;

        clock_gate u_low_gate (
            .clk         (clk),
            .enable      (update_valid && update_select[c]),
            .test_enable (scan_en),
            .gclk        (low_clk)
        );

        always_ff @(posedge low_clk) begin
            state_low <= low_sum[8:0];
        end

        clock_gate u_peak_gate (
            .clk         (clk),
            .enable      (update_valid && update_select[c] && better),
            .test_enable (scan_en),
            .gclk        (peak_clk)
        );

        always_ff @(posedge peak_clk) begin
            state_peak <= update_peak;
            state_phase <= update_tag[5:0];
            state_bin <= update_bin;
        end

        clock_gate u_middle_gate (
            .clk         (clk),
            .enable      (pending_valid && stage1[3 + c]),
            .test_enable (scan_en),
            .gclk        (middle_clk)
        );

        always_ff @(posedge middle_clk) begin
            state_middle <= middle_sum[9:0];
        end

        clock_gate u_top_gate (
            .clk         (clk),
            .enable      (pending_valid && stage1[3 + c] && (pending_restart || middle_sum[10])),
            .test_enable (scan_en),
            .gclk        (top_clk)
        );

        always_ff @(posedge top_clk) begin
            state_top <= pending_restart ? 6'd0 : pending_top + 6'd1;
        end

        assign total_low[c] = state_low;
        assign total_middle[c] = state_middle;
        assign total_top[c] = state_top;
        assign peak[c] = state_peak;
        assign peak_phase[c] = state_phase;
        assign peak_bin[c] = state_bin;
    end

    // ------------------------------------------------------------------------
    // detection
    // ------------------------------------------------------------------------
    // stage 1: dwell complete at phase 63
    // stage 2: mean over 64 phases x 8 bins, floor and ratio with the
    //          settings of this clock
    // stage 3: detection event
    //
    // The ratio test 16 x peak >= ratio x mean is the sign of a 26-bit sum.
    // Stage 2 reduces the product to two words, subtracts both from 16 x peak
    // and finds the carry out of the low twelve bits and the sign of the
    // upper bits for either carry, so that stage 3 only selects. This keeps
    // both carry chains short.
    logic [25:0] ratio_sum;
    logic [25:0] ratio_carry;
    logic [12:0] ratio_low;
    logic [13:0] ratio_high0;
    logic [13:0] ratio_high1;
    logic        ratio_low_carry;
    logic        ratio_sign0;
    logic        ratio_sign1;
    logic        floor_met;

    // three operands to two
    function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
        return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
    endfunction

    // The mean is {top, middle} + 1024 x carry, and the carry enters as a
    // partial product of its own, so no increment precedes the products.
    always_comb begin
        logic [25:0] term [9];
        logic [25:0] level [12];
        for (int i = 0; i < 8; i++) begin
            term[i] = cfg_ratio[i] ? 26'({stage2[16:11], stage2[9:0]}) << i : 26'd0;
        end
        term[8] = stage2[10] ? 26'(cfg_ratio) << 10 : 26'd0;
        {level[1], level[0]} = compress(term[0], term[1], term[2]);
        {level[3], level[2]} = compress(term[3], term[4], term[5]);
        {level[5], level[4]} = compress(term[6], term[7], term[8]);
        {level[7], level[6]} = compress(level[0], level[1], level[2]);
        {level[9], level[8]} = compress(level[3], level[4], level[5]);
        {level[11], level[10]} = compress(level[6], level[7], level[8]);
        {level[1], level[0]} = compress(level[9], level[10], level[11]);
        // 16 x peak less both words, their complements made whole by the 2
        {ratio_carry, ratio_sum} = compress(26'({stage2[32:17], 4'd2}), ~level[0], ~level[1]);
        ratio_low = 13'(ratio_sum[11:0]) + 13'(ratio_carry[11:0]);
        ratio_high0 = 14'(ratio_sum[25:12]) + 14'(ratio_carry[25:12]);
        ratio_high1 = 14'(ratio_sum[25:12]) + 14'(ratio_carry[25:12]) + 14'd1;
    end

    assign stage2_mean = {stage2[16:11] + 6'(stage2[10]), stage2[9:0]};
    assign floor_met = (stage2[32:17] >= cfg_floor);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_detect <= 1'b0;
        end else begin
            stage1_valid <= update_valid && update_final;
            stage2_valid <= stage1_valid;
            stage3_detect <= stage2_valid && floor_met;
        end
    end

    always_ff @(posedge clk) begin
        stage1 <= {update_select, update_tag[8:6]};
        stage2 <= {stage1_channel, stage1[2:0], event_phase, event_bin, event_peak, pending_restart ? 6'd0 : pending_top, middle_sum};
        stage3 <= {stage2[47:17], stage2_mean};
        ratio_low_carry <= ratio_low[12];
        ratio_sign0 <= ratio_high0[13];
        ratio_sign1 <= ratio_high1[13];
    end

    assign detect = stage3_detect && !(ratio_low_carry ? ratio_sign1 : ratio_sign0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_valid <= 1'b0;
            det_channel <= 3'd0;
            det_tag <= 9'd0;
            det_bin <= 3'd0;
            det_peak <= 16'd0;
            det_mean <= 16'd0;
        end else begin
            det_valid <= detect;
            if (detect) begin
                {det_channel, det_tag, det_bin, det_peak, det_mean} <= stage3;
            end
        end
    end

endmodule
