// ============================================================================
// correlator_bank.sv : error event correlator and parity correction
// ============================================================================

module correlator_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [5:0]   in_pos,
    input  logic         in_bit,
    input  logic [6:0]   in_sample,
    input  logic         in_erased,
    input  logic         in_copy,
    input  logic         in_window_valid,
    input  logic [2:0]   in_prior,
    input  logic [23:0]  in_tail_paths,
    input  logic [20:0]  in_tail_samples,
    input  logic [2:0]   in_tail_known,
    input  logic [47:0]  cfg_taps,
    input  logic [13:0]  cfg_shape,
    input  logic [63:0]  cfg_events,
    output logic         out_done,
    output logic [2:0]   out_syndrome,
    output logic         out_found,
    output logic [5:0]   out_pos,
    output logic [2:0]   out_event,
    output logic [3:0]   out_mask,
    output logic [5:0]   out_margin,
    output logic [111:0] out_ranked
);

    // ------------------------------------------------------------------------
    // Error signal
    // ------------------------------------------------------------------------
    logic [3:0]         filter_known;
    logic [16:0]        corr_sum;
    logic [16:1]        corr_carry;
    logic               corr_valid;
    logic               corr_first;
    logic               corr_last;
    logic               corr_bit;
    logic               corr_copy;
    logic               corr_window;

    error_filter u_error_filter (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_pos          (in_pos),
        .in_bit          (in_bit),
        .in_sample       (in_sample),
        .in_erased       (in_erased),
        .in_copy         (in_copy),
        .in_window_valid (in_window_valid),
        .in_prior        (in_prior),
        .in_tail_paths   (in_tail_paths),
        .in_tail_samples (in_tail_samples),
        .in_tail_known   (in_tail_known),
        .cfg_taps        (cfg_taps),
        .filter_known    (filter_known),
        .corr_sum        (corr_sum),
        .corr_carry      (corr_carry),
        .corr_valid      (corr_valid),
        .corr_first      (corr_first),
        .corr_last       (corr_last),
        .corr_bit        (corr_bit),
        .corr_copy       (corr_copy),
        .corr_window     (corr_window)
    );

    // ------------------------------------------------------------------------
    // Lags over the known samples
    // ------------------------------------------------------------------------
    logic signed [13:0] lag0;
    logic signed [12:0] lag1;
    logic signed [12:0] lag2;
    logic signed [11:0] lag3;

    tap_autocorrelation u_autocorrelation (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (in_valid && in_pos == 6'd63),
        .start_copy (in_copy),
        .cfg_taps   (cfg_taps),
        .known      (filter_known),
        .lag0       (lag0),
        .lag1       (lag1),
        .lag2       (lag2),
        .lag3       (lag3)
    );

    // ------------------------------------------------------------------------
    // Ranks
    // ------------------------------------------------------------------------
    logic [15:0][10:0] rank;
    logic              next_copy;
    logic              margin_valid;
    logic              margin_first;
    logic              score_valid;
    logic              score_first;
    logic              score_last;
    logic              score_bit;
    logic              score_copy;
    logic              score_window;

    event_scorer u_scorer (
        .clk           (clk),
        .rst_n         (rst_n),
        .corr_sum      (corr_sum),
        .corr_carry    (corr_carry),
        .corr_valid    (corr_valid),
        .corr_first    (corr_first),
        .corr_last     (corr_last),
        .corr_bit      (corr_bit),
        .corr_copy     (corr_copy),
        .corr_window   (corr_window),
        .lag0          (lag0),
        .lag1          (lag1),
        .lag2          (lag2),
        .lag3          (lag3),
        .cfg_shape     (cfg_shape),
        .rank          (rank),
        .next_copy     (next_copy),
        .margin_valid  (margin_valid),
        .margin_first  (margin_first),
        .score_valid   (score_valid),
        .score_first   (score_first),
        .score_last    (score_last),
        .score_bit     (score_bit),
        .score_copy    (score_copy),
        .score_window  (score_window)
    );

    // ------------------------------------------------------------------------
    // Ranking and correction
    // ------------------------------------------------------------------------
    event_ranker u_ranker (
        .clk           (clk),
        .rst_n         (rst_n),
        .rank          (rank),
        .next_copy     (next_copy),
        .margin_valid  (margin_valid),
        .margin_first  (margin_first),
        .score_valid   (score_valid),
        .score_first   (score_first),
        .score_last    (score_last),
        .score_bit     (score_bit),
        .score_copy    (score_copy),
        .score_window  (score_window),
        .cfg_events    (cfg_events),
        .out_done      (out_done),
        .out_syndrome  (out_syndrome),
        .out_found     (out_found),
        .out_pos       (out_pos),
        .out_event     (out_event),
        .out_mask      (out_mask),
        .out_margin    (out_margin),
        .out_ranked    (out_ranked)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // The pipeline has no stall, so positions must fall by one a cycle
    // within a window
    position_order: assert property (
        @(posedge clk) disable iff (!rst_n)
        in_valid && in_pos != 6'd63 |-> $past(in_valid) && $past(in_pos) == in_pos + 6'd1
    );

endmodule
