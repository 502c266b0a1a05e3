// ============================================================================
// add_compare_select.sv : two-way modulo add-compare-select
// ============================================================================

module add_compare_select (
    input  logic [7:0] metric_a,
    input  logic [3:0] branch_a,
    input  logic [7:0] metric_b,
    input  logic [3:0] branch_b,
    output logic [7:0] survivor,
    output logic       first_taken
);

    logic [7:0] sum_a;
    logic [7:0] sum_b;
    logic [7:0] difference;

    assign sum_a      = metric_a + {4'b0000, branch_a};
    assign sum_b      = metric_b + {4'b0000, branch_b};
    assign difference = sum_a - sum_b;

    // Bit 7 of the modulo difference set means that sum_a is the smaller,
    // so equal sums take branch b.
    assign first_taken = difference[7];
    assign survivor    = first_taken ? sum_a : sum_b;

endmodule
