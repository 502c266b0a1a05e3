// ============================================================================
// reset_sync.sv : two-stage reset synchronizer with a test bypass
// ============================================================================

module reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n,
    output logic reset_next_n
);

    logic [1:0] stage_q;

    if (ASYNC_ASSERT) begin : g_clear

        // The only asynchronous clear in the design
        always_ff @(posedge clk or negedge reset_in_n) begin
            if (!reset_in_n) begin
                stage_q <= 2'b00;
            end else begin
                stage_q <= {stage_q[0], 1'b1};
            end
        end

    end else begin : g_sampled

        // Both edges of the port pass through the two stages, so the output
        // changes only on a clock edge. In test mode the last stage loads 0,
        // which leaves the bypass below alone in control of the output.
        always_ff @(posedge clk) begin
            stage_q <= {stage_q[0] && !test_mode, reset_in_n};
        end

    end

    // Test mode hands the reset port straight to the scan flops. The last
    // stage is clear whenever the port is low in test mode, so an OR of the
    // stage and the port gated by test_mode is the select between the two.
    // Written as a select, synthesis may add a consensus term that passes
    // the port with test_mode at 0. Here test_mode cuts every term that
    // holds the port.
    logic bypass_n;

    assign bypass_n    = test_mode && reset_in_n;
    assign reset_out_n = stage_q[1] || bypass_n;

    // The first stage gives the output of the next edge, so logic on the
    // same clock can see a reset one edge before it takes it. It settles
    // for a whole period less that logic's delay. Test mode never holds it.
    assign reset_next_n = stage_q[0] || test_mode;

endmodule
