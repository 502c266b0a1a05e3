// ============================================================================
// output_unit.sv : window order and decision stream
// ============================================================================

module output_unit #(
    parameter int ENGINES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,

    input  logic [ENGINES-1:0]      out_valid,
    output logic [ENGINES-1:0]      out_ready,
    input  logic [64*ENGINES-1:0]   out_data,
    input  logic [3*ENGINES-1:0]    out_beat,
    input  logic [7*ENGINES-1:0]    out_flags,
    input  logic [ENGINES-1:0]      out_corrected,
    input  logic [ENGINES-1:0]      out_uncorrected,
    input  logic [ENGINES-1:0]      out_erasure_corrected,
    input  logic [135*ENGINES-1:0]  out_event,

    output logic                    dec_valid,
    output logic                    dec_last,
    output logic [63:0]             dec_data,
    input  logic                    dec_ready,

    output logic                    sector_end,
    output logic                    sector_end_copy,
    output logic                    window_corrected,
    output logic                    window_uncorrected,
    output logic                    window_erasure_corrected,
    output logic                    window_done,

    output logic                    window_leaves,
    output logic [134:0]            window_event,
    output logic [15:0]             window_index,
    output logic [31:0]             sector_index
);

    localparam int TURN_BITS = $clog2(ENGINES);

    // ------------------------------------------------------------------------
    // Engine in turn
    // ------------------------------------------------------------------------

    logic [TURN_BITS-1:0] turn;
    logic                 offered;
    logic [63:0]          data;
    logic [2:0]           beat;
    logic [6:0]           flags;
    logic                 corrected;
    logic                 uncorrected;
    logic                 erasure_corrected;
    logic [134:0]         event_fields;
    logic [1:0]           count;
    logic                 room;
    logic                 taken;
    logic                 keep;
    logic                 last;

    always_comb begin
        offered     = 1'b0;
        data        = '0;
        beat        = '0;
        flags       = '0;
        corrected   = 1'b0;
        uncorrected = 1'b0;
        erasure_corrected = 1'b0;
        event_fields      = '0;
        for (int e = 0; e < ENGINES; e++) begin
            if (turn == TURN_BITS'(e)) begin
                offered     = out_valid[e];
                data        = out_data[64*e +: 64];
                beat        = out_beat[3*e +: 3];
                flags       = out_flags[7*e +: 7];
                corrected   = out_corrected[e];
                uncorrected = out_uncorrected[e];
                erasure_corrected = out_erasure_corrected[e];
                event_fields      = out_event[135*e +: 135];
            end
        end
    end

    // Ready depends only on flops, never on dec_ready
    assign room  = count != 2'd2;
    assign taken = offered && room;

    // Flags: valid in bit 0, last in bit 2, beats minus one in bits 5:3
    assign keep = taken && flags[0] && beat <= flags[5:3];
    assign last = flags[2] && beat == flags[5:3];

    for (genvar e = 0; e < ENGINES; e++) begin : g_ready
        assign out_ready[e] = room && turn == TURN_BITS'(e);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn <= '0;
        end else if (taken && beat == 3'd7) begin
            turn <= (turn == TURN_BITS'(ENGINES - 1)) ? '0 : turn + 1'b1;
        end
    end

    // CORRECTED and ERASURE_CORRECTED are told on the last beat, once the
    // read-out knows whether a flipped position was known
    assign window_corrected         = taken && beat == 3'd7 && flags[0] && corrected;
    assign window_erasure_corrected = taken && beat == 3'd7 && flags[0] && erasure_corrected;
    assign window_uncorrected       = taken && beat == 3'd0 && flags[0] && uncorrected;
    assign window_done              = taken && beat == 3'd7 && flags[0];

    // ------------------------------------------------------------------------
    // Windows for the error-event capture
    // ------------------------------------------------------------------------
    // A window leaves when its first beat is taken. Its event fields, index
    // and sector count hold at least until its last beat is taken, so the
    // register file may take them in the cycle after.
    logic [15:0] index_q;
    logic [31:0] sector_q;
    logic        clk_index;

    assign window_leaves = taken && beat == 3'd0 && flags[0];
    assign window_event  = event_fields;
    assign window_index  = index_q;
    assign sector_index  = sector_q;

    clock_gate u_gate_index (
        .clk       (clk),
        .enable    (window_done || !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_index)
    );

    always_ff @(posedge clk_index) begin
        if (!rst_n) begin
            index_q  <= '0;
            sector_q <= '0;
        end else if (flags[2]) begin
            index_q  <= '0;
            sector_q <= sector_q + 32'd1;
        end else begin
            index_q  <= index_q + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Two-entry queue
    // ------------------------------------------------------------------------

    logic [65:0] head;
    logic [65:0] tail;
    logic        pop;
    logic        head_load;
    logic        tail_load;
    logic        clk_head;
    logic        clk_tail;

    assign pop       = count != 2'd0 && dec_ready;
    assign head_load = (keep && (count == 2'd0 || (count == 2'd1 && pop))) || (pop && count == 2'd2);
    assign tail_load = keep && count == 2'd1 && !pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (keep && !pop) begin
            count <= count + 2'd1;
        end else if (pop && !keep) begin
            count <= count - 2'd1;
        end
    end

    clock_gate u_gate_head (
        .clk       (clk),
        .enable    (head_load || !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_head)
    );

    clock_gate u_gate_tail (
        .clk       (clk),
        .enable    (tail_load || !rst_n),
        .test_mode (test_mode),
        .gated_clk (clk_tail)
    );

    always_ff @(posedge clk_head) begin
        head <= (count == 2'd2) ? tail : {flags[6], last, data};
    end

    always_ff @(posedge clk_tail) begin
        tail <= {flags[6], last, data};
    end

    assign dec_valid       = count != 2'd0;
    assign dec_data        = head[63:0];
    assign dec_last        = head[64];
    assign sector_end      = pop && head[64];
    assign sector_end_copy = head[65];

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n) (dec_valid && !dec_ready) |=> (dec_valid && $stable(head)));
    assert property (@(posedge clk) disable iff (!rst_n) count != 2'd3);

    // The register file takes a leaving window's fields one cycle late
    capture_fields_held : assert property (
        @(posedge clk) disable iff (!rst_n)
        window_leaves |=> $stable(window_event) && $stable(window_index) && $stable(sector_index)
    );

endmodule
