// ============================================================================
// tap_autocorrelation.sv : target autocorrelation R(0) to R(3), bit-serial
// ============================================================================

module tap_autocorrelation (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               start_copy,
    input  logic [47:0]        cfg_taps,
    output logic signed [13:0] lag0,
    output logic signed [12:0] lag1,
    output logic signed [12:0] lag2,
    output logic signed [11:0] lag3
);

    // ------------------------------------------------------------------------
    // Step sequence
    // ------------------------------------------------------------------------
    // The taps are taken in the cycle that presents position 63, and six
    // steps follow, one tap bit a step from the sign bit down. The result
    // replaces the outputs at the end of the last step, after the last
    // position of the previous window has used them and before the first
    // position of this window needs them.
    logic [5:0]  phase_q;
    logic [23:0] taps_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= 6'd0;
        end else begin
            phase_q <= {phase_q[4:0], start};
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            taps_q <= start_copy ? cfg_taps[47:24] : cfg_taps[23:0];
        end
    end

    // ------------------------------------------------------------------------
    // Partial products of one tap bit
    // ------------------------------------------------------------------------
    // The sign bit weighs -32, so the first step adds the complements of
    // its taps and the count of its set bits
    logic              first;
    logic signed [5:0] tap [4];
    logic signed [5:0] operand [4];
    logic [3:0]        digit;
    logic signed [8:0] term0;
    logic signed [7:0] term1;
    logic signed [7:0] term2;
    logic signed [6:0] term3;

    assign first = phase_q[0];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            tap[i]     = signed'(taps_q[6*i +: 6]);
            operand[i] = first ? ~tap[i] : tap[i];
            digit[i]   = |(taps_q[6*i +: 6] & {phase_q[0], phase_q[1], phase_q[2], phase_q[3], phase_q[4], phase_q[5]});
        end
    end

    always_comb begin
        term0 = '0;
        term1 = '0;
        term2 = '0;
        term3 = '0;
        for (int i = 0; i < 4; i++) begin
            if (digit[i]) begin
                term0 = term0 + 9'(operand[i]) + 9'(first);
            end
        end
        for (int i = 0; i < 3; i++) begin
            if (digit[i]) begin
                term1 = term1 + 8'(operand[i+1]) + 8'(first);
            end
        end
        for (int i = 0; i < 2; i++) begin
            if (digit[i]) begin
                term2 = term2 + 8'(operand[i+2]) + 8'(first);
            end
        end
        if (digit[0]) begin
            term3 = 7'(operand[3]) + 7'(first);
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    // The partial sums always fit the width of the final value
    logic signed [13:0] sum0_q;
    logic signed [12:0] sum1_q;
    logic signed [12:0] sum2_q;
    logic signed [11:0] sum3_q;
    logic signed [13:0] sum0;
    logic signed [12:0] sum1;
    logic signed [12:0] sum2;
    logic signed [11:0] sum3;

    assign sum0 = (first ? 14'sd0 : sum0_q <<< 1) + 14'(term0);
    assign sum1 = (first ? 13'sd0 : sum1_q <<< 1) + 13'(term1);
    assign sum2 = (first ? 13'sd0 : sum2_q <<< 1) + 13'(term2);
    assign sum3 = (first ? 12'sd0 : sum3_q <<< 1) + 12'(term3);

    always_ff @(posedge clk) begin
        sum0_q <= sum0;
        sum1_q <= sum1;
        sum2_q <= sum2;
        sum3_q <= sum3;
    end

    always_ff @(posedge clk) begin
        if (phase_q[5]) begin
            lag0 <= sum0;
            lag1 <= sum1;
            lag2 <= sum2;
            lag3 <= sum3;
        end
    end

endmodule
