// ============================================================================
// metric_store.sv : frame sequencer, metric banks and stream crossbar
// ============================================================================

module metric_store #(
    parameter int ENGINES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,

    input  logic [256*ENGINES-1:0]  row_data,
    input  logic                    row_full,
    input  logic                    row_next,
    input  logic                    row_valid,
    output logic                    row_taken,
    input  logic                    holding,
    input  logic                    window_open,
    input  logic                    window_done,

    input  logic                    flag_write,
    input  logic [2:0]              flag_engine,
    input  logic [2:0]              flag_slot,
    input  logic [6:0]              flag_data,

    input  logic [ENGINES-1:0]      room,
    output logic                    run,
    output logic                    flush,
    output logic                    busy,

    output logic [64*ENGINES-1:0]   fwd_rec,
    output logic [6*ENGINES-1:0]    fwd_pos,
    output logic [7*ENGINES-1:0]    fwd_flags,
    output logic [64*ENGINES-1:0]   bwd_rec,
    output logic [6*ENGINES-1:0]    bwd_pos,
    output logic [7*ENGINES-1:0]    bwd_flags,
    output logic [64*ENGINES-1:0]   wu_rec,
    output logic [6*ENGINES-1:0]    wu_pos,
    output logic [ENGINES-1:0]      wu_dir,
    output logic [7*ENGINES-1:0]    wu_flags
);

    // ------------------------------------------------------------------------
    // Schedule table
    // ------------------------------------------------------------------------

    localparam int STREAMS     = 3 * ENGINES;
    localparam int BANK_BITS   = $clog2(ENGINES);
    localparam int WARMUP      = 0;
    localparam int BACKWARD    = 1;
    localparam int FORWARD     = 2;
    localparam int WRITE_CYCLE = 3;

    function automatic int first_slot(input int engines);
        case (engines)
            3:       return 25;
            4:       return 17;
            5:       return 28;
            default: return 0;
        endcase
    endfunction

    function automatic int slot_offset(input int engines, input int engine);
        if (engines == 4) begin
            case (engine)
                1:       return 2;
                2:       return 8;
                3:       return 10;
                default: return 0;
            endcase
        end
        return 0;
    endfunction

    function automatic int read_cycle(input int engines, input int engine, input int kind);
        if (kind == WARMUP) begin
            return 0;
        end
        if (engines == 4) begin
            return (engine < 2) ? 1 : 2;
        end
        return (kind == BACKWARD) ? 1 : 2;
    endfunction

    // Frames from the last row of sector data until its windows have left
    // the recursions: the oldest word age, four frames of correlator latency
    // and eight of margin for the window store
    function automatic int busy_frames(input int engines);
        case (engines)
            3:       return 68;
            4:       return 60;
            default: return 71;
        endcase
    endfunction

    function automatic int floor_div(input int value, input int divisor);
        if (value >= 0) begin
            return value / divisor;
        end
        return -((-value + divisor - 1) / divisor);
    endfunction

    // In step j of slot t a stream reads word 16 ENGINES (t + shift) + offset,
    // with the offset below 16 ENGINES and the shift -1, 0 or 1. The function
    // returns (shift + 1) 16 ENGINES + offset.
    function automatic int read_word(input int engines, input int engine, input int kind, input int step);
        int span;
        span = 16 * engines;
        if (kind == FORWARD) begin
            return span + 16 * engine + step;
        end
        if (kind == BACKWARD) begin
            return 16 * engine + 15 - step;
        end
        if (step < 8) begin
            if (engine == 0) begin
                return span + 16 * (engines - 1) + 8 + step;
            end
            return 2 * span + 16 * (engine - 1) + 8 + step;
        end
        if (engine == engines - 1) begin
            return 2 * span + 15 - step;
        end
        return span + 16 * (engine + 1) + 15 - step;
    endfunction

    function automatic int word_shift(input int engines, input int engine, input int kind, input int step);
        return read_word(engines, engine, kind, step) / (16 * engines) - 1;
    endfunction

    function automatic int word_offset(input int engines, input int engine, input int kind, input int step);
        return read_word(engines, engine, kind, step) % (16 * engines);
    endfunction

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    logic       run_q;
    logic [1:0] phase;
    logic [5:0] frame;
    logic       start;
    logic       run_next;
    logic [1:0] phase_next;
    logic       frame_step;

    assign start      = (&room) && (run_q ? row_next : row_full);
    assign run_next   = run_q ? (phase != 2'd3 || start) : start;
    assign phase_next = run_q ? phase + 2'd1 : phase;
    assign frame_step = run_q && phase == 2'd2;
    assign row_taken  = run_q && phase == 2'd3;
    assign run        = run_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            phase <= 2'd0;
            frame <= 6'd0;
        end else begin
            run_q <= run_next;
            phase <= phase_next;
            if (frame_step) begin
                frame <= frame + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot counters
    // ------------------------------------------------------------------------

    // Each engine counts frames from the start of its slot 0. The counters
    // step after the last read of a frame, so in cycle 3 and between frames
    // they already name the next frame. Slot numbers below 0 exist from
    // reset on and read nothing.
    logic [6:0] slot_count [ENGINES];
    logic [2:0] slot_age   [ENGINES];

    for (genvar e = 0; e < ENGINES; e++) begin : g_slot
        localparam int START = -(first_slot(ENGINES) + slot_offset(ENGINES, e));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_count[e] <= 7'(START);
                slot_age[e]   <= 3'd0;
            end else if (frame_step) begin
                slot_count[e] <= slot_count[e] + 7'd1;
                if (slot_count[e][3:0] == 4'd15 && slot_age[e] != 3'd7) begin
                    slot_age[e] <= slot_age[e] + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream addresses
    // ------------------------------------------------------------------------

    logic [BANK_BITS-1:0] stream_bank   [STREAMS];
    logic [5:0]           stream_addr   [STREAMS];
    logic                 stream_read   [STREAMS];
    logic [3:0]           stream_word   [STREAMS];
    logic [2:0]           stream_slot   [STREAMS];
    logic                 stream_half   [STREAMS];

    for (genvar s = 0; s < STREAMS; s++) begin : g_address
        localparam int ENGINE = s / 3;
        localparam int KIND   = s % 3;
        localparam int FIRST  = floor_div(-(first_slot(ENGINES) + slot_offset(ENGINES, ENGINE)), 16);

        logic [3:0]  step;
        logic [2:0]  slot;
        logic [3:0]  row_low;
        logic [1:0]  shift;
        logic [3:0]  word;

        assign step = slot_count[ENGINE][3:0];
        assign slot = slot_count[ENGINE][6:4];

        always_comb begin
            stream_bank[s] = '0;
            row_low        = '0;
            shift          = '0;
            word           = '0;
            for (int j = 0; j < 16; j++) begin
                if (step == 4'(j)) begin
                    stream_bank[s] = BANK_BITS'(word_offset(ENGINES, ENGINE, KIND, j) % ENGINES);
                    row_low        = 4'(word_offset(ENGINES, ENGINE, KIND, j) / ENGINES);
                    shift          = 2'(word_shift(ENGINES, ENGINE, KIND, j));
                    word           = 4'(word_offset(ENGINES, ENGINE, KIND, j) % 16);
                end
            end
        end

        // Window slot t + shift; its number is below 0 until the slot age
        // reaches -(FIRST + shift)
        logic signed [3:0] age;
        assign age = 4'(slot_age[ENGINE]) + 4'(FIRST) + {{2{shift[1]}}, shift};

        assign stream_slot[s] = slot + {shift[1], shift};
        assign stream_addr[s] = {2'(stream_slot[s]), row_low};
        assign stream_read[s] = age >= 0;
        assign stream_word[s] = word;
        assign stream_half[s] = step[3];
    end

    // ------------------------------------------------------------------------
    // Bank requests
    // ------------------------------------------------------------------------

    // Requests are computed a cycle ahead so that every macro input comes
    // straight from a flop. Flops that drive the macros take the ungated clock.
    logic [ENGINES-1:0]   bank_enable;
    logic [ENGINES-1:0]   bank_write;
    logic [5:0]           bank_address [ENGINES];
    logic [255:0]         bank_data    [ENGINES];
    logic [STREAMS-1:0]   asking       [ENGINES];

    for (genvar b = 0; b < ENGINES; b++) begin : g_bank
        logic       writing;
        logic [5:0] address;

        assign writing = run_next && phase_next == 2'(WRITE_CYCLE);

        always_comb begin
            address = writing ? frame : 6'd0;
            for (int s = 0; s < STREAMS; s++) begin
                asking[b][s] = run_next
                            && phase_next == 2'(read_cycle(ENGINES, s / 3, s % 3))
                            && stream_read[s]
                            && stream_bank[s] == BANK_BITS'(b);
                if (asking[b][s]) begin
                    address = address | stream_addr[s];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_enable[b]  <= 1'b0;
                bank_write[b]   <= 1'b0;
                bank_address[b] <= 6'd0;
            end else begin
                bank_enable[b]  <= writing || (|asking[b]);
                bank_write[b]   <= writing;
                bank_address[b] <= address;
            end
        end

        sram_64x256 u_bank (
            .clk        (clk),
            .enable     (bank_enable[b]),
            .write      (bank_write[b]),
            .address    (bank_address[b]),
            .write_data (row_data[256*b +: 256]),
            .read_data  (bank_data[b])
        );
    end

    // ------------------------------------------------------------------------
    // Window flag table
    // ------------------------------------------------------------------------

    logic [6:0] flags [ENGINES][8];

    for (genvar e = 0; e < ENGINES; e++) begin : g_flags
        for (genvar t = 0; t < 8; t++) begin : g_slot_flags
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    flags[e][t] <= 7'd0;
                end else if (flag_write && flag_engine == 3'(e) && flag_slot == 3'(t)) begin
                    flags[e][t] <= flag_data;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream registers
    // ------------------------------------------------------------------------

    logic [255:0] stream_record [STREAMS];
    logic [1:0]   stream_place  [STREAMS];
    logic [3:0]   held_word     [STREAMS];
    logic [2:0]   held_slot     [STREAMS];
    logic         held_half     [STREAMS];

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        localparam int ENGINE = s / 3;
        localparam int KIND   = s % 3;
        localparam int CYCLE  = read_cycle(ENGINES, ENGINE, KIND);
        localparam int BEFORE = -(first_slot(ENGINES) + slot_offset(ENGINES, ENGINE)) - 1;
        localparam int STEP   = ((BEFORE % 16) + 16) % 16;
        localparam int SLOT   = floor_div(BEFORE, 16) + word_shift(ENGINES, ENGINE, KIND, STEP);

        logic [ENGINES-1:0] pick;
        logic [3:0]         pending_word;
        logic [2:0]         pending_slot;
        logic               pending_half;
        logic               loading;
        logic               clk_stream;
        logic [255:0]       crossed;

        // Capture select and position tag of the read, one cycle ahead of the data
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pick <= '0;
            end else begin
                for (int b = 0; b < ENGINES; b++) begin
                    pick[b] <= run_q && phase == 2'(CYCLE) && stream_read[s]
                            && stream_bank[s] == BANK_BITS'(b);
                end
            end
        end

        always_ff @(posedge clk) begin
            pending_word <= stream_word[s];
            pending_slot <= stream_slot[s];
            pending_half <= stream_half[s];
        end

        // Rotating crossbar: a read that was not issued loads zeros
        always_comb begin
            crossed = '0;
            for (int b = 0; b < ENGINES; b++) begin
                crossed = crossed | ({256{pick[b]}} & bank_data[b]);
            end
        end

        assign loading = run_q && phase == 2'(CYCLE + 1);

        clock_gate u_gate_stream (
            .clk       (clk),
            .enable    (loading || !rst_n),
            .test_mode (test_mode),
            .gated_clk (clk_stream)
        );

        logic [255:0] record_q;
        logic [3:0]   word_q;
        logic [2:0]   slot_q;
        logic         half_q;

        // The data flops take zeros through the crossbar during reset
        always_ff @(posedge clk_stream) begin
            record_q <= crossed;
        end

        // Reset to the read of the frame before frame 0, so that positions
        // follow the schedule from the first active cycle
        always_ff @(posedge clk_stream) begin
            if (!rst_n) begin
                word_q <= 4'(word_offset(ENGINES, ENGINE, KIND, STEP) % 16);
                slot_q <= 3'(SLOT);
                half_q <= STEP >= 8;
            end else begin
                word_q <= pending_word;
                slot_q <= pending_slot;
                half_q <= pending_half;
            end
        end

        assign stream_record[s] = record_q;
        assign held_word[s]     = word_q;
        assign held_slot[s]     = slot_q;
        assign held_half[s]     = half_q;

        // Place in the word of the position delivered this cycle
        assign stream_place[s] = phase - 2'(CYCLE + 2);
    end

    // ------------------------------------------------------------------------
    // Position selects
    // ------------------------------------------------------------------------

    for (genvar e = 0; e < ENGINES; e++) begin : g_deliver
        localparam int W = 3 * e + WARMUP;
        localparam int B = 3 * e + BACKWARD;
        localparam int F = 3 * e + FORWARD;
        localparam int BEFORE_ENGINE = (e + ENGINES - 1) % ENGINES;
        localparam int AFTER_ENGINE  = (e + 1) % ENGINES;

        logic [1:0] forward_place;
        logic [1:0] backward_place;
        logic [1:0] warmup_place;

        assign forward_place  = stream_place[F];
        assign backward_place = ~stream_place[B];
        assign warmup_place   = held_half[W] ? ~stream_place[W] : stream_place[W];

        assign fwd_rec[64*e +: 64]  = stream_record[F][64*forward_place +: 64];
        assign fwd_pos[6*e +: 6]    = {held_word[F], forward_place};
        assign fwd_flags[7*e +: 7]  = flags[e][held_slot[F]];

        assign bwd_rec[64*e +: 64]  = stream_record[B][64*backward_place +: 64];
        assign bwd_pos[6*e +: 6]    = {held_word[B], backward_place};
        assign bwd_flags[7*e +: 7]  = flags[e][held_slot[B]];

        // The warm-up runs over the window before the next forward window,
        // then over the window after this slot's backward window
        assign wu_rec[64*e +: 64]   = stream_record[W][64*warmup_place +: 64];
        assign wu_pos[6*e +: 6]     = {held_word[W], warmup_place};
        assign wu_dir[e]            = held_half[W];
        assign wu_flags[7*e +: 7]   = held_half[W] ? flags[AFTER_ENGINE][held_slot[W]]
                                                   : flags[BEFORE_ENGINE][held_slot[W]];
    end

    // ------------------------------------------------------------------------
    // Flush and busy
    // ------------------------------------------------------------------------

    // Flush windows keep the frames going until the last row of sector data
    // has left the recursions. Sector data still in the input unit counts too.
    logic [6:0] flush_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_count <= 7'd0;
        end else if (row_taken && row_valid) begin
            flush_count <= 7'(busy_frames(ENGINES));
        end else if (row_taken && flush_count != 7'd0) begin
            flush_count <= flush_count - 7'd1;
        end
    end

    assign flush = flush_count != 7'd0 || holding;

    // Sector windows from their first beat in to their last beat out
    logic [6:0] windows;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            windows <= 7'd0;
        end else if (window_open && !window_done) begin
            windows <= windows + 7'd1;
        end else if (window_done && !window_open) begin
            windows <= windows - 7'd1;
        end
    end

    assign busy = windows != 7'd0;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < ENGINES; b++) begin : g_check_bank
        // No bank is asked twice in a cycle, and never in its write cycle
        assert property (@(posedge clk) disable iff (!rst_n) $onehot0(asking[b]));
        assert property (@(posedge clk) disable iff (!rst_n)
            (run_next && phase_next == 2'(WRITE_CYCLE)) |-> asking[b] == '0);
    end

    assert property (@(posedge clk) disable iff (!rst_n) row_taken |-> row_full);
    assert property (@(posedge clk) disable iff (!rst_n) (window_done && !window_open) |-> windows != 7'd0);

    // Word ages, from the plain formulas and a record of the frame that
    // last wrote each row. The frame count and word number hold runs of up
    // to 2^31 frames. A 16-bit count wrapped after 65,536 frames and failed
    // the stream checks.
    logic [31:0] frame_count;
    logic [31:0] row_frame [64];
    logic [15:0] asked_by  [ENGINES];
    logic [15:0] read_by   [ENGINES];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_count <= 32'd0;
        end else if (frame_step) begin
            frame_count <= frame_count + 32'd1;
        end
    end

    // The frame count has already stepped in the write cycle
    always_ff @(posedge clk) begin
        if (bank_enable[0] && bank_write[0]) begin
            row_frame[bank_address[0]] <= frame_count - 32'd1;
        end
    end

    for (genvar s = 0; s < STREAMS; s++) begin : g_check_stream
        localparam int ENGINE = s / 3;
        localparam int KIND   = s % 3;
        localparam int CYCLE  = read_cycle(ENGINES, ENGINE, KIND);

        int relative;
        int slot;
        int step;
        int window;
        longint word;

        always_comb begin
            relative = int'(frame_count) - first_slot(ENGINES) - slot_offset(ENGINES, ENGINE);
            slot     = floor_div(relative, 16);
            step     = relative - 16 * slot;
            if (KIND == FORWARD) begin
                window = ENGINES * slot + ENGINE;
                word   = 16 * longint'(window) + step;
            end else if (KIND == BACKWARD) begin
                window = ENGINES * (slot - 1) + ENGINE;
                word   = 16 * longint'(window) + 15 - step;
            end else if (step < 8) begin
                window = ENGINES * (slot + 1) + ENGINE - 1;
                word   = 16 * longint'(window) + 8 + step;
            end else begin
                window = ENGINES * slot + ENGINE + 1;
                word   = 16 * longint'(window) + 15 - step;
            end
        end

        // A read is issued exactly for words of windows 0 and up, in the
        // right bank and row, between one and 64 frames after their write
        assert property (@(posedge clk) disable iff (!rst_n)
            (run_q && phase == 2'(CYCLE)) |-> stream_read[s] == (word >= 0));
        assert property (@(posedge clk) disable iff (!rst_n)
            (run_q && phase == 2'(CYCLE) && word >= 0) |->
                int'(stream_bank[s]) == word % ENGINES
             && int'(stream_addr[s]) == (word / ENGINES) % 64
             && int'(row_frame[stream_addr[s]]) == word / ENGINES
             && int'(frame_count) - word / ENGINES >= 1
             && int'(frame_count) - word / ENGINES <= 64);
        assert property (@(posedge clk) disable iff (!rst_n)
            (run_q && phase == 2'(CYCLE) && word >= 0) |->
                int'(stream_word[s]) == word % 16
             && int'(stream_slot[s]) == (window / ENGINES) % 8);
    end

    // Every read lands in the stream register that asked for it
    for (genvar b = 0; b < ENGINES; b++) begin : g_check_route
        always_ff @(posedge clk) begin
            asked_by[b] <= 16'(asking[b]);
            read_by[b]  <= asked_by[b];
        end

        for (genvar s = 0; s < STREAMS; s++) begin : g_route
            localparam int CYCLE = read_cycle(ENGINES, s / 3, s % 3);

            assert property (@(posedge clk) disable iff (!rst_n)
                g_stream[s].pick[b] |-> read_by[b] == 16'(1 << s));
            assert property (@(posedge clk) disable iff (!rst_n)
                (run_q && phase == 2'(CYCLE + 1) && read_by[b] == 16'(1 << s)) |->
                    g_stream[s].crossed == bank_data[b]);
        end
    end

    // Read to stream register, against a copy of the bank as written
    for (genvar b = 0; b < ENGINES; b++) begin : g_check_capture
        logic [255:0] written_word [64];

        always_ff @(posedge clk) begin
            if (bank_enable[b] && bank_write[b]) begin
                written_word[bank_address[b]] <= row_data[256*b +: 256];
            end
        end

        for (genvar s = 0; s < STREAMS; s++) begin : g_stream_capture
            read_to_stream: assert property (@(posedge clk) disable iff (!rst_n)
                $past(bank_enable[b] && !bank_write[b] && asked_by[b] == 16'(1 << s), 2)
                |-> g_stream[s].record_q === $past(written_word[bank_address[b]], 2))
                else $error("bank %0d word not in stream register %0d two cycles after its read", b, s);
        end
    end

endmodule
