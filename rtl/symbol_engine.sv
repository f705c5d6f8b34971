// ----------------------------------------------------------------------------
// symbol_engine.sv : one symbol window from history to decision
// ----------------------------------------------------------------------------

module symbol_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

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

    // Read data lands in a flop with no logic in front. Its clock gate takes
    // only the words of a window, and the word then stays for its upper
    // sample.
    logic [31:0] word;
    logic        word_valid;
    logic        upper_valid;
    logic        word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (hist_rd_valid && (phase == READ)),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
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
            {sample_i, sample_q} <= word[31:16];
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

    // The count runs over the samples of a window while it is read, and then
    // over the correlation slots.
    logic [6:0] count;

    // hard differential chips by offset from the window start, odd and even
    logic [6:0]  offset;
    logic        in_window;
    logic [4:0]  sector_1;
    logic [4:0]  sector_2;
    logic [4:0]  turn;
    logic        chip;
    logic [31:0] even_chips;
    logic [30:0] odd_chips;
    logic        sector_clk;
    logic        odd_clk;
    logic        even_clk;

    assign offset = count - 7'(first_odd);
    assign in_window = (phase == READ) && sector_valid && offset >= 7'd2 && offset <= 7'd64;
    assign turn = sector - sector_2 - {{2{step[2]}}, step};
    assign chip = !turn[4];

    clock_gate u_sector_gate (
        .clk         (clk),
        .enable      (sector_valid),
        .test_enable (scan_en),
        .gclk        (sector_clk)
    );

    clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (in_window && offset[0]),
        .test_enable (scan_en),
        .gclk        (odd_clk)
    );

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (in_window && !offset[0]),
        .test_enable (scan_en),
        .gclk        (even_clk)
    );

    always_ff @(posedge sector_clk) begin
        sector_1 <= sector;
        sector_2 <= sector_1;
    end

    always_ff @(posedge odd_clk) begin
        odd_chips <= {chip, odd_chips[30:1]};
    end

    always_ff @(posedge even_clk) begin
        even_chips <= {chip, even_chips[31:1]};
    end

    // chip streams, bit k-1 holds chip k
    logic [30:0] early_chips;
    logic [30:0] punctual_chips;
    logic [30:0] late_chips;

    assign early_chips = even_chips[30:0];
    assign punctual_chips = odd_chips;
    assign late_chips = even_chips[31:1];

    // correlation schedule, the timing streams in slots 10 and 11
    logic        early_slot;
    logic        late_slot;
    logic [30:0] chips;
    logic [2:0]  reference;
    logic [4:0]  mismatches;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_slot <= 1'b0;
            late_slot <= 1'b0;
        end else begin
            early_slot <= (phase == CORRELATE) && (count == 7'd9);
            late_slot <= early_slot;
        end
    end

    always_comb begin
        chips = punctual_chips;
        reference = count[2:0];
        if (early_slot) begin
            chips = early_chips;
            reference = symbol[2:0];
        end else if (late_slot) begin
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
    logic       ranking;
    logic       low_clk;
    logic       high_clk;

    assign agreement = 5'd31 - mismatches;
    assign stream_agreement = symbol[3] ? mismatches : agreement;
    assign ranking = (phase == CORRELATE) && count >= 7'd1 && count <= 7'd8;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      ((phase == IDLE) || (ranking && agreement > best_low)),
        .test_enable (scan_en),
        .gclk        (low_clk)
    );

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      ((phase == IDLE) || (ranking && mismatches > best_high)),
        .test_enable (scan_en),
        .gclk        (high_clk)
    );

    always_ff @(posedge low_clk) begin
        if (phase == IDLE) begin
            best_low <= 5'd0;
            best_low_symbol <= 3'd0;
        end else begin
            best_low <= agreement;
            best_low_symbol <= count[2:0] - 3'd1;
        end
    end

    always_ff @(posedge high_clk) begin
        if (phase == IDLE) begin
            best_high <= 5'd0;
            best_high_symbol <= 3'd0;
        end else begin
            best_high <= mismatches;
            best_high_symbol <= count[2:0] - 3'd1;
        end
    end

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            done <= 1'b0;
            spacing <= 1'b0;
            issued <= 6'd0;
            count <= 7'd0;
        end else begin
            done <= 1'b0;
            spacing <= granted;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= READ;
                        issued <= 6'd0;
                        count <= 7'd0;
                    end
                end
                READ: begin
                    if (granted) begin
                        issued <= issued + 6'd1;
                    end
                    if (count == SAMPLES) begin
                        phase <= CORRELATE;
                        count <= 7'd0;
                    end else if (sector_valid) begin
                        count <= count + 7'd1;
                    end
                end
                default: begin
                    count <= count + 7'd1;
                    if (count == 7'd12) begin
                        phase <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    logic start_clk;
    logic address_clk;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (phase == IDLE && start),
        .test_enable (scan_en),
        .gclk        (start_clk)
    );

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      ((phase == IDLE && start) || granted),
        .test_enable (scan_en),
        .gclk        (address_clk)
    );

    always_ff @(posedge start_clk) begin
        channel <= start_channel;
        first_odd <= start_first[0];
        step <= start_step;
    end

    always_ff @(posedge address_clk) begin
        if (phase == IDLE) begin
            word_address <= start_first[8:1];
        end else begin
            word_address <= word_address + 8'd1;
        end
    end

    // decision and timing streams
    logic decision_clk;
    logic early_clk;
    logic late_clk;

    clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (phase == CORRELATE && count == 7'd9),
        .test_enable (scan_en),
        .gclk        (decision_clk)
    );

    clock_gate u_early_gate (
        .clk         (clk),
        .enable      (phase == CORRELATE && count == 7'd11),
        .test_enable (scan_en),
        .gclk        (early_clk)
    );

    clock_gate u_late_gate (
        .clk         (clk),
        .enable      (phase == CORRELATE && count == 7'd12),
        .test_enable (scan_en),
        .gclk        (late_clk)
    );

    always_ff @(posedge decision_clk) begin
        if (best_high > best_low) begin
            symbol <= {1'b1, best_high_symbol};
            punctual <= best_high;
        end else begin
            symbol <= {1'b0, best_low_symbol};
            punctual <= best_low;
        end
    end

    always_ff @(posedge early_clk) begin
        early <= stream_agreement;
    end

    always_ff @(posedge late_clk) begin
        late <= stream_agreement;
    end

endmodule
