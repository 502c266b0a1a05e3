// ============================================================================
// trellis_detector.sv : top of the trellis detector
// ============================================================================

module trellis_detector #(
    parameter int ENGINES = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         smp_valid,
    input  logic         smp_last,
    input  logic [63:0]  smp_data,
    output logic         smp_ready,

    output logic         dec_valid,
    output logic         dec_last,
    output logic [63:0]  dec_data,
    input  logic         dec_ready,

    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic apb_ready_n;
    logic apb_rst_n;
    logic apb_next_n;

    // The core reset enters and leaves on a clk edge
    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset (
        .clk          (clk),
        .reset_in_n   (rst_n),
        .test_mode    (test_mode),
        .reset_out_n  (core_rst_n),
        .reset_next_n ()
    );

    // presetn clears this synchronizer without a clock, and its output gates
    // pready alone
    reset_sync u_apb_reset (
        .clk          (pclk),
        .reset_in_n   (presetn),
        .test_mode    (test_mode),
        .reset_out_n  (apb_ready_n),
        .reset_next_n ()
    );

    // The bridge's registers take the reset through two more stages, so that
    // every one of them sees it on the same pclk edge. A presetn pulse that
    // holds no edge still keeps the first synchronizer low over two edges.
    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_bridge_reset (
        .clk          (pclk),
        .reset_in_n   (apb_ready_n),
        .test_mode    (test_mode),
        .reset_out_n  (apb_rst_n),
        .reset_next_n (apb_next_n)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic        req;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        ack;
    logic [31:0] rdata;
    logic        err;
    logic        sector_open;

    logic [47:0] cfg_taps;
    logic [13:0] cfg_shape;
    logic [63:0] cfg_events;
    logic        enable;
    logic        sector_start;
    logic        start_copy;
    logic        framing_error;
    logic        sector_end;
    logic        sector_end_copy;
    logic        window_corrected;
    logic        window_uncorrected;
    logic        window_erasure_corrected;
    logic        window_leaves;
    logic [134:0] window_event;
    logic [15:0] window_index;
    logic [31:0] sector_index;
    logic        window_open;
    logic        window_done;
    logic        flush;
    logic        busy;

    apb_bridge u_bridge (
        .pclk              (pclk),
        .presetn_sync      (apb_rst_n),
        .presetn_next      (apb_next_n),
        .ready_enable      (apb_ready_n),
        .test_mode         (test_mode),
        .paddr             (paddr),
        .psel              (psel),
        .penable           (penable),
        .pwrite            (pwrite),
        .pwdata            (pwdata),
        .prdata            (prdata),
        .pready            (pready),
        .pslverr           (pslverr),
        .core_ready_async  (core_rst_n),
        .sector_open_async (sector_open),
        .req               (req),
        .write             (write),
        .addr              (addr),
        .wdata             (wdata),
        .ack_async         (ack),
        .rdata_async       (rdata),
        .err_async         (err)
    );

    register_file #(
        .ENGINES (ENGINES)
    ) u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .req_async          (req),
        .write_async        (write),
        .addr_async         (addr),
        .wdata_async        (wdata),
        .ack                (ack),
        .rdata              (rdata),
        .err                (err),
        .cfg_taps           (cfg_taps),
        .cfg_shape          (cfg_shape),
        .cfg_events         (cfg_events),
        .enable             (enable),
        .sector_start       (sector_start),
        .start_copy         (start_copy),
        .framing_error      (framing_error),
        .sector_end         (sector_end),
        .sector_end_copy    (sector_end_copy),
        .window_corrected   (window_corrected),
        .window_uncorrected (window_uncorrected),
        .window_erasure_corrected (window_erasure_corrected),
        .window_leaves      (window_leaves),
        .window_event       (window_event),
        .window_index       (window_index),
        .sector_index       (sector_index),
        .busy               (busy),
        .sector_open        (sector_open)
    );

    // ------------------------------------------------------------------------
    // Input unit
    // ------------------------------------------------------------------------

    logic                    ready;
    logic [256*ENGINES-1:0]  row_data;
    logic                    row_full;
    logic                    row_next;
    logic                    row_valid;
    logic                    row_taken;
    logic                    holding;
    logic                    flag_write;
    logic [2:0]              flag_engine;
    logic [2:0]              flag_slot;
    logic [6:0]              flag_data;

    input_unit #(
        .ENGINES (ENGINES)
    ) u_input (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .smp_valid     (smp_valid),
        .smp_last      (smp_last),
        .smp_data      (smp_data),
        .smp_ready     (ready),
        .enable        (enable),
        .cfg_taps      (cfg_taps),
        .cfg_shape     (cfg_shape),
        .sector_start  (sector_start),
        .start_copy    (start_copy),
        .framing_error (framing_error),
        .flush         (flush),
        .holding       (holding),
        .window_open   (window_open),
        .row_data      (row_data),
        .row_full      (row_full),
        .row_next      (row_next),
        .row_valid     (row_valid),
        .row_taken     (row_taken),
        .flag_write    (flag_write),
        .flag_engine   (flag_engine),
        .flag_slot     (flag_slot),
        .flag_data     (flag_data)
    );

    // ------------------------------------------------------------------------
    // Metric store
    // ------------------------------------------------------------------------

    logic                   run;
    logic [ENGINES-1:0]     room;
    logic [64*ENGINES-1:0]  fwd_rec;
    logic [6*ENGINES-1:0]   fwd_pos;
    logic [7*ENGINES-1:0]   fwd_flags;
    logic [64*ENGINES-1:0]  bwd_rec;
    logic [6*ENGINES-1:0]   bwd_pos;
    logic [7*ENGINES-1:0]   bwd_flags;
    logic [64*ENGINES-1:0]  wu_rec;
    logic [6*ENGINES-1:0]   wu_pos;
    logic [ENGINES-1:0]     wu_dir;
    logic [7*ENGINES-1:0]   wu_flags;

    metric_store #(
        .ENGINES (ENGINES)
    ) u_store (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .row_data    (row_data),
        .row_full    (row_full),
        .row_next    (row_next),
        .row_valid   (row_valid),
        .row_taken   (row_taken),
        .holding     (holding),
        .window_open (window_open),
        .window_done (window_done),
        .flag_write  (flag_write),
        .flag_engine (flag_engine),
        .flag_slot   (flag_slot),
        .flag_data   (flag_data),
        .room        (room),
        .run         (run),
        .flush       (flush),
        .busy        (busy),
        .fwd_rec     (fwd_rec),
        .fwd_pos     (fwd_pos),
        .fwd_flags   (fwd_flags),
        .bwd_rec     (bwd_rec),
        .bwd_pos     (bwd_pos),
        .bwd_flags   (bwd_flags),
        .wu_rec      (wu_rec),
        .wu_pos      (wu_pos),
        .wu_dir      (wu_dir),
        .wu_flags    (wu_flags)
    );

    // ------------------------------------------------------------------------
    // Window engines
    // ------------------------------------------------------------------------

    logic [ENGINES-1:0]     out_valid;
    logic [ENGINES-1:0]     out_ready;
    logic [64*ENGINES-1:0]  out_data;
    logic [3*ENGINES-1:0]   out_beat;
    logic [7*ENGINES-1:0]   out_flags;
    logic [ENGINES-1:0]     out_corrected;
    logic [ENGINES-1:0]     out_uncorrected;
    logic [ENGINES-1:0]     out_erasure_corrected;
    logic [135*ENGINES-1:0] out_event;

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
        window_engine u_engine (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .test_mode       (test_mode),
            .run             (run),
            .fwd_rec         (fwd_rec[64*e +: 64]),
            .fwd_pos         (fwd_pos[6*e +: 6]),
            .fwd_flags       (fwd_flags[7*e +: 7]),
            .bwd_rec         (bwd_rec[64*e +: 64]),
            .bwd_pos         (bwd_pos[6*e +: 6]),
            .bwd_flags       (bwd_flags[7*e +: 7]),
            .wu_rec          (wu_rec[64*e +: 64]),
            .wu_pos          (wu_pos[6*e +: 6]),
            .wu_dir          (wu_dir[e]),
            .wu_flags        (wu_flags[7*e +: 7]),
            .cfg_taps        (cfg_taps),
            .cfg_shape       (cfg_shape),
            .cfg_events      (cfg_events),
            .room            (room[e]),
            .out_valid       (out_valid[e]),
            .out_ready       (out_ready[e]),
            .out_data        (out_data[64*e +: 64]),
            .out_beat        (out_beat[3*e +: 3]),
            .out_flags       (out_flags[7*e +: 7]),
            .out_corrected   (out_corrected[e]),
            .out_uncorrected (out_uncorrected[e]),
            .out_erasure_corrected (out_erasure_corrected[e]),
            .out_event       (out_event[135*e +: 135])
        );
    end

    // ------------------------------------------------------------------------
    // Output unit
    // ------------------------------------------------------------------------

    logic decision_valid;

    output_unit #(
        .ENGINES (ENGINES)
    ) u_output (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_data           (out_data),
        .out_beat           (out_beat),
        .out_flags          (out_flags),
        .out_corrected      (out_corrected),
        .out_uncorrected    (out_uncorrected),
        .out_erasure_corrected (out_erasure_corrected),
        .out_event          (out_event),
        .dec_valid          (decision_valid),
        .dec_last           (dec_last),
        .dec_data           (dec_data),
        .dec_ready          (dec_ready),
        .sector_end         (sector_end),
        .sector_end_copy    (sector_end_copy),
        .window_corrected   (window_corrected),
        .window_uncorrected (window_uncorrected),
        .window_erasure_corrected (window_erasure_corrected),
        .window_done        (window_done),
        .window_leaves      (window_leaves),
        .window_event       (window_event),
        .window_index       (window_index),
        .sector_index       (sector_index)
    );

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    // The core reset's last stage gates both ports, so they fall right after
    // the edge on which the core enters reset and never between edges. A copy
    // of that stage for the ports would give the first stage two loads, which
    // a synchronizer must not have, and the path from the stage has most of
    // a cycle even behind the reset's fanout.
    assign smp_ready = ready && core_rst_n;
    assign dec_valid = decision_valid && core_rst_n;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
