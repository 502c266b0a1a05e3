// ============================================================================
// synchronizer.sv : two-stage synchronizer for asynchronous level signals
// ============================================================================

module synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // A WIDTH above 1 only suits independent static bits, because the bits
    // may settle in different cycles
    logic [1:0][WIDTH-1:0] stage_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_q <= '0;
        end else begin
            stage_q <= {stage_q[0], data_in};
        end
    end

    assign data_out = stage_q[1];

endmodule
