// ============================================================================
// tap_autocorrelation.sv : target autocorrelation over the known samples
// ============================================================================

module tap_autocorrelation (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               start_copy,
    input  logic [47:0]        cfg_taps,
    input  logic [3:0]         known,
    output logic signed [13:0] lag0,
    output logic signed [12:0] lag1,
    output logic signed [12:0] lag2,
    output logic signed [11:0] lag3
);

    // L_d(n) sums W(n+i) g_i g_(i-d) over i = d to 3, with W(n) to W(n+3) in
    // known while position n is in the filter stage. L_0 and L_1 are formed
    // in that cycle and L_2 and L_3 in the next, each one stage ahead of the
    // scorer stage that adds it. A group of products is loaded at the end of
    // the cycle in which position 0 of the previous window forms those lags,
    // so that position 63 of this window is the first to see it.

    // ------------------------------------------------------------------------
    // Window taps
    // ------------------------------------------------------------------------
    logic [23:0] taps_q;
    logic [4:0]  phase_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= 5'd0;
        end else begin
            phase_q <= {phase_q[3:0], start};
        end
    end

    // Once the lag 1 products are taken, taps 0 to 3 are reordered to g2,
    // g0, g3, g1, so that the same three multipliers of neighbouring taps
    // form g0 g2, g0 g3 and g1 g3 in the next cycle
    always_ff @(posedge clk) begin
        if (start) begin
            taps_q <= start_copy ? cfg_taps[47:24] : cfg_taps[23:0];
        end else if (phase_q[3]) begin
            taps_q <= {taps_q[11:6], taps_q[23:18], taps_q[5:0], taps_q[17:12]};
        end
    end

    // ------------------------------------------------------------------------
    // Tap products
    // ------------------------------------------------------------------------
    function automatic logic signed [11:0] product(input logic [5:0] first, input logic [5:0] second);
        product = 12'(signed'(first)) * 12'(signed'(second));
    endfunction

    logic [3:0][5:0]    tap;
    logic [2:0][11:0]   neighbour;
    logic [10:0]        square_q [4];
    logic signed [11:0] product1_q [3];
    logic signed [11:0] product2_q [2];
    logic signed [11:0] product3_q;

    assign tap = taps_q;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            neighbour[i] = product(tap[i], tap[i + 1]);
        end
    end

    always_ff @(posedge clk) begin
        if (phase_q[3]) begin
            for (int i = 0; i < 4; i++) begin
                square_q[i] <= 11'(product(tap[i], tap[i]));
            end
            product1_q <= '{neighbour[0], neighbour[1], neighbour[2]};
        end
    end

    always_ff @(posedge clk) begin
        if (phase_q[4]) begin
            product2_q <= '{neighbour[0], neighbour[2]};
            product3_q <= neighbour[1];
        end
    end

    // ------------------------------------------------------------------------
    // Masked lags
    // ------------------------------------------------------------------------
    logic [3:2] late_known_q;

    always_ff @(posedge clk) begin
        lag0 <= 14'(known[0] ? square_q[0] : 11'd0) + 14'(known[1] ? square_q[1] : 11'd0)
                + 14'(known[2] ? square_q[2] : 11'd0) + 14'(known[3] ? square_q[3] : 11'd0);
        lag1 <= 13'(known[1] ? product1_q[0] : 12'sd0) + 13'(known[2] ? product1_q[1] : 12'sd0)
                + 13'(known[3] ? product1_q[2] : 12'sd0);
        late_known_q <= known[3:2];
    end

    always_ff @(posedge clk) begin
        lag2 <= 13'(late_known_q[2] ? product2_q[0] : 12'sd0) + 13'(late_known_q[3] ? product2_q[1] : 12'sd0);
        lag3 <= late_known_q[3] ? product3_q : 12'sd0;
    end

endmodule
