// ============================================================================
// input_unit.sv : sample framing, branch metrics and row staging
// ============================================================================

module input_unit #(
    parameter int ENGINES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,

    input  logic                    smp_valid,
    input  logic                    smp_last,
    input  logic [63:0]             smp_data,
    output logic                    smp_ready,

    input  logic                    enable,
    input  logic [47:0]             cfg_taps,
    input  logic [13:0]             cfg_shape,

    output logic                    sector_start,
    input  logic                    start_copy,
    output logic                    framing_error,

    input  logic                    flush,
    output logic                    holding,
    output logic                    window_open,

    output logic [256*ENGINES-1:0]  row_data,
    output logic                    row_full,
    output logic                    row_next,
    output logic                    row_valid,
    input  logic                    row_taken,

    output logic                    flag_write,
    output logic [2:0]              flag_engine,
    output logic [2:0]              flag_slot,
    output logic [6:0]              flag_data
);

    localparam int GROUP    = ENGINES;
    localparam int BRANCHES = 14;

    // Three beat slots let five engines take five beats in eight cycles
    localparam int SLOTS    = (ENGINES > 4) ? 3 : 2;
    localparam int RING     = 8 * SLOTS;
    localparam int WIDE     = $clog2(RING);
    localparam int SLOT_BITS = $clog2(SLOTS);

    // ------------------------------------------------------------------------
    // Ideal values of both configuration copies
    // ------------------------------------------------------------------------

    function automatic int branch_number(input int index);
        return (index < 5) ? index : (index < 9) ? index + 1 : index + 2;
    endfunction

    function automatic logic [8:0] ideal_value(input logic [23:0] taps, input int branch);
        logic signed [8:0] sum;
        logic signed [5:0] tap;
        sum = '0;
        for (int k = 0; k < 4; k++) begin
            tap = taps[6*k +: 6];
            if (((branch >> (3 - k)) & 1) == 1) begin
                sum = sum + 9'(tap);
            end else begin
                sum = sum - 9'(tap);
            end
        end
        return sum;
    endfunction

    // Registered from the configuration every cycle. A copy is written at
    // least one APB access before a sector can take it, so the cycle of delay
    // is never seen.
    logic [251:0] ideal;
    logic [7:0]   shift;

    for (genvar c = 0; c < 2; c++) begin : g_ideal
        for (genvar i = 0; i < BRANCHES; i++) begin : g_branch
            always_ff @(posedge clk) begin
                ideal[126*c + 9*i +: 9] <= ideal_value(cfg_taps[24*c +: 24], branch_number(i));
            end
        end

        always_ff @(posedge clk) begin
            shift[4*c +: 4] <= cfg_shape[7*c +: 4];
        end
    end

    // ------------------------------------------------------------------------
    // Window framing
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        BOUNDARY = 2'd0,
        SECTOR   = 2'd1,
        PADDING  = 2'd2,
        FLUSH    = 2'd3
    } mode_t;

    mode_t      mode;
    mode_t      mode_next;
    logic [2:0] beat;
    logic       sector_open;
    logic       sector_copy;
    logic       window_first;
    logic [2:0] window_engine;
    logic [2:0] window_slot;
    logic       ready_q;

    logic [5:0] count;
    logic [5:0] count_next;
    logic       space;
    logic       accept;
    logic       insert;
    logic       put;
    logic       opening;
    logic       copy_now;
    logic       closing;
    logic       window_end;
    logic       tick;
    logic       fits_after_put;
    logic       fits_after_idle;

    assign space    = count <= 6'(RING - 8);
    assign accept   = smp_valid && ready_q;
    assign opening  = accept && mode == BOUNDARY && !sector_open;
    assign copy_now = opening ? start_copy : sector_copy;
    assign closing  = accept && (smp_last || beat == 3'd7);

    // A beat offered while enabled takes the boundary before a flush window
    always_comb begin
        insert = 1'b0;
        if (!accept && space) begin
            case (mode)
                PADDING, FLUSH: insert = 1'b1;
                BOUNDARY:       insert = !sector_open && flush && !(smp_valid && enable);
                default:        insert = 1'b0;
            endcase
        end
    end

    assign put        = accept || insert;
    assign window_end = put && beat == 3'd7;

    always_comb begin
        mode_next = mode;
        case (mode)
            BOUNDARY: begin
                if (accept) begin
                    mode_next = smp_last ? PADDING : SECTOR;
                end else if (insert) begin
                    mode_next = FLUSH;
                end
            end
            SECTOR: begin
                if (accept && smp_last) begin
                    mode_next = (beat == 3'd7) ? BOUNDARY : PADDING;
                end else if (accept && beat == 3'd7) begin
                    mode_next = BOUNDARY;
                end
            end
            default: begin
                if (window_end) begin
                    mode_next = BOUNDARY;
                end
            end
        endcase
    end

    assign count_next = count + (put ? 6'd8 : 6'd0) - (tick ? 6'(GROUP) : 6'd0);

    // Both outcomes of the sample port are ready before it arrives
    assign fits_after_put  = count + 6'd8 - (tick ? 6'(GROUP) : 6'd0) <= 6'(RING - 8);
    assign fits_after_idle = count - (tick ? 6'(GROUP) : 6'd0) <= 6'(RING - 8);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode          <= BOUNDARY;
            beat          <= 3'd0;
            sector_open   <= 1'b0;
            sector_copy   <= 1'b0;
            window_first  <= 1'b0;
            window_engine <= 3'd0;
            window_slot   <= 3'd0;
            ready_q       <= 1'b0;
        end else begin
            mode    <= mode_next;
            ready_q <= enable && (put ? fits_after_put : fits_after_idle)
                    && (mode_next == BOUNDARY || mode_next == SECTOR);
            if (put) begin
                beat <= beat + 3'd1;
            end
            // A beat that opens a sector and carries smp_last closes it again
            if (accept && smp_last) begin
                sector_open <= 1'b0;
            end else if (opening) begin
                sector_open <= 1'b1;
            end
            if (opening) begin
                sector_copy <= start_copy;
            end
            if (accept && mode == BOUNDARY) begin
                window_first <= !sector_open;
            end
            if (window_end) begin
                if (window_engine == 3'(ENGINES - 1)) begin
                    window_engine <= 3'd0;
                    window_slot   <= window_slot + 3'd1;
                end else begin
                    window_engine <= window_engine + 3'd1;
                end
            end
        end
    end

    assign smp_ready     = ready_q;
    assign window_open   = accept && mode == BOUNDARY;
    assign sector_start  = opening;
    assign framing_error = accept && smp_last && beat != 3'd7;

    // ------------------------------------------------------------------------
    // Window flags
    // ------------------------------------------------------------------------

    // Written when a window opens and again when its last beat closes it.
    // The write leaves from flops to keep the sample port off the table.
    logic       first_now;
    logic       flag_now;
    logic [6:0] flag_value;

    assign first_now = (mode == BOUNDARY) ? !sector_open : window_first;
    assign flag_now  = (put && mode == BOUNDARY) || closing;

    always_comb begin
        if (!accept) begin
            flag_value = 7'd0;
        end else if (smp_last) begin
            flag_value = {copy_now, beat, 1'b1, first_now, 1'b1};
        end else begin
            flag_value = {copy_now, 3'd7, 1'b0, first_now, 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flag_write <= 1'b0;
        end else begin
            flag_write <= flag_now;
        end
    end

    always_ff @(posedge clk) begin
        if (flag_now) begin
            flag_engine <= window_engine;
            flag_slot   <= window_slot;
            flag_data   <= flag_value;
        end
    end

    // ------------------------------------------------------------------------
    // Position ring
    // ------------------------------------------------------------------------

    // Padding and flush beats are erased positions of sample 0. The arrays
    // are filled out to a power of two so that no index reads past the end.
    logic [7:0]                  ring       [1 << WIDE];
    logic [(1 << SLOT_BITS)-1:0] ring_copy;
    logic [(1 << SLOT_BITS)-1:0] ring_valid;
    logic [SLOTS-1:0]            ring_live;
    logic [SLOT_BITS-1:0] write_slot;
    logic [WIDE-1:0]      read_point;
    logic [WIDE-1:0]      read_after;
    logic [WIDE-1:0]      place      [GROUP];
    logic [63:0]      put_data;

    assign put_data = accept ? smp_data : {8{8'h80}};

    // Ring positions taken by this group, and the read point after it
    always_comb begin
        for (int i = 0; i < GROUP; i++) begin
            place[i] = WIDE'((6'(read_point) + 6'(i)) % 6'(RING));
        end
        read_after = WIDE'((6'(read_point) + 6'(GROUP)) % 6'(RING));
    end

    for (genvar p = RING; p < (1 << WIDE); p++) begin : g_ring_fill
        assign ring[p] = 8'd0;
    end

    for (genvar w = SLOTS; w < (1 << SLOT_BITS); w++) begin : g_slot_fill
        assign ring_copy[w]  = 1'b0;
        assign ring_valid[w] = 1'b0;
    end

    for (genvar w = 0; w < SLOTS; w++) begin : g_ring_slot
        logic clk_slot;
        logic ending;

        clock_gate u_gate_slot (
            .clk       (clk),
            .enable    ((put && write_slot == SLOT_BITS'(w)) || !rst_n),
            .test_mode (test_mode),
            .gated_clk (clk_slot)
        );

        logic [63:0] lanes_q;
        logic        copy_q;
        logic        valid_q;

        always_ff @(posedge clk_slot) begin
            lanes_q <= put_data;
            copy_q  <= copy_now;
            valid_q <= accept || mode == PADDING;
        end

        for (genvar p = 0; p < 8; p++) begin : g_lane
            assign ring[8*w + p] = lanes_q[8*p +: 8];
        end

        assign ring_copy[w]  = copy_q;
        assign ring_valid[w] = valid_q;

        // Live from its write until the group that takes its last position
        always_comb begin
            ending = 1'b0;
            for (int i = 0; i < GROUP; i++) begin
                if (place[i] == WIDE'(8*w + 7)) begin
                    ending = tick;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                ring_live[w] <= 1'b0;
            end else if (put && write_slot == SLOT_BITS'(w)) begin
                ring_live[w] <= 1'b1;
            end else if (ending) begin
                ring_live[w] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count      <= 6'd0;
            write_slot <= '0;
            read_point <= '0;
        end else begin
            count <= count_next;
            if (put) begin
                write_slot <= (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
            end
            if (tick) begin
                read_point <= read_after;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Metric pipeline
    // ------------------------------------------------------------------------

    // The three stages move together whenever the last one can hand on its group
    logic                 advance;
    logic                 clk_pipe;
    logic [1:0]           group_count;
    logic [6:0]           take_sample [GROUP];
    logic                 take_erased [GROUP];
    logic                 take_copy   [GROUP];
    logic                 take_valid;
    logic [6:0]           first_sample [GROUP];
    logic                 first_erased [GROUP];
    logic                 first_copy   [GROUP];
    logic [2:0]           present;
    logic [2:0]           valid;
    logic [1:0]           group [3];
    logic [64*GROUP-1:0]  records;
    logic                 slot_free;
    logic                 row_load;

    assign slot_free = !row_full || row_taken;
    assign row_load  = present[2] && group[2] == 2'd3 && slot_free;
    assign advance   = !present[2] || group[2] != 2'd3 || slot_free;
    assign tick      = advance && count >= 6'(GROUP);

    always_comb begin
        take_valid = 1'b0;
        for (int i = 0; i < GROUP; i++) begin
            take_sample[i] = ring[place[i]][6:0];
            take_erased[i] = ring[place[i]][7];
            take_copy[i]   = ring_copy[place[i][WIDE-1:3]];
            take_valid     = take_valid || ring_valid[place[i][WIDE-1:3]];
        end
    end

    clock_gate u_gate_pipe (
        .clk       (clk),
        .enable    (advance || !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_pipe)
    );

    always_ff @(posedge clk_pipe) begin
        for (int i = 0; i < GROUP; i++) begin
            first_sample[i] <= take_sample[i];
            first_erased[i] <= take_erased[i];
            first_copy[i]   <= take_copy[i];
        end
    end

    always_ff @(posedge clk_pipe) begin
        if (!rst_n) begin
            present     <= 3'd0;
            valid       <= 3'd0;
            group[0]    <= 2'd0;
            group[1]    <= 2'd0;
            group[2]    <= 2'd0;
            group_count <= 2'd0;
        end else begin
            present  <= {present[1:0], tick};
            valid    <= {valid[1:0], tick && take_valid};
            group[0] <= group_count;
            group[1] <= group[0];
            group[2] <= group[1];
            if (tick) begin
                group_count <= group_count + 2'd1;
            end
        end
    end

    for (genvar i = 0; i < GROUP; i++) begin : g_position
        branch_metric u_metric (
            .clk    (clk_pipe),
            .sample (first_sample[i]),
            .erased (first_erased[i]),
            .copy   (first_copy[i]),
            .ideal  (ideal),
            .shift  (shift),
            .record (records[64*i +: 64])
        );
    end

    // ------------------------------------------------------------------------
    // Row staging
    // ------------------------------------------------------------------------

    // Groups 0 to 2 wait in the assembly; group 3 joins them on the way into
    // the staged row, which the banks write in cycle 3 of its frame.
    logic [64*GROUP-1:0] assembly [3];
    logic [2:0]          assembly_valid;
    logic                clk_row;
    logic                full_q;
    logic                valid_q;

    for (genvar g = 0; g < 3; g++) begin : g_assembly
        logic clk_group;
        logic loading;

        assign loading = present[2] && group[2] == 2'(g);

        clock_gate u_gate_group (
            .clk       (clk),
            .enable    (loading || !rst_n),
            .test_mode (test_mode),
            .gated_clk (clk_group)
        );

        logic [64*GROUP-1:0] group_q;

        always_ff @(posedge clk_group) begin
            group_q <= records;
        end

        assign assembly[g] = group_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                assembly_valid[g] <= 1'b0;
            end else if (loading) begin
                assembly_valid[g] <= valid[2];
            end else if (row_load) begin
                assembly_valid[g] <= 1'b0;
            end
        end
    end

    clock_gate u_gate_row (
        .clk       (clk),
        .enable    (row_load || !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_row)
    );

    always_ff @(posedge clk_row) begin
        row_data <= {records, assembly[2], assembly[1], assembly[0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            full_q  <= 1'b0;
            valid_q <= 1'b0;
        end else if (row_load) begin
            full_q  <= 1'b1;
            valid_q <= valid[2] || (|assembly_valid);
        end else if (row_taken) begin
            full_q  <= 1'b0;
            valid_q <= 1'b0;
        end
    end

    assign row_full  = full_q;
    assign row_valid = valid_q;
    assign row_next  = present[2] && group[2] == 2'd3;

    // ------------------------------------------------------------------------
    // Sector data still held here
    // ------------------------------------------------------------------------

    assign holding = (|(ring_live & ring_valid[SLOTS-1:0])) || (|(present & valid)) || (|assembly_valid) || valid_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n) count <= 6'(RING));
    assert property (@(posedge clk) disable iff (!rst_n) accept |-> space);
    assert property (@(posedge clk) disable iff (!rst_n) row_taken |-> full_q);

endmodule
