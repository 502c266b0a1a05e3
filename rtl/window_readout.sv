// ============================================================================
// window_readout.sv : finished windows out as corrected beats
// ============================================================================

module window_readout (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         window_finished,
    output logic         slot_freed,

    output logic         read_request,
    output logic [5:0]   read_address,
    input  logic         read_grant,
    input  logic [255:0] read_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [63:0]  out_data,
    output logic [2:0]   out_beat,
    output logic [6:0]   out_flags,
    output logic         out_corrected,
    output logic         out_uncorrected,
    output logic         out_erasure_corrected,
    output logic [134:0] out_event
);

    localparam logic [1:0] STEP_EVENT        = 2'd0;
    localparam logic [1:0] STEP_FIRST_LANES  = 2'd1;
    localparam logic [1:0] STEP_SECOND_LANES = 2'd2;
    localparam logic [1:0] STEP_DRAIN        = 2'd3;

    logic [2:0]   waiting_q;
    logic [1:0]   slot_q;
    logic [1:0]   step_q;
    logic         granted_event_q;
    logic         granted_lanes_q;
    logic         event_arrival_q;
    logic         lane_arrival_q;
    logic [2:0]   beat_q;
    logic         hold_valid_q;
    logic [255:0] hold_q;
    logic         out_load;

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------
    // Slot s holds lanes 0 to 31 at word 32+4s, lanes 32 to 63 at 33+4s and
    // the event word at 34+4s. The second lane word is asked for once the
    // first has left the hold register, or leaves it in this cycle.
    logic first_word_done;
    logic last_beat_loading;

    assign first_word_done   = beat_q[2] || (out_load && beat_q == 3'd3);
    assign last_beat_loading = out_load && beat_q == 3'd7;

    always_comb begin
        case (step_q)
            STEP_EVENT: begin
                read_request = waiting_q != 3'd0;
                read_address = {2'b10, slot_q, 2'b10};
            end
            STEP_FIRST_LANES: begin
                read_request = 1'b1;
                read_address = {2'b10, slot_q, 2'b00};
            end
            STEP_SECOND_LANES: begin
                read_request = first_word_done;
                read_address = {2'b10, slot_q, 2'b01};
            end
            default: begin
                read_request = 1'b0;
                read_address = {2'b10, slot_q, 2'b00};
            end
        endcase
    end

    assign slot_freed = read_grant && step_q == STEP_SECOND_LANES;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_q <= STEP_EVENT;
            slot_q <= 2'd0;
        end else begin
            case (step_q)
                STEP_EVENT: begin
                    if (read_grant) begin
                        step_q <= STEP_FIRST_LANES;
                    end
                end
                STEP_FIRST_LANES: begin
                    if (read_grant) begin
                        step_q <= STEP_SECOND_LANES;
                    end
                end
                STEP_SECOND_LANES: begin
                    if (read_grant) begin
                        step_q <= STEP_DRAIN;
                        slot_q <= slot_q + 2'd1;
                    end
                end
                default: begin
                    if (last_beat_loading) begin
                        step_q <= STEP_EVENT;
                    end
                end
            endcase
        end
    end

    // Finished windows not yet started
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting_q <= 3'd0;
        end else begin
            waiting_q <= waiting_q + {2'b00, window_finished}
                       - {2'b00, read_grant && step_q == STEP_EVENT};
        end
    end

    // Read data appears in the cycle after the store performs the read,
    // which is the cycle after the grant.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            granted_event_q <= 1'b0;
            granted_lanes_q <= 1'b0;
            event_arrival_q <= 1'b0;
            lane_arrival_q  <= 1'b0;
        end else begin
            granted_event_q <= read_grant && step_q == STEP_EVENT;
            granted_lanes_q <= read_grant && (step_q == STEP_FIRST_LANES || step_q == STEP_SECOND_LANES);
            event_arrival_q <= granted_event_q;
            lane_arrival_q  <= granted_lanes_q;
        end
    end

    // ------------------------------------------------------------------------
    // Correction
    // ------------------------------------------------------------------------
    logic        clk_correction;
    logic [6:0]  flags_q;
    logic        corrected_q;
    logic        uncorrected_q;
    logic [10:0] flip_q;
    logic [2:0]  flip_beat_q;
    logic [5:0]  margin_q;
    logic [128:0] event_q;
    logic        syndrome_set;

    clock_gate u_gate_correction (
        .clk       (clk),
        .enable    (event_arrival_q | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_correction)
    );

    // Event word: flags 6:0, syndrome 9:7, found 10, position 16:11,
    // event 19:17, mask 23:20, margin 29:24, ranked events above
    assign syndrome_set = read_data[9:7] != 3'd0;

    always_ff @(posedge clk_correction) begin
        flags_q       <= read_data[6:0];
        corrected_q   <= read_data[0] && syndrome_set && read_data[10];
        uncorrected_q <= read_data[0] && syndrome_set && !read_data[10];
        flip_q        <= {7'b0000000, read_data[23:20]} << read_data[13:11];
        flip_beat_q   <= read_data[16:14];
        margin_q      <= read_data[29:24];
        event_q       <= {read_data[141:30], read_data[23:7]};
    end

    // The window's syndrome, chosen correction and ranked events, held from
    // its event word until the next window's event word arrives, which is
    // after its last beat has been loaded: {ranked events 134:23, margin
    // 22:17, mask 16:13, event 12:10, position 9:4, found 3, syndrome 2:0}
    assign out_event = {event_q[128:17], margin_q, event_q[16:0]};

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------
    logic         clk_hold;
    logic [63:0]  beat_lanes;
    logic         beat_available;
    logic         on_flip_beat;
    logic         after_flip_beat;
    logic [63:0]  corrected_data;
    logic [7:0]   known_flip;

    clock_gate u_gate_hold (
        .clk       (clk),
        .enable    (lane_arrival_q | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_hold)
    );

    always_ff @(posedge clk_hold) begin
        hold_q <= read_data;
    end

    // The first beat of a lane word goes out straight from the read data
    assign beat_lanes     = lane_arrival_q ? read_data[63:0] : hold_q[64*beat_q[1:0] +: 64];
    assign beat_available = lane_arrival_q || hold_valid_q;
    assign out_load       = beat_available && (!out_valid || out_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid_q <= 1'b0;
            beat_q       <= 3'd0;
            out_valid    <= 1'b0;
        end else begin
            if (lane_arrival_q) begin
                hold_valid_q <= 1'b1;
            end else if (out_load && beat_q[1:0] == 2'd3) begin
                hold_valid_q <= 1'b0;
            end
            if (out_load) begin
                beat_q    <= beat_q + 3'd1;
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    // An event spans at most four positions from its start, so it reaches
    // into the beat after its start beat by three lanes at most.
    assign on_flip_beat    = beat_q == flip_beat_q;
    assign after_flip_beat = {1'b0, beat_q} == {1'b0, flip_beat_q} + 4'd1;

    // Lanes are stored as the decision, the erasure flag and the reliability.
    // A flipped erased position keeps reliability 0.
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic       flip;
        logic       decision;
        logic       erased;
        logic [5:0] flip_reliability;
        if (lane < 3) begin : g_spill
            assign flip = corrected_q && ((on_flip_beat && flip_q[lane]) || (after_flip_beat && flip_q[8 + lane]));
        end else begin : g_inside
            assign flip = corrected_q && on_flip_beat && flip_q[lane];
        end
        assign decision         = beat_lanes[8*lane + 7];
        assign erased           = beat_lanes[8*lane + 6];
        assign flip_reliability = erased ? 6'd0 : margin_q;
        assign corrected_data[8*lane +: 8] = flip ? {!decision, 1'b1, flip_reliability}
                                                  : {decision, 1'b0, beat_lanes[8*lane +: 6]};
        assign known_flip[lane] = flip && !erased;
    end

    // A correction that flips a known position counts in CORRECTED, one
    // that flips only erased positions in ERASURE_CORRECTED. Flips lie in
    // the start beat and the one after it, so the class is known when the
    // last beat loads.
    logic known_flipped_q;
    logic known_flipped;

    assign known_flipped = known_flipped_q || (out_load && known_flip != 8'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            known_flipped_q <= 1'b0;
        end else if (event_arrival_q) begin
            known_flipped_q <= 1'b0;
        end else if (known_flipped) begin
            known_flipped_q <= 1'b1;
        end
    end

    logic clk_beat;

    clock_gate u_gate_beat (
        .clk       (clk),
        .enable    (out_load | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
        if (!rst_n) begin
            out_beat              <= 3'd0;
            out_flags             <= 7'd0;
            out_corrected         <= 1'b0;
            out_uncorrected       <= 1'b0;
            out_erasure_corrected <= 1'b0;
        end else begin
            out_beat              <= beat_q;
            out_flags             <= flags_q;
            out_corrected         <= corrected_q && beat_q == 3'd7 && known_flipped;
            out_uncorrected       <= uncorrected_q && beat_q == 3'd0;
            out_erasure_corrected <= corrected_q && beat_q == 3'd7 && !known_flipped;
        end
    end

    always_ff @(posedge clk_beat) begin
        out_data <= corrected_data;
    end

endmodule
