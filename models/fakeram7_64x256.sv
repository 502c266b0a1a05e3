// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64 x 256 SRAM macro
// ============================================================================

// The kit ships this macro as an empty black box. The behaviour below is
// assumed, not taken from a datasheet: a read (ce_in high, we_in low)
// registers the addressed word on rd_out at the rising edge, and rd_out then
// holds until the next read. A write (ce_in and we_in high) stores wd_in and
// leaves rd_out unchanged. An idle cycle changes nothing. Unknown inputs are
// not turned into corrupted contents.

module fakeram7_64x256 (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] mem [64];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
