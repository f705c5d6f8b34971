// ----------------------------------------------------------------------------
// symbol_engine.sv : one symbol window from history to decision
// ----------------------------------------------------------------------------

module symbol_engine (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [2:0]  start_channel,
    input  logic [8:0]  start_first,
    input  logic [2:0]  start_step,

    output logic        hist_rd_req,
    output logic [10:0] hist_rd_addr,
    input  logic        hist_rd_gnt,
    input  logic        hist_rd_valid,
    input  logic [31:0] hist_rd_data,

    output logic        done,
    output logic [3:0]  symbol,
    output logic [4:0]  early,
    output logic [4:0]  punctual,
    output logic [4:0]  late
);

    localparam logic [5:0] WORDS = 6'd33;
    localparam logic [6:0] SAMPLES = 7'd66;

    typedef enum logic [1:0] {
        IDLE,
        READ,
        CORRELATE
    } phase_t;

    phase_t phase;

    logic [2:0] channel;
    logic       first_odd;
    logic [2:0] step;
    logic [7:0] word_address;
    logic [5:0] issued;
    logic       spacing;

    // At most one request every other clock, so both samples of a word pass
    // the single phase unit before the next word lands.
    logic granted;

    assign hist_rd_req = (phase == READ) && (issued != WORDS) && !spacing;
    assign hist_rd_addr = {channel, word_address};
    assign granted = hist_rd_req && hist_rd_gnt;

    // read data lands in a flop with no logic in front
    logic [31:0] word;
    logic        word_valid;
    logic [15:0] upper_sample;
    logic        upper_valid;

    always_ff @(posedge clk) begin
        word <= hist_rd_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            upper_valid <= 1'b0;
        end else begin
            word_valid <= hist_rd_valid && (phase == READ);
            upper_valid <= word_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            upper_sample <= word[31:16];
        end
    end

    // samples one a clock, lower half first, registered
    // The read flops sit by the history SRAMs, so the samples take a clock of
    // their own to reach the phase unit.
    logic       sample_valid;
    logic [7:0] sample_i;
    logic [7:0] sample_q;
    logic       sector_valid;
    logic [4:0] sector;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= word_valid || upper_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            {sample_i, sample_q} <= word[15:0];
        end else begin
            {sample_i, sample_q} <= upper_sample;
        end
    end

    chip_phase u_phase (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (sample_valid),
        .in_i       (sample_i),
        .in_q       (sample_q),
        .out_valid  (sector_valid),
        .out_sector (sector)
    );

    // hard differential chips by offset from the window start, odd and even
    logic [6:0]  position;
    logic [6:0]  offset;
    logic [4:0]  sector_1;
    logic [4:0]  sector_2;
    logic [4:0]  turn;
    logic        chip;
    logic [31:0] even_chips;
    logic [30:0] odd_chips;

    assign offset = position - 7'(first_odd);
    assign turn = sector - sector_2 - {{2{step[2]}}, step};
    assign chip = !turn[4];

    always_ff @(posedge clk) begin
        if (sector_valid) begin
            sector_1 <= sector;
            sector_2 <= sector_1;
            if (offset >= 7'd2 && offset <= 7'd64) begin
                if (offset[0]) begin
                    odd_chips <= {chip, odd_chips[30:1]};
                end else begin
                    even_chips <= {chip, even_chips[31:1]};
                end
            end
        end
    end

    // chip streams, bit k-1 holds chip k
    logic [30:0] early_chips;
    logic [30:0] punctual_chips;
    logic [30:0] late_chips;

    assign early_chips = even_chips[30:0];
    assign punctual_chips = odd_chips;
    assign late_chips = even_chips[31:1];

    // correlation schedule
    logic [3:0]  slot;
    logic [30:0] chips;
    logic [2:0]  reference;
    logic [4:0]  mismatches;

    always_comb begin
        chips = punctual_chips;
        reference = slot[2:0];
        if (slot == 4'd10) begin
            chips = early_chips;
            reference = symbol[2:0];
        end else if (slot == 4'd11) begin
            chips = late_chips;
            reference = symbol[2:0];
        end
    end

    symbol_correlator u_correlator (
        .clk        (clk),
        .chips      (chips),
        .symbol     (reference),
        .mismatches (mismatches)
    );

    // best of symbols 0-7 and of their complements 8-15
    logic [4:0] agreement;
    logic [4:0] best_low;
    logic [2:0] best_low_symbol;
    logic [4:0] best_high;
    logic [2:0] best_high_symbol;
    logic [4:0] stream_agreement;

    assign agreement = 5'd31 - mismatches;
    assign stream_agreement = symbol[3] ? mismatches : agreement;

    always_ff @(posedge clk) begin
        if (phase == IDLE) begin
            best_low <= 5'd0;
            best_low_symbol <= 3'd0;
            best_high <= 5'd0;
            best_high_symbol <= 3'd0;
        end else if (phase == CORRELATE && slot >= 4'd1 && slot <= 4'd8) begin
            if (agreement > best_low) begin
                best_low <= agreement;
                best_low_symbol <= slot[2:0] - 3'd1;
            end
            if (mismatches > best_high) begin
                best_high <= mismatches;
                best_high_symbol <= slot[2:0] - 3'd1;
            end
        end
    end

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            done <= 1'b0;
            spacing <= 1'b0;
            issued <= 6'd0;
            position <= 7'd0;
            slot <= 4'd0;
        end else begin
            done <= 1'b0;
            spacing <= granted;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= READ;
                        issued <= 6'd0;
                        position <= 7'd0;
                        slot <= 4'd0;
                    end
                end
                READ: begin
                    if (granted) begin
                        issued <= issued + 6'd1;
                    end
                    if (sector_valid) begin
                        position <= position + 7'd1;
                    end
                    if (position == SAMPLES) begin
                        phase <= CORRELATE;
                    end
                end
                default: begin
                    slot <= slot + 4'd1;
                    if (slot == 4'd12) begin
                        phase <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (phase == IDLE && start) begin
            channel <= start_channel;
            first_odd <= start_first[0];
            step <= start_step;
            word_address <= start_first[8:1];
        end else if (granted) begin
            word_address <= word_address + 8'd1;
        end
    end

    // decision and timing streams
    always_ff @(posedge clk) begin
        if (phase == CORRELATE) begin
            if (slot == 4'd9) begin
                if (best_high > best_low) begin
                    symbol <= {1'b1, best_high_symbol};
                    punctual <= best_high;
                end else begin
                    symbol <= {1'b0, best_low_symbol};
                    punctual <= best_low;
                end
            end
            if (slot == 4'd11) begin
                early <= stream_agreement;
            end
            if (slot == 4'd12) begin
                late <= stream_agreement;
            end
        end
    end

endmodule
