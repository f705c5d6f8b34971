// ----------------------------------------------------------------------------
// despreader.sv : eight frame contexts sharing one symbol engine
// ----------------------------------------------------------------------------

module despreader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_enable,
    input  logic [7:0]  cfg_channel_mask,

    input  logic        det_valid,
    input  logic [2:0]  det_channel,
    input  logic [8:0]  det_tag,
    input  logic [2:0]  det_bin,
    input  logic [15:0] det_peak,
    input  logic [15:0] det_mean,

    input  logic [8:0]  hist_written_tag,
    input  logic        hist_written_valid,
    output logic        hist_rd_req,
    output logic [10:0] hist_rd_addr,
    input  logic        hist_rd_gnt,
    input  logic        hist_rd_valid,
    input  logic [31:0] hist_rd_data,

    output logic        rec_valid,
    output logic [2:0]  rec_count,
    output logic [47:0] rec_bytes,
    input  logic        rec_ready,

    output logic        sts_det_ignored,
    output logic        sts_false_alarm,
    output logic        sts_frame_done,
    output logic [15:0] sts_context_state,

    input  logic        brk_valid,
    input  logic [8:0]  brk_tag,
    input  logic [8:0]  brk_first_age,
    input  logic [8:0]  brk_last_age
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] SEARCH = 2'd1;
    localparam logic [1:0] FRAME = 2'd2;

    localparam logic [3:0] TYPE_DETECT = 4'd1;
    localparam logic [3:0] TYPE_PHR = 4'd2;
    localparam logic [3:0] TYPE_DATA = 4'd3;
    localparam logic [3:0] TYPE_END = 4'd4;

    localparam logic [6:0] SFD_SYMBOLS = 7'd12;
    localparam logic [8:0] LAG_READY = 9'd384;
    // A context loaded from a peak on the last sample of its dwell symbol can
    // start one sample ahead of the newest written one, which wraps to a lag
    // of 447, so that lag waits and the abandon band ends at 446.
    localparam logic [8:0] LAG_BEHIND = 9'd446;

    // ------------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------------

    logic [2:0]  event_channel;
    logic [8:0]  event_tag;
    logic [2:0]  event_bin;
    logic [15:0] event_peak;

    logic [7:0]  load;
    logic [7:0]  begin_frame;
    logic [1:0]  next_state;
    logic [8:0]  next_first;
    logic [6:0]  next_counter;
    logic        next_seven;
    logic [1:0]  next_track;
    logic        next_nibble_valid;
    logic [3:0]  next_nibble;
    logic        next_header_done;

    logic [1:0]  state [8];
    logic [8:0]  first [8];
    logic [2:0]  bin [8];
    logic [15:0] peak [8];
    logic [6:0]  counter [8];
    logic        seven [8];
    logic [1:0]  track [8];
    logic        nibble_valid [8];
    logic [3:0]  nibble [8];
    logic        header_done [8];

    for (genvar c = 0; c < 8; c++) begin : g_context
        despread_context u_context (
            .clk               (clk),
            .rst_n             (rst_n),
            .load              (load[c]),
            .begin_frame       (begin_frame[c]),
            .next_state        (next_state),
            .next_first        (next_first),
            .next_bin          (event_bin),
            .next_peak         (event_peak),
            .next_counter      (next_counter),
            .next_seven        (next_seven),
            .next_track        (next_track),
            .next_nibble_valid (next_nibble_valid),
            .next_nibble       (next_nibble),
            .next_header_done  (next_header_done),
            .state             (state[c]),
            .first             (first[c]),
            .bin               (bin[c]),
            .peak              (peak[c]),
            .counter           (counter[c]),
            .seven             (seven[c]),
            .track             (track[c]),
            .nibble_valid      (nibble_valid[c]),
            .nibble            (nibble[c]),
            .header_done       (header_done[c])
        );

        assign sts_context_state[2 * c + 1:2 * c] = state[c];
    end

    // ------------------------------------------------------------------------
    // Detections
    // ------------------------------------------------------------------------

    // A detection is judged in the clock it arrives and applied in the next one.
    // Write-back and scheduler hold off in both clocks, so the context cannot move
    // between the decision and its update.
    logic [1:0] det_state;
    logic       det_allowed;
    logic       det_stronger;
    logic       det_accept;
    logic       accept;

    assign det_state = state[det_channel];
    assign det_allowed = cfg_enable && cfg_channel_mask[det_channel];
    assign det_stronger = det_peak > peak[det_channel];
    assign det_accept = det_valid && det_allowed && ((det_state == IDLE) || (det_state == SEARCH && det_stronger));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept <= 1'b0;
            sts_det_ignored <= 1'b0;
        end else begin
            accept <= det_accept;
            sts_det_ignored <= det_valid && det_allowed && !det_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (det_valid) begin
            event_channel <= det_channel;
            event_tag <= det_tag;
            event_bin <= det_bin;
            event_peak <= det_peak;
        end
    end

    // ------------------------------------------------------------------------
    // Job bookkeeping
    // ------------------------------------------------------------------------

    logic       job_active;
    logic       job_finished;
    logic       job_cancel;
    logic [2:0] scan;
    logic       engine_start;
    logic       engine_done;
    logic [3:0] symbol;
    logic [4:0] early;
    logic [4:0] punctual;
    logic [4:0] late;
    logic       writeback;
    logic       apply;

    assign writeback = job_finished && !det_valid && !accept;
    assign apply = writeback && !job_cancel;

    // Scan holds still while a job runs, so it selects the job's context too.
    // The selected fields are a registered copy of context scan (below), which
    // keeps the eight-way select off the decision paths.
    logic [1:0]  sel_state;
    logic [8:0]  sel_first;
    logic [2:0]  sel_bin;
    logic [6:0]  sel_counter;
    logic        sel_seven;
    logic [1:0]  sel_track;
    logic        sel_nibble_valid;
    logic [3:0]  sel_nibble;
    logic        sel_header_done;

    logic        scan_step;
    logic [2:0]  scan_next;
    logic        sel_load;
    logic        sel_begin;

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    logic [8:0] window_end;
    logic       written;
    logic [8:0] lag;
    logic       scheduling;
    logic       end_due;
    logic       ready;
    logic       behind;
    logic       close_frame;
    logic       drop_context;
    logic [2:0] start_step;

    assign lag = window_end - sel_first;
    assign scheduling = !job_active && !det_valid && !accept && (sel_state != IDLE);
    assign end_due = sel_state == FRAME && sel_header_done && !sel_nibble_valid && sel_counter == 7'd0;
    assign ready = written && lag <= LAG_READY;
    assign behind = written && lag > LAG_READY && lag <= LAG_BEHIND;
    assign close_frame = scheduling && end_due;
    assign drop_context = scheduling && !end_due && behind;
    assign engine_start = scheduling && !end_due && ready;
    assign scan_step = !job_active && !det_valid && !accept && !engine_start;

    // newest written sample less one window, so the lag takes one subtraction
    always_ff @(posedge clk) begin
        window_end <= hist_written_tag - 9'd64;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 1'b0;
        end else begin
            written <= hist_written_valid;
        end
    end

    // bin phase step per chip on the 11.25 degree grid
    always_comb begin
        case (sel_bin)
            3'd0:    start_step = 3'b101;
            3'd1:    start_step = 3'b110;
            3'd2:    start_step = 3'b111;
            3'd5:    start_step = 3'b001;
            3'd6:    start_step = 3'b010;
            3'd7:    start_step = 3'b011;
            default: start_step = 3'b000;
        endcase
    end

    // A job whose window meets a break region is cancelled, and the context
    // is then abandoned (break_check)
    logic       break_cancel;
    logic [8:0] abandon_start;

    break_check u_break_check (
        .job_active    (job_active),
        .job_finished  (job_finished),
        .window_start  (sel_first),
        .window_end    (window_end),
        .brk_valid     (brk_valid),
        .brk_tag       (brk_tag),
        .brk_first_age (brk_first_age),
        .brk_last_age  (brk_last_age),
        .cancel        (break_cancel),
        .abandon_start (abandon_start)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan <= 3'd0;
            job_active <= 1'b0;
            job_finished <= 1'b0;
            job_cancel <= 1'b0;
        end else begin
            // scan stays on a channel after its job, so an END or a late window follows at once
            if (scan_step) begin
                scan <= scan_next;
            end
            if (engine_start) begin
                job_active <= 1'b1;
                job_cancel <= 1'b0;
            end
            if (engine_done) begin
                job_finished <= 1'b1;
            end
            if (accept && job_active && event_channel == scan) begin
                job_cancel <= 1'b1;
            end
            if (break_cancel) begin
                job_cancel <= 1'b1;
            end
            if (writeback) begin
                job_active <= 1'b0;
                job_finished <= 1'b0;
            end
        end
    end

    symbol_engine u_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (engine_start),
        .start_channel (scan),
        .start_first   (sel_first),
        .start_step    (start_step),
        .hist_rd_req   (hist_rd_req),
        .hist_rd_addr  (hist_rd_addr),
        .hist_rd_gnt   (hist_rd_gnt),
        .hist_rd_valid (hist_rd_valid),
        .hist_rd_data  (hist_rd_data),
        .done          (engine_done),
        .symbol        (symbol),
        .early         (early),
        .punctual      (punctual),
        .late          (late)
    );

    // ------------------------------------------------------------------------
    // Symbol write-back
    // ------------------------------------------------------------------------

    logic       late_wins;
    logic       early_wins;
    logic [8:0] advance;
    logic [1:0] track_after;
    logic       sfd_found;
    logic       symbol_allowed;
    logic       false_alarm;
    logic [7:0] octet;
    logic       byte_done;

    assign late_wins = late > punctual && late > early;
    assign early_wins = early > punctual && early > late;

    // track[1] holds a pending late vote, track[0] a pending early vote
    always_comb begin
        advance = 9'd64;
        track_after = sel_track;
        if (late_wins) begin
            track_after = sel_track[1] ? 2'b00 : 2'b10;
            if (sel_track[1]) begin
                advance = 9'd65;
            end
        end else if (early_wins) begin
            track_after = sel_track[0] ? 2'b00 : 2'b01;
            if (sel_track[0]) begin
                advance = 9'd63;
            end
        end
    end

    assign sfd_found = symbol == 4'hA && sel_seven;
    assign symbol_allowed = symbol == 4'h0 || symbol == 4'h7 || symbol == 4'hA;
    assign false_alarm = sel_state == SEARCH && !sfd_found && (!symbol_allowed || sel_counter == SFD_SYMBOLS - 7'd1);
    assign octet = {symbol, sel_nibble};
    assign byte_done = sel_state == FRAME && sel_nibble_valid;

    // ------------------------------------------------------------------------
    // Context updates
    // ------------------------------------------------------------------------

    always_comb begin
        next_state = sel_state;
        next_first = sel_first + advance;
        next_counter = sel_counter + 7'd1;
        next_seven = symbol == 4'h7;
        next_track = track_after;
        next_nibble_valid = !sel_nibble_valid;
        next_nibble = symbol;
        next_header_done = sel_header_done;

        if (accept) begin
            next_state = SEARCH;
            next_first = event_tag + 9'd1;
            next_counter = 7'd0;
            next_seven = 1'b0;
            next_track = 2'b00;
            next_nibble_valid = 1'b0;
            next_header_done = 1'b0;
        end else if (!job_active) begin
            next_state = IDLE;
        end else if (sel_state == SEARCH) begin
            next_nibble_valid = 1'b0;
            if (sfd_found) begin
                next_state = FRAME;
                next_counter = 7'd0;
            end else if (false_alarm) begin
                next_state = IDLE;
            end
        end else begin
            next_counter = sel_counter;
            if (byte_done) begin
                next_header_done = 1'b1;
                if (sel_header_done) begin
                    next_counter = sel_counter - 7'd1;
                end else begin
                    next_counter = octet[6:0];
                end
            end
        end
    end

    for (genvar c = 0; c < 8; c++) begin : g_load
        assign begin_frame[c] = accept && event_channel == 3'(c);
        assign load[c] = (accept && event_channel == 3'(c))
                      || (apply && scan == 3'(c))
                      || ((close_frame || drop_context) && scan == 3'(c));
    end

    // ------------------------------------------------------------------------
    // Selected context
    // ------------------------------------------------------------------------

    // The copy takes the next context when scan moves, and the update when
    // context scan is loaded while scan stands. A cancelled job's window start
    // is the exception (break_check above). Scan moves on after closing or
    // dropping a context and never in a clock that loads another one, so the
    // copy always equals context scan.
    assign scan_next = scan + 3'd1;
    assign sel_begin = accept && event_channel == scan;
    assign sel_load = sel_begin || apply;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_state <= IDLE;
        end else if (scan_step) begin
            sel_state <= state[scan_next];
        end else if (sel_load) begin
            sel_state <= next_state;
        end
    end

    always_ff @(posedge clk) begin
        if (break_cancel) begin
            sel_first <= abandon_start;
        end else if (scan_step) begin
            sel_first <= first[scan_next];
        end else if (sel_load) begin
            sel_first <= next_first;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_step) begin
            sel_counter <= counter[scan_next];
            sel_seven <= seven[scan_next];
            sel_track <= track[scan_next];
            sel_nibble_valid <= nibble_valid[scan_next];
            sel_nibble <= nibble[scan_next];
            sel_header_done <= header_done[scan_next];
        end else if (sel_load) begin
            sel_counter <= next_counter;
            sel_seven <= next_seven;
            sel_track <= next_track;
            sel_nibble_valid <= next_nibble_valid;
            sel_nibble <= next_nibble;
            sel_header_done <= next_header_done;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_step) begin
            sel_bin <= bin[scan_next];
        end else if (sel_begin) begin
            sel_bin <= event_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Records and status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            sts_false_alarm <= 1'b0;
            sts_frame_done <= 1'b0;
        end else begin
            rec_valid <= accept || (apply && byte_done) || close_frame || (drop_context && sel_state == FRAME);
            sts_false_alarm <= (apply && false_alarm) || (drop_context && sel_state == SEARCH);
            sts_frame_done <= close_frame;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            rec_count <= 3'd6;
            rec_bytes <= {event_peak[7:0], event_peak[15:8], event_tag[7:0], 7'd0, event_tag[8], 5'd0, event_bin, TYPE_DETECT, 1'b0, event_channel};
        end else if (apply && byte_done) begin
            rec_count <= 3'd2;
            rec_bytes <= {32'd0, octet, sel_header_done ? TYPE_DATA : TYPE_PHR, 1'b0, scan};
        end else begin
            rec_count <= 3'd2;
            rec_bytes <= {32'd0, 7'd0, close_frame, TYPE_END, 1'b0, scan};
        end
    end

endmodule
