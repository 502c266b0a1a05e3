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

    // R(k) sums g_i g_(i+k) over i, one bit of g_i a step, least significant
    // bit first. Bits 0 to 3 weigh 1 in units of their step, and bits 5 and 4
    // together weigh b4 - 2 b5, so five steps make it.
    //
    // The scorer reads R(0) and R(1) one stage after the filter and R(2) and
    // R(3) a stage later. Each pair changes at the end of the cycle in which
    // position 63 of the window reaches its stage, between the last position
    // of the previous window and the first of this one. For R(0) and R(1)
    // that leaves one cycle less, so they take their first step in the cycle
    // that presents position 63, on the incoming taps.

    // ------------------------------------------------------------------------
    // Step sequence
    // ------------------------------------------------------------------------
    logic [23:0] start_taps;
    logic [23:0] taps_q;
    logic [5:0]  phase_q;

    assign start_taps = start_copy ? cfg_taps[47:24] : cfg_taps[23:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= 6'd0;
        end else begin
            phase_q <= {phase_q[4:0], start};
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            taps_q <= start_taps;
        end
    end

    // ------------------------------------------------------------------------
    // R(0) and R(1): carry-save steps
    // ------------------------------------------------------------------------
    // The running sum is kept as a sum word and a carry word, so a step holds
    // no carry chain, and the cycle after the top step adds the two words.
    // Every word stays non-negative, which makes shifting both words right
    // exact. A lower term b g enters as b g + 32, the 6-bit number with its
    // sign bit flipped, and the running sum carries 32 for each term of a
    // step, so the offsets cancel from step to step. A top term enters as
    // (b4 - 2 b5) g + 128, inverted where negative, and the one that
    // completes the negation fills the free low bit of a carry word. The
    // final addition takes the offsets off.
    localparam logic [9:0] OFFSET0 = 10'd640;
    localparam logic [9:0] OFFSET1 = 10'd480;

    function automatic logic [19:0] compress(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
        compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
    endfunction

    function automatic logic [9:0] term(input logic [5:0] tap, input logic bit_set, input logic top,
                                        input logic [1:0] pair);
        logic [7:0] chosen;
        chosen = pair == 2'b10 ? 8'(signed'(tap)) << 1 : pair[0] ? 8'(signed'(tap)) : 8'd0;
        chosen = chosen ^ {8{pair[1]}} ^ 8'h80;
        term   = top ? 10'(chosen) : 10'({!(bit_set & tap[5]), bit_set ? tap[4:0] : 5'd0});
    endfunction

    // Step 0 has adders of its own, so that the start of a window only
    // selects between two results
    logic            top;
    logic [3:0]      bits;
    logic [3:0]      minus;
    logic [3:0][9:0] first0;
    logic [2:0][9:0] first1;
    logic [3:0][9:0] term0;
    logic [2:0][9:0] term1;

    assign top   = phase_q[3];
    assign minus = {4{top}} & {taps_q[23], taps_q[17], taps_q[11], taps_q[5]};

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            bits[i]   = |(taps_q[6*i + 1 +: 3] & phase_q[2:0]);
            first0[i] = term(start_taps[6*i +: 6], start_taps[6*i], 1'b0, 2'b00);
            term0[i]  = term(taps_q[6*i +: 6], bits[i], top, taps_q[6*i + 4 +: 2]);
        end
        for (int i = 0; i < 3; i++) begin
            first1[i] = term(start_taps[6*(i+1) +: 6], start_taps[6*i], 1'b0, 2'b00);
            term1[i]  = term(taps_q[6*(i+1) +: 6], bits[i], top, taps_q[6*i + 4 +: 2]);
        end
    end

    // Six words for R(0) and five for R(1) go down to two in three levels
    logic [9:0] sum0_q;
    logic [9:0] carry0_q;
    logic [9:0] sum1_q;
    logic [9:0] carry1_q;
    logic [9:0] part0 [6];
    logic [9:0] part1 [4];
    logic [9:0] start0 [4];
    logic [9:0] start1 [2];
    logic [9:0] next_sum0;
    logic [9:0] next_carry0;
    logic [9:0] next_sum1;
    logic [9:0] next_carry1;
    logic [9:0] first_sum0;
    logic [9:0] first_carry0;
    logic [9:0] first_sum1;
    logic [9:0] first_carry1;

    always_comb begin
        {part0[0], part0[1]}       = compress(term0[0], term0[1], term0[2]);
        {part0[2], part0[3]}       = compress(term0[3], sum0_q, carry0_q);
        part0[1][0]                = minus[0];
        part0[3][0]                = minus[1];
        {part0[4], part0[5]}       = compress(part0[0], part0[1], part0[2]);
        part0[5][0]                = minus[2];
        {next_sum0, next_carry0}   = compress(part0[4], part0[5], part0[3]);
        next_carry0[0]             = minus[3];

        {part1[0], part1[1]}       = compress(term1[0], term1[1], term1[2]);
        part1[1][0]                = minus[0];
        {part1[2], part1[3]}       = compress(part1[0], part1[1], sum1_q);
        part1[3][0]                = minus[1];
        {next_sum1, next_carry1}   = compress(part1[2], part1[3], carry1_q);
        next_carry1[0]             = minus[2];

        {start0[0], start0[1]}     = compress(first0[0], first0[1], first0[2]);
        {start0[2], start0[3]}     = compress(start0[0], start0[1], first0[3]);
        {first_sum0, first_carry0} = compress(start0[2], start0[3], 10'd128);

        {start1[0], start1[1]}     = compress(first1[0], first1[1], first1[2]);
        {first_sum1, first_carry1} = compress(start1[0], start1[1], 10'd96);
    end

    // Lower steps shift their finished bit into low, the top step keeps its
    // whole sum
    logic [3:0] low0_q;
    logic [3:0] low1_q;

    always_ff @(posedge clk) begin
        if (start) begin
            sum0_q   <= first_sum0 >> 1;
            carry0_q <= first_carry0 >> 1;
            sum1_q   <= first_sum1 >> 1;
            carry1_q <= first_carry1 >> 1;
            low0_q   <= {first_sum0[0], low0_q[3:1]};
            low1_q   <= {first_sum1[0], low1_q[3:1]};
        end else begin
            sum0_q   <= top ? next_sum0 : next_sum0 >> 1;
            carry0_q <= top ? next_carry0 : next_carry0 >> 1;
            sum1_q   <= top ? next_sum1 : next_sum1 >> 1;
            carry1_q <= top ? next_carry1 : next_carry1 >> 1;
            if (|phase_q[2:0]) begin
                low0_q <= {next_sum0[0], low0_q[3:1]};
                low1_q <= {next_sum1[0], low1_q[3:1]};
            end
        end
    end

    logic [9:0] total0;
    logic [8:0] total1;

    assign total0 = sum0_q + carry0_q - OFFSET0;
    assign total1 = 9'(sum1_q + carry1_q - OFFSET1);

    always_ff @(posedge clk) begin
        if (phase_q[4]) begin
            lag0 <= {total0, low0_q};
            lag1 <= {total1, low1_q};
        end
    end

    // ------------------------------------------------------------------------
    // R(2) and R(3): ripple steps
    // ------------------------------------------------------------------------
    // These run one cycle later, from the registered taps, with the digits of
    // taps 0 and 1 worked out a cycle ahead. high holds the running sum over
    // 2^(j+1) after step j and low the finished bits below. Every step shifts
    // one bit into low, so after the top step {high, low} is R(k). The
    // registers run free between windows, where every digit is 0.
    logic [1:0] late_one_q;
    logic [1:0] late_two_q;
    logic [1:0] late_minus_q;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (start) begin
                late_one_q[i] <= start_taps[6*i];
            end else if (|phase_q[2:0]) begin
                late_one_q[i] <= |(taps_q[6*i + 1 +: 3] & phase_q[2:0]);
            end else begin
                late_one_q[i] <= phase_q[3] & taps_q[6*i + 4];
            end
            late_two_q[i]   <= phase_q[3] & taps_q[6*i + 5] & !taps_q[6*i + 4];
            late_minus_q[i] <= phase_q[3] & taps_q[6*i + 5];
        end
    end

    // A negative term enters inverted, and its one is added with it
    function automatic logic signed [7:0] late_term(input logic [5:0] tap, input logic one, input logic two,
                                                    input logic negative);
        logic signed [7:0] chosen;
        chosen    = two ? 8'(signed'(tap)) <<< 1 : one ? 8'(signed'(tap)) : 8'sd0;
        late_term = chosen ^ {8{negative}};
    endfunction

    logic signed [7:0] high2_q;
    logic signed [6:0] high3_q;
    logic [4:0]        low2_q;
    logic [4:0]        low3_q;
    logic signed [9:0] next2;
    logic signed [9:0] next3;

    assign next2 = (phase_q[0] ? 10'sd0 : 10'(high2_q))
                   + 10'(late_term(taps_q[17:12], late_one_q[0], late_two_q[0], late_minus_q[0]))
                   + 10'(late_term(taps_q[23:18], late_one_q[1], late_two_q[1], late_minus_q[1]))
                   + 10'(late_minus_q[0]) + 10'(late_minus_q[1]);
    assign next3 = (phase_q[0] ? 10'sd0 : 10'(high3_q))
                   + 10'(late_term(taps_q[23:18], late_one_q[0], late_two_q[0], late_minus_q[0]))
                   + 10'(late_minus_q[0]);

    always_ff @(posedge clk) begin
        high2_q <= 8'(next2 >>> 1);
        high3_q <= 7'(next3 >>> 1);
        low2_q  <= {next2[0], low2_q[4:1]};
        low3_q  <= {next3[0], low3_q[4:1]};
    end

    always_ff @(posedge clk) begin
        if (phase_q[5]) begin
            lag2 <= {high2_q, low2_q};
            lag3 <= {high3_q, low3_q};
        end
    end

endmodule
