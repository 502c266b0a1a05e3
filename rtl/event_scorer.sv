// ============================================================================
// event_scorer.sv : error event margins for every mask
// ============================================================================

module event_scorer (
    input  logic                clk,
    input  logic                rst_n,
    input  logic signed [15:0]  corr,
    input  logic                corr_valid,
    input  logic                corr_first,
    input  logic                corr_last,
    input  logic                corr_bit,
    input  logic                corr_erased,
    input  logic                corr_copy,
    input  logic                corr_window,
    input  logic signed [13:0]  lag0,
    input  logic signed [12:0]  lag1,
    input  logic signed [12:0]  lag2,
    input  logic signed [11:0]  lag3,
    input  logic [13:0]         cfg_shape,
    output logic [15:0][5:0]    margin,
    output logic                next_copy,
    output logic                score_valid,
    output logic                score_first,
    output logic                score_last,
    output logic                score_bit,
    output logic                score_erased,
    output logic                score_copy,
    output logic                score_window
);

    // The work is shared between masks. With D_m(n) = dM / 4 of mask m at
    // start n, an odd mask splits into its own first bit and the mask
    // shifted down by one, started one position later:
    //   D_m(n) = R(0) + x(n) c(n) + 2 sum over d in m>>1 of x(n) x(n+d) R(d)
    //            + D_(m>>1)(n+1)
    // and an even mask m << t has the margin of m at n + t. Mask 1101 has
    // syndrome 0 everywhere and is left out.

    // ------------------------------------------------------------------------
    // Signs
    // ------------------------------------------------------------------------
    // x(n) x(n+d) R(d) takes R(d) or its negation, so only the signs are
    // kept and 2 x(n) x(n+d) R(d) is added as 2 (R(d) ^ s) + 2 s
    logic [2:0]         later_bit;
    logic signed [15:0] signed_corr_q;
    logic [3:1]         flip_q;
    logic               sum_valid;
    logic               sum_first;
    logic               sum_last;
    logic               sum_bit;
    logic               sum_erased;
    logic               sum_copy;
    logic               sum_window;

    // Decisions of positions n+1 to n+3
    always_ff @(posedge clk) begin
        later_bit <= {later_bit[1:0], corr_bit};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= corr_valid;
        end
    end

    always_ff @(posedge clk) begin
        signed_corr_q <= corr_bit ? corr : -corr;
        flip_q        <= {corr_bit != later_bit[2], corr_bit != later_bit[1], corr_bit != later_bit[0]};
        sum_first     <= corr_first;
        sum_last      <= corr_last;
        sum_bit       <= corr_bit;
        sum_erased    <= corr_erased;
        sum_copy      <= corr_copy;
        sum_window    <= corr_window;
    end

    // ------------------------------------------------------------------------
    // Sums of the odd masks
    // ------------------------------------------------------------------------
    // Widths hold the largest sum of each mask weight: 28,672 for one bit,
    // 63,488 for two, 102,400 for three and 143,360 for four.
    logic signed [12:0] pair1;
    logic signed [12:0] pair2;
    logic signed [11:0] pair3;
    logic signed [15:0] delta1;
    logic signed [16:0] delta3;
    logic signed [16:0] delta5;
    logic signed [16:0] delta9;
    logic signed [17:0] delta7;
    logic signed [17:0] delta11;
    logic signed [18:0] delta15;
    logic signed [15:0] delta1_q [3];
    logic signed [16:0] delta3_q;
    logic signed [16:0] delta5_q;
    logic signed [16:0] delta9_q;
    logic signed [17:0] delta7_q;
    logic signed [17:0] delta11_q;
    logic signed [18:0] delta15_q;

    assign pair1 = lag1 ^ {13{flip_q[1]}};
    assign pair2 = lag2 ^ {13{flip_q[2]}};
    assign pair3 = lag3 ^ {12{flip_q[3]}};

    assign delta1  = signed_corr_q + 16'(lag0);
    assign delta3  = 17'(delta1) + (17'(pair1) <<< 1) + 17'({flip_q[1], 1'b0}) + 17'(delta1_q[0]);
    assign delta5  = 17'(delta1) + (17'(pair2) <<< 1) + 17'({flip_q[2], 1'b0}) + 17'(delta1_q[1]);
    assign delta9  = 17'(delta1) + (17'(pair3) <<< 1) + 17'({flip_q[3], 1'b0}) + 17'(delta1_q[2]);
    assign delta7  = 18'(delta1) + (18'(pair1) <<< 1) + (18'(pair2) <<< 1)
                     + 18'({flip_q[1] & flip_q[2], flip_q[1] ^ flip_q[2], 1'b0}) + 18'(delta3_q);
    assign delta11 = 18'(delta1) + (18'(pair1) <<< 1) + (18'(pair3) <<< 1)
                     + 18'({flip_q[1] & flip_q[3], flip_q[1] ^ flip_q[3], 1'b0}) + 18'(delta5_q);
    assign delta15 = 19'(delta1) + (19'(pair1) <<< 1) + (19'(pair2) <<< 1) + (19'(pair3) <<< 1)
                     + 19'({2'(flip_q[1]) + 2'(flip_q[2]) + 2'(flip_q[3]), 1'b0}) + 19'(delta7_q);

    logic margin_valid;
    logic margin_first;
    logic margin_last;
    logic margin_bit;
    logic margin_erased;
    logic margin_copy;
    logic margin_window;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            margin_valid <= 1'b0;
        end else begin
            margin_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        delta1_q      <= '{delta1, delta1_q[0], delta1_q[1]};
        delta3_q      <= delta3;
        delta5_q      <= delta5;
        delta9_q      <= delta9;
        delta7_q      <= delta7;
        delta11_q     <= delta11;
        delta15_q     <= delta15;
        margin_first  <= sum_first;
        margin_last   <= sum_last;
        margin_bit    <= sum_bit;
        margin_erased <= sum_erased;
        margin_copy   <= sum_copy;
        margin_window <= sum_window;
    end

    // ------------------------------------------------------------------------
    // Margins
    // ------------------------------------------------------------------------
    // min(63, max(0, floor(4 D / 2^s))). A positive D saturates from
    // 2^(s+4) on, so one threshold mask serves every mask.
    logic [3:0]  shift;
    logic [17:0] limit;

    assign shift = margin_copy ? cfg_shape[10:7] : cfg_shape[3:0];

    always_comb begin
        for (int k = 0; k < 18; k++) begin
            limit[k] = k >= 32'(shift) + 4;
        end
    end

    function automatic logic [5:0] margin_of(input logic signed [18:0] delta, input logic [3:0] amount, input logic [17:0] threshold);
        logic [5:0] scaled;
        scaled = 6'({delta, 2'b00} >> amount);
        if (delta[18]) begin
            margin_of = 6'd0;
        end else if (|(delta[17:0] & threshold)) begin
            margin_of = 6'd63;
        end else begin
            margin_of = scaled;
        end
    endfunction

    logic [5:0] fresh1;
    logic [5:0] fresh3;
    logic [5:0] fresh5;
    logic [5:0] fresh7;
    logic [5:0] fresh9;
    logic [5:0] fresh11;
    logic [5:0] fresh15;

    assign fresh1  = margin_of(19'(delta1_q[0]), shift, limit);
    assign fresh3  = margin_of(19'(delta3_q), shift, limit);
    assign fresh5  = margin_of(19'(delta5_q), shift, limit);
    assign fresh7  = margin_of(19'(delta7_q), shift, limit);
    assign fresh9  = margin_of(19'(delta9_q), shift, limit);
    assign fresh11 = margin_of(19'(delta11_q), shift, limit);
    assign fresh15 = margin_of(19'(delta15_q), shift, limit);

    // ------------------------------------------------------------------------
    // Margins by mask
    // ------------------------------------------------------------------------
    // Entry k of a history holds the margin of start n + k
    logic [5:0] margin1_q [4];
    logic [5:0] margin3_q [3];
    logic [5:0] margin5_q [2];
    logic [5:0] margin7_q [2];
    logic [5:0] margin9_q;
    logic [5:0] margin11_q;
    logic [5:0] margin15_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            score_valid <= 1'b0;
        end else begin
            score_valid <= margin_valid;
        end
    end

    always_ff @(posedge clk) begin
        margin1_q    <= '{fresh1, margin1_q[0], margin1_q[1], margin1_q[2]};
        margin3_q    <= '{fresh3, margin3_q[0], margin3_q[1]};
        margin5_q    <= '{fresh5, margin5_q[0]};
        margin7_q    <= '{fresh7, margin7_q[0]};
        margin9_q    <= fresh9;
        margin11_q   <= fresh11;
        margin15_q   <= fresh15;
        score_first  <= margin_first;
        score_last   <= margin_last;
        score_bit    <= margin_bit;
        score_erased <= margin_erased;
        score_copy   <= margin_copy;
        score_window <= margin_window;
    end

    assign next_copy = margin_copy;

    assign margin[0]  = 6'd0;
    assign margin[1]  = margin1_q[0];
    assign margin[2]  = margin1_q[1];
    assign margin[3]  = margin3_q[0];
    assign margin[4]  = margin1_q[2];
    assign margin[5]  = margin5_q[0];
    assign margin[6]  = margin3_q[1];
    assign margin[7]  = margin7_q[0];
    assign margin[8]  = margin1_q[3];
    assign margin[9]  = margin9_q;
    assign margin[10] = margin5_q[1];
    assign margin[11] = margin11_q;
    assign margin[12] = margin3_q[2];
    assign margin[13] = 6'd0;
    assign margin[14] = margin7_q[1];
    assign margin[15] = margin15_q;

endmodule
