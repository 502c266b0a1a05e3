// ============================================================================
// branch_metric.sv : record of one position, two pipeline stages
// ============================================================================

module branch_metric (
    input  logic         clk,
    input  logic [6:0]   sample,
    input  logic         erased,
    input  logic         copy,
    input  logic [251:0] ideal,
    input  logic [7:0]   shift,
    output logic [63:0]  record
);

    localparam int BRANCHES = 14;

    // ------------------------------------------------------------------------
    // Stage 1: distance to each ideal value
    // ------------------------------------------------------------------------

    logic [7:0] distance   [BRANCHES];
    logic [6:0] sample_q;
    logic       erased_q;
    logic       copy_q;

    for (genvar i = 0; i < BRANCHES; i++) begin : g_distance
        logic signed [8:0] target;
        logic signed [9:0] error;

        assign target = copy ? ideal[126 + 9*i +: 9] : ideal[9*i +: 9];
        assign error  = 10'(signed'(sample)) - 10'(target);

        // The error lies within -192 to 191
        always_ff @(posedge clk) begin
            distance[i] <= error[9] ? 8'(-error) : 8'(error);
        end
    end

    always_ff @(posedge clk) begin
        sample_q <= sample;
        erased_q <= erased;
        copy_q   <= copy;
    end

    // ------------------------------------------------------------------------
    // Stage 2: square, shift and saturate
    // ------------------------------------------------------------------------

    logic [3:0]  scale;
    logic [55:0] metrics;

    assign scale = copy_q ? shift[7:4] : shift[3:0];

    for (genvar i = 0; i < BRANCHES; i++) begin : g_metric
        logic [15:0] square;
        logic [15:0] scaled;

        assign square = distance[i] * distance[i];
        assign scaled = square >> scale;
        assign metrics[4*i +: 4] = erased_q ? 4'd0 : (scaled > 16'd15 ? 4'd15 : scaled[3:0]);
    end

    always_ff @(posedge clk) begin
        record <= {erased_q, sample_q, metrics};
    end

endmodule
