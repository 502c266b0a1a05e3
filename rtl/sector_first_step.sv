// ============================================================================
// sector_first_step.sv : first forward step of a sector's first window
// ============================================================================

module sector_first_step (
    input  logic [2:0]  start_state,
    input  logic [55:0] branch_metrics,
    output logic [63:0] metrics_out
);

    // The window starts at 0 in the start state and 32 in the others. A
    // branch metric is at most 15, so a branch leaving the start state always
    // survives, and otherwise the lesser metric does, 32 higher.
    for (genvar state = 0; state < 8; state++) begin : g_state

        localparam int FIRST         = (state == 5) ? 11 : 2 * state;
        localparam int SECOND        = (state == 2) ? 4 : 2 * state + 1;
        localparam int FIRST_INDEX   = FIRST - ((FIRST > 5) ? 1 : 0) - ((FIRST > 10) ? 1 : 0);
        localparam int SECOND_INDEX  = SECOND - ((SECOND > 5) ? 1 : 0) - ((SECOND > 10) ? 1 : 0);
        localparam int FIRST_SOURCE  = FIRST % 8;
        localparam int SECOND_SOURCE = SECOND % 8;

        logic [3:0] first_metric;
        logic [3:0] second_metric;
        logic [3:0] lesser_metric;

        assign first_metric  = branch_metrics[4*FIRST_INDEX +: 4];
        assign second_metric = branch_metrics[4*SECOND_INDEX +: 4];
        assign lesser_metric = (second_metric < first_metric) ? second_metric : first_metric;

        always_comb begin
            if (start_state == 3'(FIRST_SOURCE)) begin
                metrics_out[8*state +: 8] = {4'b0000, first_metric};
            end else if (start_state == 3'(SECOND_SOURCE)) begin
                metrics_out[8*state +: 8] = {4'b0000, second_metric};
            end else begin
                metrics_out[8*state +: 8] = {4'b0010, lesser_metric};
            end
        end

    end

endmodule
