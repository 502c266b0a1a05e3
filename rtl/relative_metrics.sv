// ============================================================================
// relative_metrics.sv : state metrics relative to state 0
// ============================================================================

module relative_metrics (
    input  logic [63:0] metrics,
    output logic [55:0] relative
);

    // State s (1 to 7) at bits 8(s-1)+7 to 8(s-1), read as signed by users
    for (genvar state = 1; state < 8; state++) begin : g_state
        assign relative[8*(state-1) +: 8] = metrics[8*state +: 8] - metrics[7:0];
    end

endmodule
