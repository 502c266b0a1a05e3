// ============================================================================
// window_engine.sv : recursions, window store and read-out of one engine
// ============================================================================

module window_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         run,

    input  logic [63:0]  fwd_rec,
    input  logic [5:0]   fwd_pos,
    input  logic [6:0]   fwd_flags,
    input  logic [63:0]  bwd_rec,
    input  logic [5:0]   bwd_pos,
    input  logic [6:0]   bwd_flags,
    input  logic [63:0]  wu_rec,
    input  logic [5:0]   wu_pos,
    input  logic         wu_dir,
    input  logic [6:0]   wu_flags,

    input  logic [47:0]  cfg_taps,
    input  logic [13:0]  cfg_shape,
    input  logic [63:0]  cfg_events,

    output logic         room,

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

    // Window flags: valid 0, first 1, last 2, beats 5:3, copy 6

    // ------------------------------------------------------------------------
    // Run clock
    // ------------------------------------------------------------------------
    logic clk_run;

    clock_gate u_gate_run (
        .clk       (clk),
        .enable    (run | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_run)
    );

    // ------------------------------------------------------------------------
    // Warm-up recursion
    // ------------------------------------------------------------------------
    // Forward over positions 32 to 63 of the window before the next forward
    // window, then backward over positions 31 to 0 of the window after the
    // next backward window, each from all zero.
    //
    // Positions come without gaps, so restarts and the warm-up direction are
    // decoded one position early and registered, which keeps the compare and
    // its fanout out of the recursion loops. Restarts are set out of reset in
    // case a stream begins at a window's first position.
    logic        warm_restart_next;
    logic        warm_restart_q;
    logic        warm_backward_q;
    logic        forward_restart_q;
    logic        backward_restart_q;
    logic [63:0] warm_in;
    logic [63:0] warm_forward_next;
    logic [63:0] warm_backward_next;
    logic [63:0] warm_next;
    logic [63:0] warm_state_q;

    assign warm_restart_next = wu_dir ? (wu_pos == 6'd0) : (wu_pos == 6'd63);

    always_ff @(posedge clk_run) begin
        if (!rst_n) begin
            warm_restart_q  <= 1'b1;
            warm_backward_q <= 1'b0;
        end else begin
            warm_restart_q  <= warm_restart_next;
            warm_backward_q <= wu_dir ^ warm_restart_next;
        end
    end

    assign warm_in = warm_restart_q ? 64'd0 : warm_state_q;

    logic [7:0]  warm_branch_bits;

    trellis_step #(.BACKWARD(1'b0)) u_warm_forward (
        .metrics_in     (warm_in),
        .branch_metrics (wu_rec[55:0]),
        .metrics_out    (warm_forward_next),
        .branch_bits    ()
    );

    trellis_step #(.BACKWARD(1'b1)) u_warm_backward (
        .metrics_in     (warm_in),
        .branch_metrics (wu_rec[55:0]),
        .metrics_out    (warm_backward_next),
        .branch_bits    (warm_branch_bits)
    );

    assign warm_next = warm_backward_q ? warm_backward_next : warm_forward_next;

    always_ff @(posedge clk_run) begin
        warm_state_q <= warm_next;
    end

    // Survivor bits of the backward warm-up, b(n) in the low bit of each state.
    // The register keeps the two bits that the next step uses. It and the last
    // two records shift in every active cycle, since what they hold before the
    // third backward position is never captured.
    logic [23:0] warm_paths_next;
    logic [15:0] warm_paths_q;
    logic [15:0] warm_tail_q;

    for (genvar state = 0; state < 8; state++) begin : g_warm_path
        localparam int ZERO_NEXT = state / 2;
        localparam int ONE_NEXT  = state / 2 + 4;
        logic [1:0] later_bits;
        assign later_bits = warm_branch_bits[state] ? warm_paths_q[2*ONE_NEXT +: 2]
                                                    : warm_paths_q[2*ZERO_NEXT +: 2];
        assign warm_paths_next[3*state +: 3] = {later_bits, warm_branch_bits[state]};
    end

    always_ff @(posedge clk_run) begin
        for (int state = 0; state < 8; state++) begin
            warm_paths_q[2*state +: 2] <= warm_paths_next[3*state +: 2];
        end
        warm_tail_q <= {warm_tail_q[7:0], wu_rec[63:56]};
    end

    // Start registers
    logic        forward_start_load;
    logic        backward_start_load;
    logic        clk_forward_start;
    logic        clk_backward_start;
    logic [63:0] forward_start_q;
    logic [63:0] backward_start_q;

    assign forward_start_load  = run && !wu_dir && wu_pos == 6'd63;
    assign backward_start_load = run && wu_dir && wu_pos == 6'd0;

    clock_gate u_gate_forward_start (
        .clk       (clk),
        .enable    (forward_start_load | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_forward_start)
    );

    clock_gate u_gate_backward_start (
        .clk       (clk),
        .enable    (backward_start_load | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_backward_start)
    );

    always_ff @(posedge clk_forward_start) begin
        forward_start_q <= warm_next;
    end

    // The next window's first three positions come with the backward start
    logic [23:0] tail_paths_start_q;
    logic [20:0] tail_samples_start_q;
    logic [2:0]  tail_erased_start_q;

    always_ff @(posedge clk_backward_start) begin
        backward_start_q     <= warm_next;
        tail_paths_start_q   <= warm_paths_next;
        tail_samples_start_q <= {warm_tail_q[14:8], warm_tail_q[6:0], wu_rec[62:56]};
        tail_erased_start_q  <= {warm_tail_q[15], warm_tail_q[7], wu_rec[63]};
    end

    // ------------------------------------------------------------------------
    // Forward recursion
    // ------------------------------------------------------------------------
    // A sector's first window starts from the sync mark's state at 0 and the
    // seven others at 32. Its first step is selected after the recursion's
    // own step, so that the first flag arrives late in the cycle without
    // lengthening the add-compare-select loop.
    logic [2:0]   start_state;
    logic [63:0]  sector_start;
    logic [63:0]  forward_start;
    logic [63:0]  forward_alpha;
    logic [63:0]  forward_input;
    logic [63:0]  forward_step;
    logic [63:0]  sector_step;
    logic [63:0]  forward_next;
    logic [63:0]  forward_state_q;
    logic [55:0]  forward_relative;
    logic [55:0]  forward_state_relative;
    logic [167:0] forward_collect_q;
    logic         forward_buffer_q;
    logic         written_buffer_q;

    assign start_state = fwd_flags[6] ? cfg_shape[13:11] : cfg_shape[6:4];

    for (genvar state = 0; state < 8; state++) begin : g_sector_start
        assign sector_start[8*state +: 8] = (start_state == 3'(state)) ? 8'd0 : 8'd32;
    end

    always_ff @(posedge clk_run) begin
        if (!rst_n) begin
            forward_restart_q <= 1'b1;
        end else begin
            forward_restart_q <= fwd_pos == 6'd63;
        end
    end

    assign forward_input = forward_restart_q ? forward_start_q : forward_state_q;

    trellis_step #(.BACKWARD(1'b0)) u_forward_step (
        .metrics_in     (forward_input),
        .branch_metrics (fwd_rec[55:0]),
        .metrics_out    (forward_step),
        .branch_bits    ()
    );

    sector_first_step u_sector_step (
        .start_state    (start_state),
        .branch_metrics (fwd_rec[55:0]),
        .metrics_out    (sector_step)
    );

    assign forward_next = (forward_restart_q && fwd_flags[1]) ? sector_step : forward_step;

    // Alpha as stored, with the sector start in place
    assign forward_start = fwd_flags[1] ? sector_start : forward_start_q;
    assign forward_alpha = forward_restart_q ? forward_start : forward_state_q;

    // The window store keeps alpha relative to state 0, which is what the
    // soft output adds, so the subtraction stays off the backward side.
    relative_metrics u_forward_relative (
        .metrics  (forward_alpha),
        .relative (forward_relative)
    );

    // The fourth position of a word is written from the state register,
    // never a window start, so the first flag stays off the store's inputs.
    relative_metrics u_forward_state_relative (
        .metrics  (forward_state_q),
        .relative (forward_state_relative)
    );

    always_ff @(posedge clk_run) begin
        forward_state_q   <= forward_next;
        forward_collect_q <= {forward_relative, forward_collect_q[167:56]};
    end

    // Two buffers of 16 words take the forward metrics of alternate windows
    always_ff @(posedge clk_run) begin
        if (!rst_n) begin
            forward_buffer_q <= 1'b0;
            written_buffer_q <= 1'b0;
        end else begin
            if (fwd_pos == 6'd0) begin
                forward_buffer_q <= !forward_buffer_q;
            end
            if (fwd_pos == 6'd62) begin
                written_buffer_q <= forward_buffer_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Backward recursion
    // ------------------------------------------------------------------------
    // Records wait two cycles, so that the window store can return alpha for
    // the soft output in step with the backward recursion.
    logic        stream_started_q;
    logic [63:0] delay_record_q [2];
    logic [5:0]  delay_pos_q [2];
    logic        delay_valid_q [2];
    logic [6:0]  backward_flags_q;

    always_ff @(posedge clk_run) begin
        if (!rst_n) begin
            stream_started_q   <= 1'b0;
            delay_valid_q[0]   <= 1'b0;
            delay_valid_q[1]   <= 1'b0;
            backward_restart_q <= 1'b0;
            backward_flags_q   <= 7'd0;
        end else begin
            if (bwd_pos == 6'd63) begin
                stream_started_q <= 1'b1;
                backward_flags_q <= bwd_flags;
            end
            delay_valid_q[0]   <= stream_started_q || bwd_pos == 6'd63;
            delay_valid_q[1]   <= delay_valid_q[0];
            backward_restart_q <= delay_pos_q[0] == 6'd63;
        end
    end

    always_ff @(posedge clk_run) begin
        delay_record_q[0] <= bwd_rec;
        delay_record_q[1] <= delay_record_q[0];
        delay_pos_q[0]    <= bwd_pos;
        delay_pos_q[1]    <= delay_pos_q[0];
    end

    // A sector's last window starts uniform
    logic [63:0] backward_start;
    logic [63:0] backward_beta;
    logic [63:0] backward_next;
    logic [63:0] backward_state_q;

    assign backward_start = backward_flags_q[2] ? 64'd0 : backward_start_q;
    assign backward_beta  = backward_restart_q ? backward_start : backward_state_q;

    trellis_step #(.BACKWARD(1'b1)) u_backward_step (
        .metrics_in     (backward_beta),
        .branch_metrics (delay_record_q[1][55:0]),
        .metrics_out    (backward_next),
        .branch_bits    ()
    );

    always_ff @(posedge clk_run) begin
        backward_state_q <= backward_next;
    end

    // ------------------------------------------------------------------------
    // Soft output
    // ------------------------------------------------------------------------
    logic         forward_arrival_q;
    logic [255:0] store_read_data;
    logic [223:0] alpha_word_q;
    logic         next_valid;
    logic [5:0]   next_pos;
    logic         lane_valid;
    logic [5:0]   lane_pos;
    logic [255:0] lane_word;
    logic [6:0]   lane_sample;
    logic [2:0]   prior_state;

    soft_output u_soft_output (
        .clk           (clk_run),
        .rst_n         (rst_n),
        .in_valid      (delay_valid_q[1]),
        .in_pos        (delay_pos_q[1]),
        .in_beta       (backward_beta),
        .in_record     (delay_record_q[1]),
        .alpha_word    (alpha_word_q),
        .alpha_bypass  (store_read_data[247:192]),
        .bypass_select (forward_arrival_q),
        .next_valid    (next_valid),
        .next_pos      (next_pos),
        .lane_valid    (lane_valid),
        .lane_pos      (lane_pos),
        .lane_word     (lane_word),
        .lane_sample   (lane_sample),
        .prior_state   (prior_state)
    );

    // Windows at the lane stage take finished-window slots in turn
    logic       window_opening;
    logic       window_closing;
    logic [6:0] lane_flags_q;
    logic [6:0] finishing_flags_q;
    logic [1:0] lane_slot_q;
    logic [1:0] finishing_slot_q;

    assign window_opening = run && next_valid && next_pos == 6'd63;
    assign window_closing = run && next_valid && next_pos == 6'd0;

    always_ff @(posedge clk_run) begin
        if (!rst_n) begin
            lane_flags_q      <= 7'd0;
            finishing_flags_q <= 7'd0;
            lane_slot_q       <= 2'd0;
            finishing_slot_q  <= 2'd0;
        end else begin
            if (window_opening) begin
                lane_flags_q <= backward_flags_q;
            end
            if (window_closing) begin
                finishing_flags_q <= lane_flags_q;
                finishing_slot_q  <= lane_slot_q;
                lane_slot_q       <= lane_slot_q + 2'd1;
            end
        end
    end

    // Tail of the window at the lane stage, taken with its flags. The start
    // registers take the next window's tail before this window's last lane.
    logic        clk_tail;
    logic [23:0] tail_paths_q;
    logic [20:0] tail_samples_q;
    logic [2:0]  tail_known_q;

    clock_gate u_gate_tail (
        .clk       (clk),
        .enable    (window_opening | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_tail)
    );

    always_ff @(posedge clk_tail) begin
        tail_paths_q   <= tail_paths_start_q;
        tail_samples_q <= tail_samples_start_q;
        tail_known_q   <= ~tail_erased_start_q & {3{!backward_flags_q[2]}};
    end

    // ------------------------------------------------------------------------
    // Correlator
    // ------------------------------------------------------------------------
    // A sector's first window follows the sync mark
    logic [2:0] correlator_prior;

    assign correlator_prior = !lane_flags_q[1] ? prior_state
                            : lane_flags_q[6]  ? cfg_shape[13:11]
                                               : cfg_shape[6:4];

    logic         correlator_done;
    logic [2:0]   correlator_syndrome;
    logic         correlator_found;
    logic [5:0]   correlator_pos;
    logic [2:0]   correlator_event;
    logic [3:0]   correlator_mask;
    logic [5:0]   correlator_margin;
    logic [111:0] correlator_ranked;

    correlator_bank u_correlator (
        .clk             (clk_run),
        .rst_n           (rst_n),
        .in_valid        (lane_valid),
        .in_pos          (lane_pos),
        .in_bit          (lane_word[7]),
        .in_sample       (lane_sample),
        .in_erased       (lane_word[6]),
        .in_copy         (lane_flags_q[6]),
        .in_window_valid (lane_flags_q[0]),
        .in_prior        (correlator_prior),
        .in_tail_paths   (tail_paths_q),
        .in_tail_samples (tail_samples_q),
        .in_tail_known   (tail_known_q),
        .cfg_taps        (cfg_taps),
        .cfg_shape       (cfg_shape),
        .cfg_events      (cfg_events),
        .out_done        (correlator_done),
        .out_syndrome    (correlator_syndrome),
        .out_found       (correlator_found),
        .out_pos         (correlator_pos),
        .out_event       (correlator_event),
        .out_mask        (correlator_mask),
        .out_margin      (correlator_margin),
        .out_ranked      (correlator_ranked)
    );

    // Event word: flags 6:0, syndrome 9:7, found 10, position 16:11,
    // event 19:17, mask 23:20, margin 29:24, ranked events 141:30
    logic         event_capture;
    logic         event_seen_q;
    logic         clk_event;
    logic [141:0] event_word_q;
    logic         event_pending_q;

    // The correlator raises out_done at an active edge and holds it, with its
    // result, until the next one. The result is taken in the first cycle it
    // shows, so that a window finishes even if frames stop at that edge.
    assign event_capture = correlator_done && !event_seen_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_seen_q <= 1'b0;
        end else begin
            event_seen_q <= correlator_done;
        end
    end

    clock_gate u_gate_event (
        .clk       (clk),
        .enable    (event_capture | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_event)
    );

    always_ff @(posedge clk_event) begin
        event_word_q <= {correlator_ranked, correlator_margin, correlator_mask, correlator_event,
                         correlator_pos, correlator_found, correlator_syndrome, finishing_flags_q};
    end

    // ------------------------------------------------------------------------
    // Window store
    // ------------------------------------------------------------------------
    // Words 0 to 31 hold forward metrics (buffer b, word j at 16b + j), and
    // finished-window slot s holds its lanes and event word at 32 + 4s. Each
    // access is chosen one cycle ahead and held in registers. The recursions'
    // accesses fall on distinct positions modulo 4, so they never meet. The
    // event write and the read-out take the cycles left over, including every
    // cycle in which frames are stalled.
    logic         forward_write_request;
    logic         forward_read_request;
    logic         lane_write_request;
    logic         recursion_request;
    logic         event_grant;
    logic         read_request;
    logic [5:0]   read_address;
    logic         read_grant;
    logic [5:0]   store_address;
    logic         store_enable_q;
    logic         store_write_q;
    logic [5:0]   store_address_q;
    logic         select_forward_q;
    logic         select_lane_q;
    logic         select_event_q;
    logic         store_forward_read_q;
    logic [255:0] forward_store_word;
    logic [255:0] lane_store_word;
    logic [255:0] event_store_word;
    logic [255:0] store_write_data;

    assign forward_write_request = run && fwd_pos[1:0] == 2'd2;
    assign forward_read_request  = run && bwd_pos[1:0] == 2'd2;
    assign lane_write_request    = run && next_valid && next_pos[4:0] == 5'd0;
    assign recursion_request     = forward_write_request || forward_read_request || lane_write_request;
    assign event_grant           = event_pending_q && !recursion_request;
    assign read_grant            = read_request && !recursion_request && !event_pending_q;

    always_comb begin
        if (forward_write_request) begin
            store_address = {1'b0, forward_buffer_q, fwd_pos[5:2]};
        end else if (forward_read_request) begin
            store_address = {1'b0, written_buffer_q, bwd_pos[5:2]};
        end else if (lane_write_request) begin
            store_address = {2'b10, lane_slot_q, 1'b0, next_pos[5]};
        end else if (event_pending_q) begin
            store_address = {2'b10, finishing_slot_q, 2'b10};
        end else begin
            store_address = read_address;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_enable_q       <= 1'b0;
            store_write_q        <= 1'b0;
            select_forward_q     <= 1'b0;
            select_lane_q        <= 1'b0;
            select_event_q       <= 1'b0;
            store_forward_read_q <= 1'b0;
            forward_arrival_q    <= 1'b0;
        end else begin
            store_enable_q       <= recursion_request || event_pending_q || read_request;
            store_write_q        <= forward_write_request || lane_write_request || event_grant;
            select_forward_q     <= forward_write_request;
            select_lane_q        <= lane_write_request && !forward_write_request && !forward_read_request;
            select_event_q       <= event_grant;
            store_forward_read_q <= forward_read_request && !forward_write_request;
            forward_arrival_q    <= store_forward_read_q;
        end
    end

    always_ff @(posedge clk) begin
        store_address_q <= store_address;
    end

    // The fourth position of a forward word is written from the live state,
    // one cycle before it would enter the collect register.
    assign forward_store_word = {8'd0, forward_state_relative,
                                 8'd0, forward_collect_q[167:112],
                                 8'd0, forward_collect_q[111:56],
                                 8'd0, forward_collect_q[55:0]};

    // Stored lanes carry the erasure flag where the output has the corrected flag
    assign lane_store_word = lane_word;

    assign event_store_word = {114'd0, event_word_q};

    assign store_write_data = ({256{select_forward_q}} & forward_store_word)
                            | ({256{select_lane_q}} & lane_store_word)
                            | ({256{select_event_q}} & event_store_word);

    sram_64x256 u_window_store (
        .clk        (clk),
        .enable     (store_enable_q),
        .write      (store_write_q),
        .address    (store_address_q),
        .write_data (store_write_data),
        .read_data  (store_read_data)
    );

    // Alpha word for the soft output, taken in the cycle after the read
    logic clk_alpha_word;

    clock_gate u_gate_alpha_word (
        .clk       (clk),
        .enable    (forward_arrival_q | !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_alpha_word)
    );

    always_ff @(posedge clk_alpha_word) begin
        for (int position = 0; position < 4; position++) begin
            alpha_word_q[56*position +: 56] <= store_read_data[64*position +: 56];
        end
    end

    // ------------------------------------------------------------------------
    // Finished windows
    // ------------------------------------------------------------------------
    // A window holds a slot from its first lane to its last read, and room
    // falls while all four slots are held.
    logic       slot_freed;
    logic [2:0] slots_used_q;
    logic [2:0] slots_used_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_pending_q <= 1'b0;
        end else if (event_capture) begin
            event_pending_q <= 1'b1;
        end else if (event_grant) begin
            event_pending_q <= 1'b0;
        end
    end

    assign slots_used_next = slots_used_q + {2'b00, window_opening} - {2'b00, slot_freed};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slots_used_q <= 3'd0;
            room         <= 1'b1;
        end else begin
            slots_used_q <= slots_used_next;
            room         <= slots_used_next != 3'd4;
        end
    end

    window_readout u_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .window_finished (event_grant),
        .slot_freed      (slot_freed),
        .read_request    (read_request),
        .read_address    (read_address),
        .read_grant      (read_grant),
        .read_data       (store_read_data),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .out_beat        (out_beat),
        .out_flags       (out_flags),
        .out_corrected   (out_corrected),
        .out_uncorrected (out_uncorrected),
        .out_erasure_corrected (out_erasure_corrected),
        .out_event       (out_event)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // Start metrics are marked when loaded and cleared when taken
    logic        forward_start_fresh_q;
    logic        backward_start_fresh_q;
    logic [31:0] forward_word_written_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forward_start_fresh_q  <= 1'b0;
            backward_start_fresh_q <= 1'b0;
        end else begin
            if (forward_start_load) begin
                forward_start_fresh_q <= 1'b1;
            end else if (run && fwd_pos == 6'd0) begin
                forward_start_fresh_q <= 1'b0;
            end
            if (backward_start_load) begin
                backward_start_fresh_q <= 1'b1;
            end else if (run && backward_restart_q) begin
                backward_start_fresh_q <= 1'b0;
            end
        end
    end

    // Forward words are marked when written and cleared when read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forward_word_written_q <= 32'd0;
        end else begin
            if (forward_write_request) begin
                forward_word_written_q[{forward_buffer_q, fwd_pos[5:2]}] <= 1'b1;
            end
            if (forward_read_request) begin
                forward_word_written_q[{written_buffer_q, bwd_pos[5:2]}] <= 1'b0;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0({forward_write_request, forward_read_request, lane_write_request}))
        else $error("window store asked twice in one cycle");

    assert property (@(posedge clk) disable iff (!rst_n)
        run && fwd_pos == 6'd0 && fwd_flags[0] && !fwd_flags[1] |-> forward_start_fresh_q)
        else $error("forward start metric not registered before its window");

    assert property (@(posedge clk) disable iff (!rst_n)
        run && delay_valid_q[1] && backward_restart_q && backward_flags_q[0] && !backward_flags_q[2]
        |-> backward_start_fresh_q)
        else $error("backward start metric not registered before its window");

    assert property (@(posedge clk) disable iff (!rst_n)
        forward_read_request && backward_flags_q[0] |-> forward_word_written_q[{written_buffer_q, bwd_pos[5:2]}])
        else $error("forward metrics read before they were written");

    // A tail is marked when taken with the backward start and cleared when
    // its window reaches the lane stage. Taken after the backward start was
    // used, it would belong to the next window.
    logic        tail_fresh_q;
    logic [47:0] tail_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail_fresh_q <= 1'b0;
        end else if (backward_start_load) begin
            tail_fresh_q <= 1'b1;
        end else if (window_opening) begin
            tail_fresh_q <= 1'b0;
        end
    end

    assign tail_word = {tail_paths_q, tail_samples_q, tail_known_q};

    assert property (@(posedge clk) disable iff (!rst_n)
        window_opening && backward_flags_q[0] && !backward_flags_q[2] |-> tail_fresh_q && !backward_start_fresh_q)
        else $error("next window's tail not registered with this window's backward start");

    assert property (@(posedge clk) disable iff (!rst_n)
        lane_valid && lane_pos != 6'd63 |-> tail_word === $past(tail_word))
        else $error("tail changed while its window was presented");

    // Registered restarts follow the positions
    logic streams_running_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            streams_running_q <= 1'b0;
        end else if (run) begin
            streams_running_q <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        run && streams_running_q |-> forward_restart_q == (fwd_pos == 6'd0)
                                  && warm_restart_q == (wu_dir ? wu_pos == 6'd31 : wu_pos == 6'd32)
                                  && warm_backward_q == wu_dir
                                  && backward_restart_q == (delay_pos_q[1] == 6'd63))
        else $error("stream positions not continuous");

    // The read data must reach the soft output in the next active cycle
    assert property (@(posedge clk) disable iff (!rst_n) forward_read_request |=> run)
        else $error("frame stalled between a forward read and its use");

    assert property (@(posedge clk) disable iff (!rst_n) window_opening |-> slots_used_q != 3'd4)
        else $error("window started with no free slot");

    assert property (@(posedge clk) disable iff (!rst_n) event_capture |-> !event_pending_q)
        else $error("correlator result overtook an unwritten one");

    // Latencies in active cycles, which the gated clock counts. The backward
    // stream runs from its first position 63 on.
    logic backward_streaming;
    logic window_ending;

    assign backward_streaming = run && (stream_started_q || bwd_pos == 6'd63);
    assign window_ending      = backward_streaming && bwd_pos == 6'd0;

    // Backward position to lane register
    backward_to_lane: assert property (@(posedge clk_run) disable iff (!rst_n)
        $past(backward_streaming, 6) |-> lane_valid
                                         && lane_pos === $past(bwd_pos, 6)
                                         && lane_sample === $past(bwd_rec[62:56], 6)
                                         && lane_word[6] === $past(bwd_rec[63], 6))
        else $error("backward position not in the lane register 6 active cycles later");

    // Position 0 to correlator result. The run clock runs through a reset,
    // and the shortest one lasts about 16 edges, so the look-back counts
    // only once 16 active cycles have passed since the reset. Before that no
    // result may come, since the reset cleared the correlator.
    logic [4:0] active_since_reset_q;

    always_ff @(posedge clk_run) begin
        if (!rst_n) begin
            active_since_reset_q <= 5'd0;
        end else if (active_since_reset_q != 5'd16) begin
            active_since_reset_q <= active_since_reset_q + 5'd1;
        end
    end

    window_to_result: assert property (@(posedge clk_run) disable iff (!rst_n)
        correlator_done === (active_since_reset_q == 5'd16 && $past(window_ending, 16)))
        else $error("correlator result not exactly 16 active cycles after position 0");

endmodule
