// ============================================================================
// trellis_step.sv : one step of the eight-state recursion
// ============================================================================

module trellis_step #(
    parameter bit BACKWARD = 1'b0
) (
    input  logic [63:0] metrics_in,
    input  logic [55:0] branch_metrics,
    output logic [63:0] metrics_out,
    output logic [7:0]  branch_bits
);

    for (genvar state = 0; state < 8; state++) begin : g_state

        // Branches into the state going forward, out of it going backward.
        // States 2 and 5 keep one branch each, since 5 and 10 are forbidden.
        localparam int FIRST  = BACKWARD ? ((state == 5) ? 13 : state)
                                         : ((state == 5) ? 11 : 2 * state);
        localparam int SECOND = BACKWARD ? ((state == 2) ? 2 : state + 8)
                                         : ((state == 2) ? 4 : 2 * state + 1);

        localparam int FIRST_INDEX   = FIRST - ((FIRST > 5) ? 1 : 0) - ((FIRST > 10) ? 1 : 0);
        localparam int SECOND_INDEX  = SECOND - ((SECOND > 5) ? 1 : 0) - ((SECOND > 10) ? 1 : 0);
        localparam int FIRST_SOURCE  = BACKWARD ? FIRST / 2 : FIRST % 8;
        localparam int SECOND_SOURCE = BACKWARD ? SECOND / 2 : SECOND % 8;

        // Bit of the chosen branch that tells the two apart: b(n) going
        // backward, b(n-3) going forward
        localparam int BIT_INDEX  = BACKWARD ? 3 : 0;
        localparam bit SINGLE_BIT = ((FIRST >> BIT_INDEX) % 2) == 1;

        if (FIRST == SECOND) begin : g_single
            assign metrics_out[8*state +: 8] = metrics_in[8*FIRST_SOURCE +: 8]
                                             + {4'b0000, branch_metrics[4*FIRST_INDEX +: 4]};
            assign branch_bits[state]        = SINGLE_BIT;
        end else begin : g_pair
            logic first_taken;

            add_compare_select u_acs (
                .metric_a    (metrics_in[8*FIRST_SOURCE +: 8]),
                .branch_a    (branch_metrics[4*FIRST_INDEX +: 4]),
                .metric_b    (metrics_in[8*SECOND_SOURCE +: 8]),
                .branch_b    (branch_metrics[4*SECOND_INDEX +: 4]),
                .survivor    (metrics_out[8*state +: 8]),
                .first_taken (first_taken)
            );

            assign branch_bits[state] = !first_taken;
        end

    end

endmodule
