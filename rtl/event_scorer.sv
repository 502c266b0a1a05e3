// ============================================================================
// event_scorer.sv : error event ranks for every mask
// ============================================================================

module event_scorer (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [16:0]         corr_sum,
    input  logic [16:1]         corr_carry,
    input  logic                corr_valid,
    input  logic                corr_first,
    input  logic                corr_last,
    input  logic                corr_bit,
    input  logic                corr_copy,
    input  logic                corr_window,
    input  logic signed [13:0]  lag0,
    input  logic signed [12:0]  lag1,
    input  logic signed [12:0]  lag2,
    input  logic signed [11:0]  lag3,
    input  logic [13:0]         cfg_shape,
    output logic [15:0][10:0]   rank,
    output logic                next_copy,
    output logic                margin_valid,
    output logic                margin_first,
    output logic                score_valid,
    output logic                score_first,
    output logic                score_last,
    output logic                score_bit,
    output logic                score_copy,
    output logic                score_window
);

    // The work is shared between masks. With a(n) = L_0(n) + x(n) c(n),
    // p_d(n) = 2 x(n) x(n+d) L_d(n) and D_m(n) = dM / 4 of mask m at start n,
    // an odd mask adds its first bit to the mask shifted down by one, started
    // one position later:
    //   D_3(n)  = a(n+1) + B(n),            B(n) = a(n) + p_1(n)
    //   D_5(n)  = a(n+2) + a(n) + p_2(n)    D_9(n)  = a(n+3) + a(n) + p_3(n)
    //   D_7(n)  = D_3(n+1) + B(n) + p_2(n)  D_11(n) = D_5(n+1) + B(n) + p_3(n)
    //   D_15(n) = D_7(n+1) + B(n) + p_2(n) + p_3(n)
    // and an even mask m << t has the rank of m at n + t. Mask 1101 has
    // syndrome 0 everywhere and is left out.
    //
    // No sum is carried across bit 9 in the stage that forms it. Each sum is
    // kept as a high part, a low part of nine bits and the carry out of the
    // low part, which the next sum adds into its high part. Only the margin
    // stage adds the last carry in. So a stage holds two short adders and no
    // long one.

    // ------------------------------------------------------------------------
    // Signs
    // ------------------------------------------------------------------------
    // x(n) x(n+d) is -1 where the decisions differ, and p_d then takes
    // (2 L_d(n) inverted) + 1
    logic [2:0] later_bit;
    logic [3:1] flip;

    // Decisions of positions n+1 to n+3
    always_ff @(posedge clk) begin
        later_bit <= {later_bit[1:0], corr_bit};
    end

    assign flip = {corr_bit ^ later_bit[2], corr_bit ^ later_bit[1], corr_bit ^ later_bit[0]};

    function automatic logic [18:0] pair(input logic signed [12:0] lag, input logic negate);
        pair = (19'(lag) <<< 1) ^ {19{negate}};
    endfunction

    // ------------------------------------------------------------------------
    // Sum stage: a(n) and B(n)
    // ------------------------------------------------------------------------
    // The filter hands over x(n) c(n) as a sum and a carry word, 17 bits each
    logic [16:0]        lag0_word;
    logic [16:0]        pair1;
    logic [10:0]        a_low;
    logic [10:0]        b_low;
    logic signed [6:0]  a_high;
    logic signed [7:0]  b_high;

    assign lag0_word = 17'(lag0);
    assign pair1     = 17'(pair(lag1, flip[1]));

    assign a_low  = 11'(corr_sum[8:0]) + 11'({corr_carry[8:1], 1'b0}) + 11'(lag0_word[8:0]);
    assign b_low  = 11'(corr_sum[8:0]) + 11'({corr_carry[8:1], 1'b0}) + 11'(lag0_word[8:0])
                    + 11'(pair1[8:0]) + 11'(flip[1]);
    assign a_high = corr_sum[15:9] + corr_carry[15:9] + lag0_word[15:9];
    assign b_high = corr_sum[16:9] + corr_carry[16:9] + lag0_word[16:9] + pair1[16:9];

    logic signed [6:0]  a_high_q;
    logic [8:0]         a_low_q;
    logic [1:0]         a_carry_q;
    logic signed [7:0]  b_high_q;
    logic [8:0]         b_low_q;
    logic [1:0]         b_carry_q;
    logic [3:2]         flip_q;
    logic               sum_valid;
    logic               sum_first;
    logic               sum_last;
    logic               sum_bit;
    logic               sum_copy;
    logic               sum_window;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= corr_valid;
        end
    end

    always_ff @(posedge clk) begin
        a_high_q   <= a_high;
        a_low_q    <= a_low[8:0];
        a_carry_q  <= a_low[10:9];
        b_high_q   <= b_high;
        b_low_q    <= b_low[8:0];
        b_carry_q  <= b_low[10:9];
        flip_q     <= flip[3:2];
        sum_first  <= corr_first;
        sum_last   <= corr_last;
        sum_bit    <= corr_bit;
        sum_copy   <= corr_copy;
        sum_window <= corr_window;
    end

    // ------------------------------------------------------------------------
    // Delta stage: sums of the odd masks
    // ------------------------------------------------------------------------
    // Entry k of the a line holds a(n+1+k), with the carry added in as it
    // enters. Widths hold the largest sum of each mask weight: 28,672 for one
    // bit, 63,488 for two, 102,400 for three and 143,360 for four. High parts
    // are sign-extended, low parts and carries are not.
    logic signed [15:0] line_q [3];
    logic [18:0]        pair2;
    logic [18:0]        pair3;

    assign pair2 = pair(lag2, flip_q[2]);
    assign pair3 = pair(13'(lag3), flip_q[3]);

    always_ff @(posedge clk) begin
        line_q <= '{{7'(a_high_q + 7'(a_carry_q)), a_low_q}, line_q[0], line_q[1]};
    end

    logic signed [7:0]  delta3_high_q;
    logic signed [7:0]  delta5_high_q;
    logic signed [7:0]  delta9_high_q;
    logic signed [8:0]  delta7_high_q;
    logic signed [8:0]  delta11_high_q;
    logic signed [9:0]  delta15_high_q;
    logic [8:0]         delta3_low_q;
    logic [8:0]         delta5_low_q;
    logic [8:0]         delta9_low_q;
    logic [8:0]         delta7_low_q;
    logic [8:0]         delta11_low_q;
    logic [8:0]         delta15_low_q;
    logic               delta3_carry_q;
    logic [1:0]         delta5_carry_q;
    logic [1:0]         delta9_carry_q;
    logic [1:0]         delta7_carry_q;
    logic [1:0]         delta11_carry_q;
    logic [1:0]         delta15_carry_q;

    logic [9:0]  delta3_low;
    logic [10:0] delta5_low;
    logic [10:0] delta9_low;
    logic [10:0] delta7_low;
    logic [10:0] delta11_low;
    logic [10:0] delta15_low;
    logic [7:0]  delta3_high;
    logic [7:0]  delta5_high;
    logic [7:0]  delta9_high;
    logic [8:0]  delta7_high;
    logic [8:0]  delta11_high;
    logic [9:0]  delta15_high;

    assign delta3_low   = 10'(line_q[0][8:0]) + 10'(b_low_q);
    assign delta5_low   = 11'(line_q[1][8:0]) + 11'(a_low_q) + 11'(pair2[8:0]) + 11'(flip_q[2]);
    assign delta9_low   = 11'(line_q[2][8:0]) + 11'(a_low_q) + 11'(pair3[8:0]) + 11'(flip_q[3]);
    assign delta7_low   = 11'(delta3_low_q) + 11'(b_low_q) + 11'(pair2[8:0]) + 11'(flip_q[2]);
    assign delta11_low  = 11'(delta5_low_q) + 11'(b_low_q) + 11'(pair3[8:0]) + 11'(flip_q[3]);
    assign delta15_low  = 11'(delta7_low_q) + 11'(b_low_q) + 11'(pair2[8:0]) + 11'(pair3[8:0])
                          + 11'(flip_q[2]) + 11'(flip_q[3]);

    assign delta3_high  = 8'(signed'(line_q[0][15:9])) + b_high_q + 8'(b_carry_q);
    assign delta5_high  = 8'(signed'(line_q[1][15:9])) + 8'(a_high_q) + pair2[16:9] + 8'(a_carry_q);
    assign delta9_high  = 8'(signed'(line_q[2][15:9])) + 8'(a_high_q) + pair3[16:9] + 8'(a_carry_q);
    assign delta7_high  = 9'(delta3_high_q) + 9'(b_high_q) + pair2[17:9]
                          + 9'(delta3_carry_q) + 9'(b_carry_q);
    assign delta11_high = 9'(delta5_high_q) + 9'(b_high_q) + pair3[17:9]
                          + 9'(delta5_carry_q) + 9'(b_carry_q);
    assign delta15_high = 10'(delta7_high_q) + 10'(b_high_q) + pair2[18:9] + pair3[18:9]
                          + 10'(delta7_carry_q) + 10'(b_carry_q);

    // The shift of the position's copy is taken a stage early, since it
    // steers all seven shifters of the rank stage
    logic       margin_last;
    logic       margin_bit;
    logic       margin_copy;
    logic       margin_window;
    logic [3:0] margin_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            margin_valid <= 1'b0;
        end else begin
            margin_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        delta3_high_q   <= delta3_high;
        delta5_high_q   <= delta5_high;
        delta9_high_q   <= delta9_high;
        delta7_high_q   <= delta7_high;
        delta11_high_q  <= delta11_high;
        delta15_high_q  <= delta15_high;
        delta3_low_q    <= delta3_low[8:0];
        delta5_low_q    <= delta5_low[8:0];
        delta9_low_q    <= delta9_low[8:0];
        delta7_low_q    <= delta7_low[8:0];
        delta11_low_q   <= delta11_low[8:0];
        delta15_low_q   <= delta15_low[8:0];
        delta3_carry_q  <= delta3_low[9];
        delta5_carry_q  <= delta5_low[10:9];
        delta9_carry_q  <= delta9_low[10:9];
        delta7_carry_q  <= delta7_low[10:9];
        delta11_carry_q <= delta11_low[10:9];
        delta15_carry_q <= delta15_low[10:9];
        margin_first    <= sum_first;
        margin_last     <= sum_last;
        margin_bit      <= sum_bit;
        margin_copy     <= sum_copy;
        margin_window   <= sum_window;
        margin_shift    <= sum_copy ? cfg_shape[10:7] : cfg_shape[3:0];
    end

    // ------------------------------------------------------------------------
    // Ranks
    // ------------------------------------------------------------------------
    // The pending carry is added into the high part first. Then
    // max(-1024, min(63, floor(4 D / 2^s))), where a positive D saturates from
    // 2^(s+4) on and a negative one below -2^(s+8), so two threshold masks
    // serve every mask.
    logic [17:0] upper_limit;
    logic [17:0] lower_limit;

    always_comb begin
        for (int k = 0; k < 18; k++) begin
            upper_limit[k] = k >= 32'(margin_shift) + 4;
            lower_limit[k] = k >= 32'(margin_shift) + 8;
        end
    end

    function automatic logic [10:0] rank_of(input logic signed [9:0] high, input logic [8:0] low,
                                            input logic [1:0] carry, input logic [3:0] amount,
                                            input logic [17:0] upper, input logic [17:0] lower);
        logic signed [18:0] delta;
        logic signed [20:0] scaled;
        delta  = {high + 10'(carry), low};
        scaled = {delta, 2'b00};
        if (!delta[18] && |(delta[17:0] & upper)) begin
            rank_of = 11'd63;
        end else if (delta[18] && |(~delta[17:0] & lower)) begin
            rank_of = 11'h400;
        end else begin
            rank_of = 11'(scaled >>> amount);
        end
    endfunction

    logic [10:0] fresh1;
    logic [10:0] fresh3;
    logic [10:0] fresh5;
    logic [10:0] fresh7;
    logic [10:0] fresh9;
    logic [10:0] fresh11;
    logic [10:0] fresh15;

    assign fresh1  = rank_of(10'(signed'(line_q[0][15:9])), line_q[0][8:0], 2'd0,
                             margin_shift, upper_limit, lower_limit);
    assign fresh3  = rank_of(10'(delta3_high_q), delta3_low_q, 2'(delta3_carry_q),
                             margin_shift, upper_limit, lower_limit);
    assign fresh5  = rank_of(10'(delta5_high_q), delta5_low_q, delta5_carry_q,
                             margin_shift, upper_limit, lower_limit);
    assign fresh7  = rank_of(10'(delta7_high_q), delta7_low_q, delta7_carry_q,
                             margin_shift, upper_limit, lower_limit);
    assign fresh9  = rank_of(10'(delta9_high_q), delta9_low_q, delta9_carry_q,
                             margin_shift, upper_limit, lower_limit);
    assign fresh11 = rank_of(10'(delta11_high_q), delta11_low_q, delta11_carry_q,
                             margin_shift, upper_limit, lower_limit);
    assign fresh15 = rank_of(delta15_high_q, delta15_low_q, delta15_carry_q,
                             margin_shift, upper_limit, lower_limit);

    // ------------------------------------------------------------------------
    // Ranks by mask
    // ------------------------------------------------------------------------
    // Entry k of a history holds the rank of start n + k
    logic [10:0] rank1_q [4];
    logic [10:0] rank3_q [3];
    logic [10:0] rank5_q [2];
    logic [10:0] rank7_q [2];
    logic [10:0] rank9_q;
    logic [10:0] rank11_q;
    logic [10:0] rank15_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            score_valid <= 1'b0;
        end else begin
            score_valid <= margin_valid;
        end
    end

    always_ff @(posedge clk) begin
        rank1_q      <= '{fresh1, rank1_q[0], rank1_q[1], rank1_q[2]};
        rank3_q      <= '{fresh3, rank3_q[0], rank3_q[1]};
        rank5_q      <= '{fresh5, rank5_q[0]};
        rank7_q      <= '{fresh7, rank7_q[0]};
        rank9_q      <= fresh9;
        rank11_q     <= fresh11;
        rank15_q     <= fresh15;
        score_first  <= margin_first;
        score_last   <= margin_last;
        score_bit    <= margin_bit;
        score_copy   <= margin_copy;
        score_window <= margin_window;
    end

    assign next_copy = margin_copy;

    assign rank[0]  = 11'd0;
    assign rank[1]  = rank1_q[0];
    assign rank[2]  = rank1_q[1];
    assign rank[3]  = rank3_q[0];
    assign rank[4]  = rank1_q[2];
    assign rank[5]  = rank5_q[0];
    assign rank[6]  = rank3_q[1];
    assign rank[7]  = rank7_q[0];
    assign rank[8]  = rank1_q[3];
    assign rank[9]  = rank9_q;
    assign rank[10] = rank5_q[1];
    assign rank[11] = rank11_q;
    assign rank[12] = rank3_q[2];
    assign rank[13] = 11'd0;
    assign rank[14] = rank7_q[1];
    assign rank[15] = rank15_q;

endmodule
