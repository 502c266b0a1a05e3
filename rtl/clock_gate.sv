// ============================================================================
// clock_gate.sv : integrated clock gate around the kit cell
// ============================================================================

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gated_clk
);

    ICGx1_ASAP7_75t_R u_cell (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (test_mode),
        .CLK  (clk)
    );

endmodule
