// ============================================================================
// event_ranker.sv : best event per syndrome and the window's correction
// ============================================================================

module event_ranker (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [15:0][10:0] rank,
    input  logic              next_copy,
    input  logic              margin_valid,
    input  logic              margin_first,
    input  logic              score_valid,
    input  logic              score_first,
    input  logic              score_last,
    input  logic              score_bit,
    input  logic              score_copy,
    input  logic              score_window,
    input  logic [63:0]       cfg_events,
    output logic              out_done,
    output logic [2:0]        out_syndrome,
    output logic              out_found,
    output logic [5:0]        out_pos,
    output logic [2:0]        out_event,
    output logic [3:0]        out_mask,
    output logic [5:0]        out_margin,
    output logic [111:0]      out_ranked
);

    // An event of mask m at start n has the syndrome X^(63-n) A(m), with
    // A(m) the sum of X^-i over the set bits i. Slot p of the bins holds
    // syndrome X^(63-n+p), so mask m always feeds slot log A(m) and the bins
    // rotate down by one slot a position. Two masks share each slot, a mask
    // with bit 3 clear and its sum with 1101.
    localparam logic [6:0][3:0] LOW_MASK      = {4'd2, 4'd4, 4'd5, 4'd7, 4'd3, 4'd6, 4'd1};
    localparam logic [6:0][3:0] HIGH_MASK     = {4'd15, 4'd9, 4'd8, 4'd10, 4'd14, 4'd11, 4'd12};
    localparam logic [6:0][2:0] SLOT_SYNDROME = {3'd5, 3'd7, 3'd6, 3'd3, 3'd4, 3'd2, 3'd1};

    // ------------------------------------------------------------------------
    // Position
    // ------------------------------------------------------------------------
    // Worked out from the margin stage one cycle ahead, so that the bins see
    // registers only
    logic [5:0] position_q;
    logic [5:0] position;
    logic [4:1] clear;
    logic [4:1] clear_q;

    assign position = margin_first ? 6'd63 : position_q - 6'd1;

    // Spans of 1 to 4 inside the window
    assign clear[1] = margin_valid;
    assign clear[2] = clear[1] && position != 6'd63;
    assign clear[3] = clear[2] && position != 6'd62;
    assign clear[4] = clear[3] && position != 6'd61;

    always_ff @(posedge clk) begin
        position_q   <= position;
        clear_q      <= clear;
    end

    // ------------------------------------------------------------------------
    // Event table
    // ------------------------------------------------------------------------
    // The events of the position's copy are taken one cycle ahead, so that
    // the configuration reaches no more than a register here. A mask given to
    // several events scores as the lowest of them.
    logic [31:0]      events_q;
    logic [15:0]      enabled;
    logic [15:0][2:0] number;
    logic [15:0]      scored;

    always_ff @(posedge clk) begin
        events_q <= next_copy ? cfg_events[63:32] : cfg_events[31:0];
    end

    always_comb begin
        enabled = '0;
        number  = '0;
        for (int j = 7; j >= 0; j--) begin
            for (int m = 1; m < 16; m++) begin
                if (events_q[4*j +: 4] == 4'(m)) begin
                    enabled[m] = 1'b1;
                    number[m]  = 3'(j);
                end
            end
        end
    end

    always_comb begin
        for (int m = 0; m < 16; m++) begin
            if (m >= 8) begin
                scored[m] = enabled[m] && clear_q[4];
            end else if (m >= 4) begin
                scored[m] = enabled[m] && clear_q[3];
            end else if (m >= 2) begin
                scored[m] = enabled[m] && clear_q[2];
            end else begin
                scored[m] = enabled[m] && clear_q[1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidates per slot
    // ------------------------------------------------------------------------
    // Both masks of a slot start at n: the lower rank wins, then the lower
    // event number
    logic [6:0]       offer;
    logic [6:0]       offer_high;
    logic [6:0][2:0]  offer_event;
    logic [6:0][10:0] offer_rank;

    always_comb begin
        for (int p = 0; p < 7; p++) begin
            offer[p]        = scored[LOW_MASK[p]] || scored[HIGH_MASK[p]];
            offer_high[p]   = scored[HIGH_MASK[p]]
                              && (!scored[LOW_MASK[p]]
                                  || signed'(rank[HIGH_MASK[p]]) < signed'(rank[LOW_MASK[p]])
                                  || (rank[HIGH_MASK[p]] == rank[LOW_MASK[p]]
                                      && number[HIGH_MASK[p]] < number[LOW_MASK[p]]));
            offer_event[p]  = offer_high[p] ? number[HIGH_MASK[p]] : number[LOW_MASK[p]];
            offer_rank[p]   = offer_high[p] ? rank[HIGH_MASK[p]] : rank[LOW_MASK[p]];
        end
    end

    // ------------------------------------------------------------------------
    // Bins
    // ------------------------------------------------------------------------
    // A bin keeps its event on equal ranks, since it holds the higher start.
    // Position 63 empties every bin.
    logic [6:0]       bin_found_q;
    logic [6:0][5:0]  bin_position_q;
    logic [6:0][2:0]  bin_event_q;
    logic [6:0][10:0] bin_rank_q;
    logic [6:0]       kept;
    logic [6:0]       take;
    logic [6:0]       bin_found;
    logic [6:0][5:0]  bin_position;
    logic [6:0][2:0]  bin_event;
    logic [6:0][10:0] bin_rank;

    always_comb begin
        for (int p = 0; p < 7; p++) begin
            kept[p]         = !score_first && bin_found_q[(p+1) % 7];
            take[p]         = offer[p] && (!kept[p] || signed'(offer_rank[p]) < signed'(bin_rank_q[(p+1) % 7]));
            bin_found[p]    = offer[p] || kept[p];
            bin_position[p] = take[p] ? position_q : kept[p] ? bin_position_q[(p+1) % 7] : 6'd0;
            bin_event[p]    = take[p] ? offer_event[p] : kept[p] ? bin_event_q[(p+1) % 7] : 3'd0;
            bin_rank[p]     = take[p] ? offer_rank[p] : kept[p] ? bin_rank_q[(p+1) % 7] : 11'd0;
        end
    end

    always_ff @(posedge clk) begin
        bin_found_q    <= bin_found;
        bin_position_q <= bin_position;
        bin_event_q    <= bin_event;
        bin_rank_q     <= bin_rank;
    end

    // ------------------------------------------------------------------------
    // Window syndrome
    // ------------------------------------------------------------------------
    // power is X^(63-n), stepped by one multiplication with X a position
    logic [2:0] power_q;
    logic [2:0] power;
    logic [2:0] syndrome_q;
    logic [2:0] syndrome;

    assign power    = score_first ? 3'b001 : {power_q[1], power_q[0] ^ power_q[2], power_q[2]};
    assign syndrome = (score_first ? 3'b000 : syndrome_q) ^ (score_bit ? power : 3'b000);

    always_ff @(posedge clk) begin
        power_q    <= power;
        syndrome_q <= syndrome;
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    // The bins hold the window's result in the cycle after position 0, which
    // out_done marks. At n = 0 slot p holds syndrome X^p. A flush window gives
    // syndrome 0, so it is never corrected. A negative rank leaves as
    // margin 0.
    logic            final_copy;
    logic            final_window;
    logic [31:0]     final_events;
    logic [6:0][5:0] bin_margin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_done <= 1'b0;
        end else begin
            out_done <= score_valid && score_last;
        end
    end

    always_ff @(posedge clk) begin
        final_copy   <= score_copy;
        final_window <= score_window;
    end

    assign out_syndrome = final_window ? syndrome_q : 3'd0;
    assign final_events = final_copy ? cfg_events[63:32] : cfg_events[31:0];

    always_comb begin
        for (int p = 0; p < 7; p++) begin
            bin_margin[p] = bin_rank_q[p][10] ? 6'd0 : bin_rank_q[p][5:0];
        end
    end

    always_comb begin
        out_found  = 1'b0;
        out_pos    = 6'd0;
        out_event  = 3'd0;
        out_margin = 6'd0;
        for (int p = 0; p < 7; p++) begin
            out_ranked[16*(int'(SLOT_SYNDROME[p])-1) +: 16] = {bin_found_q[p], bin_position_q[p], bin_event_q[p],
                                                               bin_margin[p]};
            if (out_syndrome == SLOT_SYNDROME[p] && bin_found_q[p]) begin
                out_found  = 1'b1;
                out_pos    = bin_position_q[p];
                out_event  = bin_event_q[p];
                out_margin = bin_margin[p];
            end
        end
    end

    assign out_mask = out_found ? final_events[4*out_event +: 4] : 4'd0;

endmodule
