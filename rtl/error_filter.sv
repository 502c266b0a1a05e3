// ============================================================================
// error_filter.sv : error signal and its tap-filtered correlation
// ============================================================================

module error_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [5:0]  in_pos,
    input  logic        in_bit,
    input  logic [6:0]  in_sample,
    input  logic        in_erased,
    input  logic        in_copy,
    input  logic        in_window_valid,
    input  logic [2:0]  in_prior,
    input  logic [23:0] in_tail_paths,
    input  logic [20:0] in_tail_samples,
    input  logic [2:0]  in_tail_known,
    input  logic [47:0] cfg_taps,
    output logic [3:0]  filter_known,
    output logic [16:0] corr_sum,
    output logic [16:1] corr_carry,
    output logic        corr_valid,
    output logic        corr_first,
    output logic        corr_last,
    output logic        corr_bit,
    output logic        corr_copy,
    output logic        corr_window
);

    // ------------------------------------------------------------------------
    // Input line
    // ------------------------------------------------------------------------
    // Entry 0 holds the newest position, whose decision every entry needs
    logic [3:0] line_valid;
    logic [3:0] line_first;
    logic [3:0] line_last;
    logic [3:0] line_bit;
    logic [3:0] line_erased;
    logic [3:0] line_copy;
    logic [3:0] line_window;
    logic [6:0] sample_q;
    logic [2:0] prior_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= '0;
        end else begin
            line_valid <= {line_valid[2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        line_first  <= {line_first[2:0], in_valid && in_pos == 6'd63};
        line_last   <= {line_last[2:0], in_valid && in_pos == 6'd0};
        line_bit    <= {line_bit[2:0], in_bit};
        line_erased <= {line_erased[2:0], in_erased};
        line_copy   <= {line_copy[2:0], in_copy};
        line_window <= {line_window[2:0], in_window_valid};
        sample_q    <= in_sample;
    end

    always_ff @(posedge clk) begin
        if (in_valid && in_pos == 6'd0) begin
            prior_q <= in_prior;
        end
    end

    // ------------------------------------------------------------------------
    // Error signal
    // ------------------------------------------------------------------------
    // Entry j holds position n and takes off g_j x(n-j), where n-j is the
    // position in entry 0. Once entry k holds position 0, that entry and the
    // ones above it take b(-k) from the prior state instead.
    logic [3:0]        later;
    logic [3:0][5:0]   line_tap;
    logic signed [7:0] residual1_q;
    logic signed [7:0] residual2_q;
    logic signed [8:0] residual3_q;
    logic signed [8:0] error;

    assign later[0] = line_bit[0];
    assign later[1] = line_last[1] ? prior_q[2] : line_bit[0];
    assign later[2] = line_last[2] ? prior_q[1] : later[1];
    assign later[3] = line_last[3] ? prior_q[0] : later[2];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            line_tap[j] = line_copy[j] ? cfg_taps[24 + 6*j +: 6] : cfg_taps[6*j +: 6];
        end
    end

    function automatic logic signed [8:0] ideal_term(input logic [5:0] tap, input logic decision);
        ideal_term = decision ? 9'(signed'(tap)) : -9'(signed'(tap));
    endfunction

    always_ff @(posedge clk) begin
        residual1_q <= 8'(9'(signed'(sample_q)) - ideal_term(line_tap[0], later[0]));
        residual2_q <= 8'(9'(residual1_q) - ideal_term(line_tap[1], later[1]));
        residual3_q <= 9'(residual2_q) - ideal_term(line_tap[2], later[2]);
    end

    assign error = line_erased[3] ? 9'sd0 : residual3_q - ideal_term(line_tap[3], later[3]);

    // ------------------------------------------------------------------------
    // Errors past the window
    // ------------------------------------------------------------------------
    // e(64) to e(66) go into the trail when position 63 reaches entry 3. The
    // terms of x(61) to x(63) are taken off a cycle earlier, when the three
    // lead the line and pick the next window's survivor of state
    // s* = 4 b(63) + 2 b(62) + b(61).
    logic [3:0][5:0]   tail_tap;
    logic signed [7:0] tail_sample [3];
    logic signed [8:0] partial64_q;
    logic signed [7:0] partial65_q;
    logic signed [7:0] partial66_q;
    logic [2:0]        survivor_q;
    logic [2:0][8:0]   tail_error;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            tail_tap[j] = line_copy[0] ? cfg_taps[24 + 6*j +: 6] : cfg_taps[6*j +: 6];
        end
        for (int j = 0; j < 3; j++) begin
            tail_sample[j] = 8'(signed'(in_tail_samples[7*j +: 7]));
        end
    end

    // Entries 2, 1 and 0 hold positions 63, 62 and 61
    always_ff @(posedge clk) begin
        partial64_q <= 9'(tail_sample[0]) - ideal_term(tail_tap[1], line_bit[2])
                       - ideal_term(tail_tap[2], line_bit[1]) - ideal_term(tail_tap[3], line_bit[0]);
        partial65_q <= tail_sample[1] - 8'(ideal_term(tail_tap[2], line_bit[2]))
                       - 8'(ideal_term(tail_tap[3], line_bit[1]));
        partial66_q <= tail_sample[2] - 8'(ideal_term(tail_tap[3], line_bit[2]));
        survivor_q  <= in_tail_paths[3*line_bit[2:0] +: 3];
    end

    assign tail_error[0] = in_tail_known[0] ? partial64_q - ideal_term(tail_tap[0], survivor_q[0]) : 9'sd0;
    assign tail_error[1] = in_tail_known[1] ? 9'(partial65_q) - ideal_term(tail_tap[1], survivor_q[0])
                                              - ideal_term(tail_tap[0], survivor_q[1]) : 9'sd0;
    assign tail_error[2] = in_tail_known[2] ? 9'(partial66_q) - ideal_term(tail_tap[2], survivor_q[0])
                                              - ideal_term(tail_tap[1], survivor_q[1])
                                              - ideal_term(tail_tap[0], survivor_q[2]) : 9'sd0;

    // ------------------------------------------------------------------------
    // Filter stage
    // ------------------------------------------------------------------------
    // The errors of positions n+1 to n+3 trail position n, and position 63
    // takes e(64) to e(66) in their place. The known flags W(n) to W(n+3)
    // trail in the same way for the masked lags.
    logic signed [8:0] error_q;
    logic [2:0][8:0]   trail_q;
    logic [2:0]        known_trail_q;
    logic              filter_valid;
    logic              filter_first;
    logic              filter_last;
    logic              filter_bit;
    logic              filter_erased;
    logic              filter_copy;
    logic              filter_window;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filter_valid <= 1'b0;
        end else begin
            filter_valid <= line_valid[3];
        end
    end

    always_ff @(posedge clk) begin
        error_q       <= error;
        trail_q       <= line_first[3] ? tail_error : {trail_q[1:0], error_q};
        known_trail_q <= line_first[3] ? in_tail_known : {known_trail_q[1:0], !filter_erased};
        filter_first  <= line_first[3];
        filter_last   <= line_last[3];
        filter_bit    <= line_bit[3];
        filter_erased <= line_erased[3];
        filter_copy   <= line_copy[3];
        filter_window <= line_window[3];
    end

    assign filter_known = {known_trail_q, !filter_erased};

    // ------------------------------------------------------------------------
    // Booth digits of x(n) g_i
    // ------------------------------------------------------------------------
    // Each tap gives three radix-4 digits, worked out one stage ahead from
    // the taps of the position's copy and its decision: a digit selects 0, e
    // or 2e, and x(n) = -1 turns its sign
    logic [3:0][2:0] digit_one_q;
    logic [3:0][2:0] digit_two_q;
    logic [3:0][2:0] digit_minus_q;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            logic [6:0] bits;
            logic       one;
            logic       two;
            bits = {line_copy[3] ? cfg_taps[24 + 6*i +: 6] : cfg_taps[6*i +: 6], 1'b0};
            for (int k = 0; k < 3; k++) begin
                one = bits[2*k + 1] ^ bits[2*k];
                two = (bits[2*k + 2] & !bits[2*k + 1] & !bits[2*k]) | (!bits[2*k + 2] & bits[2*k + 1] & bits[2*k]);
                digit_one_q[i][k]   <= one;
                digit_two_q[i][k]   <= two;
                digit_minus_q[i][k] <= (bits[2*k + 2] ^ !line_bit[3]) & (one | two);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Booth rows of x(n) c(n)
    // ------------------------------------------------------------------------
    // A row is shifted by two bits a digit. A negative one is inverted, and
    // the one that completes its negation goes into a free low column of the
    // tap's next row. The last digit of each tap has no next row, so those
    // four ones are counted into a row of their own.
    logic [3:0][8:0]   operand;
    logic [11:0][16:0] row;
    logic [16:0]       top_count;

    assign operand = {trail_q, error_q};

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 3; k++) begin
                logic [16:0] multiple;
                multiple = digit_two_q[i][k] ? 17'(signed'(operand[i])) << 1
                         : digit_one_q[i][k] ? 17'(signed'(operand[i])) : 17'd0;
                row[3*i + k] = (multiple ^ {17{digit_minus_q[i][k]}}) << (2*k);
                if (k > 0) begin
                    row[3*i + k][2*k - 2] = digit_minus_q[i][k-1];
                end
            end
        end
        top_count = '0;
        for (int i = 0; i < 4; i++) begin
            top_count = top_count + (17'(digit_minus_q[i][2]) << 4);
        end
    end

    // ------------------------------------------------------------------------
    // Carry-save tree
    // ------------------------------------------------------------------------
    // Thirteen rows reduce to two in five levels of full adders. Both are
    // registered, so the carry-propagate addition falls in the next stage.
    // Rows are 17 bits wide, one more than x(n) c(n) needs, so that the
    // two words also add up to B(n) in the scorer.
    function automatic logic [33:0] compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
        compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
    endfunction

    logic [16:0] level1 [9];
    logic [16:0] level2 [6];
    logic [16:0] level3 [4];
    logic [16:0] level4 [3];
    logic [16:0] level5 [2];

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            {level1[2*t], level1[2*t + 1]} = compress(row[3*t], row[3*t + 1], row[3*t + 2]);
        end
        level1[8] = top_count;
        for (int t = 0; t < 3; t++) begin
            {level2[2*t], level2[2*t + 1]} = compress(level1[3*t], level1[3*t + 1], level1[3*t + 2]);
        end
        for (int t = 0; t < 2; t++) begin
            {level3[2*t], level3[2*t + 1]} = compress(level2[3*t], level2[3*t + 1], level2[3*t + 2]);
        end
        {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
        end else begin
            corr_valid <= filter_valid;
        end
    end

    always_ff @(posedge clk) begin
        corr_sum    <= level5[0];
        corr_carry  <= level5[1][16:1];
        corr_first  <= filter_first;
        corr_last   <= filter_last;
        corr_bit    <= filter_bit;
        corr_copy   <= filter_copy;
        corr_window <= filter_window;
    end

endmodule
