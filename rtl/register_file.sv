// ============================================================================
// register_file.sv : core registers and both configuration copies
// ============================================================================

module register_file #(
    parameter int ENGINES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        req_async,
    input  logic        write_async,
    input  logic [11:0] addr_async,
    input  logic [31:0] wdata_async,
    output logic        ack,
    output logic [31:0] rdata,
    output logic        err,

    output logic [47:0] cfg_taps,
    output logic [13:0] cfg_shape,
    output logic [63:0] cfg_events,
    output logic        enable,

    input  logic        sector_start,
    output logic        start_copy,
    input  logic        framing_error,
    input  logic        sector_end,
    input  logic        sector_end_copy,
    input  logic        window_corrected,
    input  logic        window_uncorrected,
    input  logic        window_erasure_corrected,
    input  logic         window_leaves,
    input  logic [134:0] window_event,
    input  logic [15:0]  window_index,
    input  logic [31:0]  sector_index,
    input  logic        busy,
    output logic        sector_open
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [11:0] ID_ADDRESS          = 12'h000;
    localparam logic [11:0] CONFIG_ADDRESS      = 12'h004;
    localparam logic [11:0] CTRL_ADDRESS        = 12'h008;
    localparam logic [11:0] BSTATUS_ADDRESS     = 12'h00C;
    localparam logic [11:0] STATUS_ADDRESS      = 12'h010;
    localparam logic [11:0] SECTORS_ADDRESS     = 12'h014;
    localparam logic [11:0] CORRECTED_ADDRESS   = 12'h018;
    localparam logic [11:0] UNCORRECTED_ADDRESS = 12'h01C;
    localparam logic [11:0] TAPS_ADDRESS        = 12'h020;
    localparam logic [11:0] SHAPE_ADDRESS       = 12'h024;
    localparam logic [11:0] EVENTS_ADDRESS      = 12'h028;
    localparam logic [11:0] ERASURE_ADDRESS     = 12'h02C;
    localparam logic [11:0] CAPTURE_ADDRESS     = 12'h030;
    localparam logic [11:0] CAP_SECTOR_ADDRESS  = 12'h034;
    localparam logic [11:0] CAP_WINDOW_ADDRESS  = 12'h038;
    localparam logic [11:0] CAP_CORRECT_ADDRESS = 12'h03C;
    localparam logic [11:0] CAP_RANKED1_ADDRESS = 12'h040;
    localparam logic [11:0] CAP_RANKED7_ADDRESS = 12'h058;

    // Revision 3 is release 1.2
    localparam logic [31:0] ID_VALUE     = 32'h5444_0003;
    localparam logic [31:0] TAPS_RESET   = 32'h0810_1008;
    localparam logic [31:0] SHAPE_RESET  = 32'h0000_0002;
    localparam logic [31:0] EVENTS_RESET = 32'h0B95_F731;

    // Configuration fields as the units take them
    function automatic logic [23:0] pack_taps(input logic [31:0] value);
        return {value[29:24], value[21:16], value[13:8], value[5:0]};
    endfunction

    function automatic logic [31:0] unpack_taps(input logic [23:0] taps);
        return {2'b00, taps[23:18], 2'b00, taps[17:12], 2'b00, taps[11:6], 2'b00, taps[5:0]};
    endfunction

    function automatic logic [6:0] pack_shape(input logic [31:0] value);
        return {value[10:8], value[3:0]};
    endfunction

    function automatic logic [31:0] unpack_shape(input logic [6:0] shape);
        return {21'b0, shape[6:4], 4'b0000, shape[3:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Request from the bridge
    // ------------------------------------------------------------------------
    logic request;
    logic request_low_seen;
    logic access;

    // Not cleared by the core reset, so that the first cycles after it show
    // the bridge's request as it is and not a low left by the reset
    synchronizer u_sync_req (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (req_async),
        .data_out (request)
    );

    // A request still high when the core leaves reset was cut off by it, and
    // the bridge answers it with pslverr. It must not be performed, so after
    // a reset requests are taken only once the request has been seen low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_low_seen <= 1'b0;
        end else if (!request) begin
            request_low_seen <= 1'b1;
        end
    end

    // One access per request: ack stays high until the request falls
    assign access = request && !ack && request_low_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (access) begin
            ack <= 1'b1;
        end else if (!request) begin
            ack <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    logic [9:0] word;
    logic       hit_id;
    logic       hit_config;
    logic       hit_ctrl;
    logic       hit_status;
    logic       hit_sectors;
    logic       hit_corrected;
    logic       hit_uncorrected;
    logic       hit_taps;
    logic       hit_shape;
    logic       hit_events;
    logic       hit_erasure;
    logic       hit_capture;
    logic       hit_captured;
    logic       hit_copy;
    logic       mapped;
    logic       read_only;

    assign word            = addr_async[11:2];
    assign hit_id          = word == ID_ADDRESS[11:2];
    assign hit_config      = word == CONFIG_ADDRESS[11:2];
    assign hit_ctrl        = word == CTRL_ADDRESS[11:2];
    assign hit_status      = word == STATUS_ADDRESS[11:2];
    assign hit_sectors     = word == SECTORS_ADDRESS[11:2];
    assign hit_corrected   = word == CORRECTED_ADDRESS[11:2];
    assign hit_uncorrected = word == UNCORRECTED_ADDRESS[11:2];
    assign hit_taps        = word == TAPS_ADDRESS[11:2];
    assign hit_shape       = word == SHAPE_ADDRESS[11:2];
    assign hit_events      = word == EVENTS_ADDRESS[11:2];
    assign hit_erasure     = word == ERASURE_ADDRESS[11:2];
    assign hit_capture     = word == CAPTURE_ADDRESS[11:2];
    assign hit_captured    = word >= CAP_SECTOR_ADDRESS[11:2] && word <= CAP_RANKED7_ADDRESS[11:2];

    assign hit_copy  = hit_taps || hit_shape || hit_events;
    assign read_only = hit_id || hit_config || hit_sectors || hit_corrected || hit_uncorrected || hit_erasure
                    || hit_captured;
    assign mapped    = read_only || hit_ctrl || hit_status || hit_copy || hit_capture;

    // ------------------------------------------------------------------------
    // Copy selection and sectors in flight
    // ------------------------------------------------------------------------
    logic       active_copy;
    logic       commit;
    logic       shadow_copy;
    logic [7:0] in_flight [2];
    logic [7:0] in_flight_next [2];
    logic       shadow_taken;
    logic       end_seen;
    logic       end_copy_seen;

    assign shadow_copy = !active_copy;
    assign start_copy  = active_copy ^ commit;

    // A sector starting with COMMIT pending takes the shadow copy in this cycle
    assign shadow_taken = sector_start && commit;

    for (genvar c = 0; c < 2; c++) begin : g_flight
        logic       up;
        logic       down;
        logic [7:0] count;

        assign up   = sector_start && (start_copy == c);
        assign down = end_seen && (end_copy_seen == c);

        always_comb begin
            case ({up, down})
                2'b10:   in_flight_next[c] = in_flight[c] + 8'd1;
                2'b01:   in_flight_next[c] = in_flight[c] - 8'd1;
                default: in_flight_next[c] = in_flight[c];
            endcase
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count <= 8'd0;
            end else begin
                count <= in_flight_next[c];
            end
        end

        assign in_flight[c] = count;

        no_overflow : assert property (
            @(posedge clk) disable iff (!rst_n)
            up && !down |-> count != 8'hFF
        );

        no_underflow : assert property (
            @(posedge clk) disable iff (!rst_n)
            down && !up |-> count != 8'd0
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sector_open <= 1'b0;
        end else begin
            sector_open <= in_flight_next[0] != 8'd0 || in_flight_next[1] != 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Shadow refresh
    // ------------------------------------------------------------------------
    // The copy that a commit leaves as shadow is loaded from the active one
    // in the first cycle in which no sector in flight holds it. Until then
    // the shadow copy is busy, from the cycle of the sector start on.
    logic refresh_pending;
    logic refresh;
    logic shadow_busy;
    logic read_copy;

    assign refresh     = refresh_pending && in_flight[shadow_copy] == 8'd0;
    assign shadow_busy = refresh_pending || shadow_taken;

    // While the refresh is pending the active copy holds what the shadow copy
    // will receive
    assign read_copy = refresh_pending ? active_copy : shadow_copy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refresh_pending <= 1'b0;
        end else if (shadow_taken) begin
            refresh_pending <= 1'b1;
        end else if (refresh) begin
            refresh_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Refusal
    // ------------------------------------------------------------------------
    logic write_access;
    logic refused;

    assign write_access = access && write_async;

    always_comb begin
        refused = !mapped;
        if (write_async && read_only) begin
            refused = 1'b1;
        end
        if (write_async && hit_copy && shadow_busy) begin
            refused = 1'b1;
        end
        if (write_async && hit_ctrl && wdata_async[1] && shadow_busy) begin
            refused = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------
    logic ctrl_write;
    logic status_write;
    logic framing_flag;
    logic busy_seen;

    assign ctrl_write   = write_access && hit_ctrl && !refused;
    assign status_write = write_access && hit_status;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else if (ctrl_write) begin
            enable <= wdata_async[0];
        end
    end

    // Writing 1 to a pending COMMIT does nothing, so a read-modify-write of
    // CTRL never commits twice. In the cycle in which a sector consumes it,
    // that write is refused like any commit while the shadow copy is busy.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit <= 1'b0;
        end else if (commit) begin
            commit <= !sector_start;
        end else begin
            commit <= ctrl_write && wdata_async[1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_copy <= 1'b0;
        end else if (shadow_taken) begin
            active_copy <= !active_copy;
        end
    end

    // A new framing error wins over a clear in the same cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            framing_flag <= 1'b0;
        end else if (framing_error) begin
            framing_flag <= 1'b1;
        end else if (status_write && wdata_async[0]) begin
            framing_flag <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Event capture
    // ------------------------------------------------------------------------
    // Pulses from the output unit cross the die, so they are registered here
    // before they reach the counters and their clock gates
    logic corrected_seen;
    logic uncorrected_seen;
    logic erasure_seen;
    logic leaves_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_seen         <= 1'b0;
            end_copy_seen    <= 1'b0;
            corrected_seen   <= 1'b0;
            uncorrected_seen <= 1'b0;
            erasure_seen     <= 1'b0;
            leaves_seen      <= 1'b0;
            busy_seen        <= 1'b0;
        end else begin
            end_seen         <= sector_end;
            end_copy_seen    <= sector_end_copy;
            corrected_seen   <= window_corrected;
            uncorrected_seen <= window_uncorrected;
            erasure_seen     <= window_erasure_corrected;
            leaves_seen      <= window_leaves;
            busy_seen        <= busy || sector_open;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    // Each counter steps in two halves of 16 bits, with the carry into the
    // upper half looked up a step ahead, so that no 32-bit carry chain lies
    // in one core cycle.
    logic [3:0]  counted;
    logic [31:0] counts [4];

    assign counted = {erasure_seen, uncorrected_seen, corrected_seen, end_seen};

    for (genvar k = 0; k < 4; k++) begin : g_counter
        logic        clk_count;
        logic [15:0] low;
        logic [15:0] high;
        logic        low_full;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (counted[k] || !rst_n),
            .test_mode (test_mode),
            .gated_clk (clk_count)
        );

        always_ff @(posedge clk_count) begin
            if (!rst_n) begin
                low      <= '0;
                high     <= '0;
                low_full <= 1'b0;
            end else begin
                low      <= low + 16'd1;
                low_full <= low == 16'hFFFE;
                if (low_full) begin
                    high <= high + 16'd1;
                end
            end
        end

        assign counts[k] = {high, low};
    end

    // ------------------------------------------------------------------------
    // Error-event capture
    // ------------------------------------------------------------------------
    // Armed by a write of 1 to CAPTURE.ARM, the capture takes the next window
    // with a nonzero syndrome in the cycle after it leaves the output unit,
    // whose fields still hold then, and keeps it until the next arm. With
    // CAPTURE.MODE set it passes over windows that found a correction. A
    // write to CAPTURE wins over a window in the same cycle.
    logic         capture_write;
    logic         armed_q;
    logic         held_q;
    logic         mode_q;
    logic         capture_now;
    logic         clk_capture;
    logic [31:0]  captured_sector_q;
    logic [15:0]  captured_index_q;
    logic [134:0] captured_event_q;

    assign capture_write = write_access && hit_capture;
    assign capture_now   = armed_q && leaves_seen && window_event[2:0] != 3'd0 && !(mode_q && window_event[3])
                        && !capture_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
            held_q  <= 1'b0;
        end else if (capture_write) begin
            armed_q <= wdata_async[0];
            held_q  <= held_q && !wdata_async[0];
        end else if (capture_now) begin
            armed_q <= 1'b0;
            held_q  <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode_q <= 1'b0;
        end else if (capture_write) begin
            mode_q <= wdata_async[2];
        end
    end

    clock_gate u_gate_capture (
        .clk       (clk),
        .enable    (capture_now || !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
        if (!rst_n) begin
            captured_sector_q <= '0;
            captured_index_q  <= '0;
            captured_event_q  <= '0;
        end else begin
            captured_sector_q <= sector_index;
            captured_index_q  <= window_index;
            captured_event_q  <= window_event;
        end
    end

    // Fields of the captured event word: {ranked events 134:23, margin 22:17,
    // mask 16:13, event 12:10, position 9:4, found 3, syndrome 2:0}; ranked
    // event v (syndrome v) at 23 + 16(v-1) as {found, position, event, margin}
    logic [31:0] captured_window;
    logic [31:0] captured_correction;
    logic [31:0] captured_ranked [7];

    assign captured_window     = {12'd0, captured_event_q[3], captured_event_q[2:0], captured_index_q};
    assign captured_correction = {2'd0, captured_event_q[22:17], 4'd0, captured_event_q[16:13],
                                  5'd0, captured_event_q[12:10], 2'd0, captured_event_q[9:4]};

    for (genvar v = 0; v < 7; v++) begin : g_ranked
        logic [15:0] entry;
        assign entry = captured_event_q[23 + 16*v +: 16];
        assign captured_ranked[v] = {entry[15], 9'd0, entry[5:0], 5'd0, entry[8:6], 2'd0, entry[14:9]};
    end

    // ------------------------------------------------------------------------
    // Configuration copies
    // ------------------------------------------------------------------------
    logic [23:0] taps   [2];
    logic [6:0]  shape  [2];
    logic [31:0] events [2];

    for (genvar c = 0; c < 2; c++) begin : g_copy
        logic        clk_copy;
        logic        selected;
        logic        refreshed;
        logic [23:0] taps_q;
        logic [6:0]  shape_q;
        logic [31:0] events_q;

        // The gate opens on any write to this copy. Refusal depends on the
        // sector start, which arrives late, so it only steers the data.
        assign selected  = write_access && hit_copy && (shadow_copy == c);
        assign refreshed = refresh && (shadow_copy == c);

        clock_gate u_gate (
            .clk       (clk),
            .enable    (selected || refreshed || !rst_n),
            .test_mode (test_mode),
            .gated_clk (clk_copy)
        );

        always_ff @(posedge clk_copy) begin
            if (!rst_n) begin
                taps_q   <= pack_taps(TAPS_RESET);
                shape_q  <= pack_shape(SHAPE_RESET);
                events_q <= EVENTS_RESET;
            end else if (refreshed) begin
                taps_q   <= taps[1 - c];
                shape_q  <= shape[1 - c];
                events_q <= events[1 - c];
            end else if (!refused) begin
                if (hit_taps) begin
                    taps_q <= pack_taps(wdata_async);
                end
                if (hit_shape) begin
                    shape_q <= pack_shape(wdata_async);
                end
                if (hit_events) begin
                    events_q <= wdata_async;
                end
            end
        end

        assign taps[c]   = taps_q;
        assign shape[c]  = shape_q;
        assign events[c] = events_q;
    end

    assign cfg_taps   = {taps[1], taps[0]};
    assign cfg_shape  = {shape[1], shape[0]};
    assign cfg_events = {events[1], events[0]};

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic [31:0] register_value;

    always_comb begin
        case (word)
            ID_ADDRESS[11:2]:          register_value = ID_VALUE;
            CONFIG_ADDRESS[11:2]:      register_value = 32'(ENGINES);
            CTRL_ADDRESS[11:2]:        register_value = {30'b0, commit, enable};
            STATUS_ADDRESS[11:2]:      register_value = {28'b0, busy_seen, shadow_busy, active_copy, framing_flag};
            SECTORS_ADDRESS[11:2]:     register_value = counts[0];
            CORRECTED_ADDRESS[11:2]:   register_value = counts[1];
            UNCORRECTED_ADDRESS[11:2]: register_value = counts[2];
            TAPS_ADDRESS[11:2]:        register_value = unpack_taps(taps[read_copy]);
            SHAPE_ADDRESS[11:2]:       register_value = unpack_shape(shape[read_copy]);
            EVENTS_ADDRESS[11:2]:      register_value = events[read_copy];
            ERASURE_ADDRESS[11:2]:     register_value = counts[3];
            CAPTURE_ADDRESS[11:2]:     register_value = {29'b0, mode_q, held_q, armed_q};
            CAP_SECTOR_ADDRESS[11:2]:  register_value = captured_sector_q;
            CAP_WINDOW_ADDRESS[11:2]:  register_value = captured_window;
            CAP_CORRECT_ADDRESS[11:2]: register_value = captured_correction;
            default: begin
                register_value = '0;
                for (int v = 0; v < 7; v++) begin
                    if (word == CAP_RANKED1_ADDRESS[11:2] + 10'(v)) begin
                        register_value = captured_ranked[v];
                    end
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Response, held while ack is high
    // ------------------------------------------------------------------------
    // No core reset here. The bridge sees ack and the core's reset through
    // separate synchronizers and may take the response up to two pclk cycles
    // after the core has entered reset, so only the next access may change it.
    logic        clk_response;
    logic [31:0] read_data;
    logic        read_error;

    clock_gate u_gate_response (
        .clk       (clk),
        .enable    (access),
        .test_mode (test_mode),
        .gated_clk (clk_response)
    );

    always_ff @(posedge clk_response) begin
        read_data  <= (write_async || refused) ? 32'd0 : register_value;
        read_error <= refused;
    end

    assign rdata = read_data;
    assign err   = read_error;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // An access takes a request in its first cycle high, so one that was high
    // when the core left reset is never performed
    no_access_before_request_low : assert property (
        @(posedge clk) disable iff (!rst_n)
        access |-> $past(!request)
    );

    // The bridge samples the response up to two pclk cycles after the
    // acknowledge it sees, so nothing, a core reset included, may change the
    // response while ack is high
    response_held : assert property (
        @(posedge clk)
        $past(ack) |-> $stable(read_data) && $stable(read_error)
    );

    // BSTATUS lives in the bridge and never reaches the core
    no_bridge_register : assert property (
        @(posedge clk) disable iff (!rst_n)
        access |-> word != BSTATUS_ADDRESS[11:2]
    );

    // A held capture changes only when firmware arms it again or a core
    // reset clears it, so reads of several words are coherent
    capture_held_stable : assert property (
        @(posedge clk) disable iff (!rst_n)
        held_q && !capture_write |=> $stable(captured_event_q) && $stable(captured_sector_q)
                                     && $stable(captured_index_q)
    );

    capture_only_armed : assert property (
        @(posedge clk) disable iff (!rst_n)
        capture_now |-> armed_q && !held_q
    );

    no_commit_while_refresh : assert property (
        @(posedge clk) disable iff (!rst_n)
        refresh_pending |-> !commit
    );

    no_start_on_pending_copy : assert property (
        @(posedge clk) disable iff (!rst_n)
        sector_start |-> !(refresh_pending && start_copy == shadow_copy)
    );

    idle_shadow_without_refresh : assert property (
        @(posedge clk) disable iff (!rst_n)
        !refresh_pending |-> in_flight[shadow_copy] == 8'd0
    );

    copies_equal_after_refresh : assert property (
        @(posedge clk) disable iff (!rst_n)
        refresh |=> taps[0] == taps[1] && shape[0] == shape[1] && events[0] == events[1]
    );

    active_copy_held : assert property (
        @(posedge clk) disable iff (!rst_n)
        $past(rst_n) && $stable(active_copy) |->
            taps[active_copy] == $past(taps[active_copy])
            && shape[active_copy] == $past(shape[active_copy])
            && events[active_copy] == $past(events[active_copy])
    );

endmodule
