// ============================================================================
// soft_output.sv : max-log soft output and lane collection
// ============================================================================

module soft_output (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    input  logic [5:0]   in_pos,
    input  logic [63:0]  in_beta,
    input  logic [63:0]  in_record,

    input  logic [223:0] alpha_word,
    input  logic [55:0]  alpha_bypass,
    input  logic         bypass_select,

    output logic         next_valid,
    output logic [5:0]   next_pos,
    output logic         lane_valid,
    output logic [5:0]   lane_pos,
    output logic [255:0] lane_word,
    output logic [6:0]   lane_sample,
    output logic [2:0]   prior_state
);

    function automatic int branch_number(int index);
        return index + ((index >= 5) ? 1 : 0) + ((index >= 9) ? 1 : 0);
    endfunction

    function automatic int branch_index(int branch);
        return branch - ((branch > 5) ? 1 : 0) - ((branch > 10) ? 1 : 0);
    endfunction

    function automatic logic [9:0] lesser(logic [9:0] a, logic [9:0] b);
        return ($signed(a) < $signed(b)) ? a : b;
    endfunction

    function automatic logic [12:0] better_state(logic [12:0] a, logic [12:0] b);
        // {value, state}; the lower state wins a tie and comes first
        return ($signed(b[12:3]) < $signed(a[12:3])) ? b : a;
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: branch metric plus relative beta
    // ------------------------------------------------------------------------
    logic [55:0] beta_relative;
    logic [8:0]  partial_sum [14];

    relative_metrics u_beta_relative (
        .metrics  (in_beta),
        .relative (beta_relative)
    );

    for (genvar index = 0; index < 14; index++) begin : g_partial
        localparam int TO_STATE = branch_number(index) / 2;
        logic [8:0] metric;
        assign metric = {5'b00000, in_record[4*index +: 4]};
        if (TO_STATE == 0) begin : g_reference
            assign partial_sum[index] = metric;
        end else begin : g_other
            logic [7:0] beta;
            assign beta = beta_relative[8*(TO_STATE-1) +: 8];
            assign partial_sum[index] = metric + {beta[7], beta};
        end
    end

    logic       partial_valid_q;
    logic [5:0] partial_pos_q;
    logic [8:0] partial_sum_q [14];
    logic [6:0] partial_sample_q;
    logic       partial_erased_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_valid_q <= 1'b0;
        end else begin
            partial_valid_q <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        partial_pos_q    <= in_pos;
        partial_sum_q    <= partial_sum;
        partial_sample_q <= in_record[62:56];
        partial_erased_q <= in_record[63];
    end

    // ------------------------------------------------------------------------
    // Stage 2: add relative alpha
    // ------------------------------------------------------------------------
    // The first position of a word in falling order arrives straight from the
    // window store, in the cycle after its read.
    logic [55:0] alpha_relative;

    always_comb begin
        case (partial_pos_q[1:0])
            2'd0:    alpha_relative = alpha_word[55:0];
            2'd1:    alpha_relative = alpha_word[111:56];
            2'd2:    alpha_relative = alpha_word[167:112];
            default: alpha_relative = bypass_select ? alpha_bypass : alpha_word[223:168];
        endcase
    end

    logic [9:0] total [14];

    for (genvar index = 0; index < 14; index++) begin : g_total
        localparam int FROM_STATE = branch_number(index) % 8;
        logic [9:0] partial;
        assign partial = {partial_sum_q[index][8], partial_sum_q[index]};
        if (FROM_STATE == 0) begin : g_reference
            assign total[index] = partial;
        end else begin : g_other
            logic [7:0] alpha;
            assign alpha = alpha_relative[8*(FROM_STATE-1) +: 8];
            assign total[index] = partial + {{2{alpha[7]}}, alpha};
        end
    end

    logic        total_valid_q;
    logic [5:0]  total_pos_q;
    logic [9:0]  total_q [14];
    logic [6:0]  total_sample_q;
    logic        total_erased_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            total_valid_q <= 1'b0;
        end else begin
            total_valid_q <= partial_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        total_pos_q     <= partial_pos_q;
        total_q         <= total;
        total_sample_q  <= partial_sample_q;
        total_erased_q  <= partial_erased_q;
    end

    // ------------------------------------------------------------------------
    // Stage 3: two levels of the minimum over each decision
    // ------------------------------------------------------------------------
    // Branch indices 7 to 13 decide 1, indices 0 to 6 decide 0
    logic [9:0] one_first;
    logic [9:0] one_second;
    logic [9:0] zero_first;
    logic [9:0] zero_second;

    assign one_first   = lesser(lesser(total_q[7], total_q[8]), lesser(total_q[9], total_q[10]));
    assign one_second  = lesser(lesser(total_q[11], total_q[12]), total_q[13]);
    assign zero_first  = lesser(lesser(total_q[0], total_q[1]), lesser(total_q[2], total_q[3]));
    assign zero_second = lesser(lesser(total_q[4], total_q[5]), total_q[6]);

    // Prior state: S(s) is the least total of the branches that leave state
    // s, and the first level picks the better state of each pair. Only the
    // low state bit is kept, so that no flop holds a constant.
    logic [9:0]  state_sum [8];
    logic [12:0] state_pair [4];

    for (genvar state = 0; state < 8; state++) begin : g_state_sum
        localparam int ZERO_INDEX = branch_index(state);
        localparam int ONE_INDEX  = branch_index(state + 8);
        if (state == 2) begin : g_zero_only
            assign state_sum[state] = total_q[ZERO_INDEX];
        end else if (state == 5) begin : g_one_only
            assign state_sum[state] = total_q[ONE_INDEX];
        end else begin : g_both
            assign state_sum[state] = lesser(total_q[ZERO_INDEX], total_q[ONE_INDEX]);
        end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_state_pair
        assign state_pair[pair] = better_state({state_sum[2*pair], 3'(2*pair)},
                                               {state_sum[2*pair+1], 3'(2*pair+1)});
    end

    logic        minimum_valid_q;
    logic [5:0]  minimum_pos_q;
    logic [9:0]  one_first_q;
    logic [9:0]  one_second_q;
    logic [9:0]  zero_first_q;
    logic [9:0]  zero_second_q;
    logic [6:0]  minimum_sample_q;
    logic        minimum_erased_q;
    logic [10:0] state_pair_q [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            minimum_valid_q <= 1'b0;
        end else begin
            minimum_valid_q <= total_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        minimum_pos_q    <= total_pos_q;
        one_first_q      <= one_first;
        one_second_q     <= one_second;
        zero_first_q     <= zero_first;
        zero_second_q    <= zero_second;
        minimum_sample_q <= total_sample_q;
        minimum_erased_q <= total_erased_q;
        for (int pair = 0; pair < 4; pair++) begin
            state_pair_q[pair] <= {state_pair[pair][12:3], state_pair[pair][0]};
        end
    end

    assign next_valid = minimum_valid_q;
    assign next_pos   = minimum_pos_q;

    // ------------------------------------------------------------------------
    // Stage 4: decision and reliability
    // ------------------------------------------------------------------------
    // The four differences are formed beside the last compares, so that only
    // a select stands between the compare and the magnitude.
    logic        one_first_less;
    logic        zero_first_less;
    logic [10:0] difference_first_first;
    logic [10:0] difference_first_second;
    logic [10:0] difference_second_first;
    logic [10:0] difference_second_second;
    logic [10:0] difference;
    logic [10:0] magnitude;
    logic [5:0]  reliability;
    logic        decision;

    assign one_first_less  = $signed(one_first_q) < $signed(one_second_q);
    assign zero_first_less = $signed(zero_first_q) < $signed(zero_second_q);

    assign difference_first_first   = {one_first_q[9], one_first_q} - {zero_first_q[9], zero_first_q};
    assign difference_first_second  = {one_first_q[9], one_first_q} - {zero_second_q[9], zero_second_q};
    assign difference_second_first  = {one_second_q[9], one_second_q} - {zero_first_q[9], zero_first_q};
    assign difference_second_second = {one_second_q[9], one_second_q} - {zero_second_q[9], zero_second_q};

    always_comb begin
        case ({one_first_less, zero_first_less})
            2'b11:   difference = difference_first_first;
            2'b10:   difference = difference_first_second;
            2'b01:   difference = difference_second_first;
            default: difference = difference_second_second;
        endcase
    end

    assign decision    = difference[10];
    assign magnitude   = decision ? -difference : difference;

    // Last two levels of the prior state, beside the decision
    logic [12:0] state_candidate [4];
    logic [12:0] state_half [2];
    logic [12:0] best_state;

    for (genvar pair = 0; pair < 4; pair++) begin : g_state_candidate
        assign state_candidate[pair] = {state_pair_q[pair][10:1], 2'(pair), state_pair_q[pair][0]};
    end

    assign state_half[0] = better_state(state_candidate[0], state_candidate[1]);
    assign state_half[1] = better_state(state_candidate[2], state_candidate[3]);
    assign best_state    = better_state(state_half[0], state_half[1]);

    always_comb begin
        if (minimum_erased_q) begin
            reliability = 6'd0;
        end else if (magnitude > 11'd63) begin
            reliability = 6'd63;
        end else begin
            reliability = magnitude[5:0];
        end
    end

    // Lanes shift in at the bottom, so that after 32 positions in falling order
    // lane i of the word holds position 32k + i at bits 8i+7 to 8i, as the
    // decision, the erasure flag and the reliability.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= minimum_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        lane_pos    <= minimum_pos_q;
        lane_word   <= {lane_word[247:0], decision, minimum_erased_q, reliability};
        lane_sample <= minimum_sample_q;
        prior_state <= best_state[2:0];
    end

endmodule
