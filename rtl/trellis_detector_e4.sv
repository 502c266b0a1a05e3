// ============================================================================
// trellis_detector_e4.sv : four-engine derivative of the trellis detector
// ============================================================================

module trellis_detector_e4 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         smp_valid,
    input  logic         smp_last,
    input  logic [63:0]  smp_data,
    output logic         smp_ready,

    output logic         dec_valid,
    output logic         dec_last,
    output logic [63:0]  dec_data,
    input  logic         dec_ready,

    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    trellis_detector #(
        .ENGINES (4)
    ) u_detector (
        .clk       (clk),
        .rst_n     (rst_n),
        .pclk      (pclk),
        .presetn   (presetn),
        .smp_valid (smp_valid),
        .smp_last  (smp_last),
        .smp_data  (smp_data),
        .smp_ready (smp_ready),
        .dec_valid (dec_valid),
        .dec_last  (dec_last),
        .dec_data  (dec_data),
        .dec_ready (dec_ready),
        .paddr     (paddr),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
