// ============================================================================
// error_filter.sv : error signal and its tap-filtered correlation
// ============================================================================

module error_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic [5:0]         in_pos,
    input  logic               in_bit,
    input  logic [6:0]         in_sample,
    input  logic               in_erased,
    input  logic               in_copy,
    input  logic               in_window_valid,
    input  logic [2:0]         in_prior,
    input  logic [47:0]        cfg_taps,
    output logic signed [15:0] corr,
    output logic               corr_valid,
    output logic               corr_first,
    output logic               corr_last,
    output logic               corr_bit,
    output logic               corr_erased,
    output logic               corr_copy,
    output logic               corr_window
);

    // ------------------------------------------------------------------------
    // Input line
    // ------------------------------------------------------------------------
    // Entry 0 holds the newest position. The error of the position in entry 3
    // needs the three decisions that arrive after it.
    logic [3:0]      line_valid;
    logic [3:0]      line_first;
    logic [3:0]      line_last;
    logic [3:0]      line_bit;
    logic [3:0]      line_erased;
    logic [3:0]      line_copy;
    logic [3:0]      line_window;
    logic [3:0][6:0] line_sample;
    logic [2:0]      prior_q;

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
        line_sample <= {line_sample[2:0], in_sample};
    end

    always_ff @(posedge clk) begin
        if (in_valid && in_pos == 6'd0) begin
            prior_q <= in_prior;
        end
    end

    // ------------------------------------------------------------------------
    // Error signal
    // ------------------------------------------------------------------------
    logic [23:0]       error_taps;
    logic [3:0]        decision;
    logic signed [8:0] ideal;
    logic signed [8:0] error;

    assign error_taps = line_copy[3] ? cfg_taps[47:24] : cfg_taps[23:0];

    // Decisions before the window come from the prior state
    assign decision[0] = line_bit[3];
    assign decision[1] = line_last[3] ? prior_q[2] : line_bit[2];
    assign decision[2] = line_last[3] ? prior_q[1] : line_last[2] ? prior_q[2] : line_bit[1];
    assign decision[3] = line_last[3] ? prior_q[0] : line_last[2] ? prior_q[1] : line_last[1] ? prior_q[2] : line_bit[0];

    always_comb begin
        ideal = '0;
        for (int i = 0; i < 4; i++) begin
            if (decision[i]) begin
                ideal = ideal + 9'(signed'(error_taps[6*i +: 6]));
            end else begin
                ideal = ideal - 9'(signed'(error_taps[6*i +: 6]));
            end
        end
    end

    assign error = line_erased[3] ? 9'sd0 : 9'(signed'(line_sample[3])) - ideal;

    // ------------------------------------------------------------------------
    // Filter stage
    // ------------------------------------------------------------------------
    logic signed [8:0] error_q;
    logic [23:0]       filter_taps;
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
        filter_taps   <= error_taps;
        filter_first  <= line_first[3];
        filter_last   <= line_last[3];
        filter_bit    <= line_bit[3];
        filter_erased <= line_erased[3];
        filter_copy   <= line_copy[3];
        filter_window <= line_window[3];
    end

    // Transposed form: errors arrive in falling position order, so each one
    // adds its later terms into the sums of the positions still to come.
    // The sums restart at position 63, since e(j) is 0 past the window.
    logic signed [13:0] product [4];
    logic signed [13:0] partial3_q;
    logic signed [14:0] partial2_q;
    logic signed [15:0] partial1_q;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            product[i] = 14'(signed'(filter_taps[6*i +: 6])) * 14'(error_q);
        end
    end

    always_ff @(posedge clk) begin
        partial3_q <= product[3];
        partial2_q <= 15'(product[2]) + (filter_first ? 15'sd0 : 15'(partial3_q));
        partial1_q <= 16'(product[1]) + (filter_first ? 16'sd0 : 16'(partial2_q));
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
        corr        <= 16'(product[0]) + (filter_first ? 16'sd0 : partial1_q);
        corr_first  <= filter_first;
        corr_last   <= filter_last;
        corr_bit    <= filter_bit;
        corr_erased <= filter_erased;
        corr_copy   <= filter_copy;
        corr_window <= filter_window;
    end

endmodule
