// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic [1:0] stage_q;

    // The only asynchronous clear in the design
    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_q <= 2'b00;
        end else begin
            stage_q <= {stage_q[0], 1'b1};
        end
    end

    // Test mode hands the reset port straight to the scan flops. The last
    // stage is clear whenever the port is low, so an OR of the stage and the
    // port gated by test_mode is the select between the two. In functional
    // mode the gate is held at 0, so the raw reset reaches only the stages.
    logic bypass_n;

    assign bypass_n    = test_mode && reset_in_n;
    assign reset_out_n = stage_q[1] || bypass_n;

endmodule
