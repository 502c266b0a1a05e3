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

    // Test mode hands the reset port straight to the scan flops. The port
    // also gates the output directly, which gives the same function as a
    // select (the last stage is clear while the port is low) without a mux
    // on the assertion path to the stream ports.
    assign reset_out_n = reset_in_n && (stage_q[1] || test_mode);

endmodule
