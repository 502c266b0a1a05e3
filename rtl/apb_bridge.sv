// ============================================================================
// apb_bridge.sv : APB3 slave and request handshake to the core
// ============================================================================

module apb_bridge (
    input  logic        pclk,
    input  logic        presetn_sync,
    input  logic        presetn_next,
    input  logic        ready_enable,
    input  logic        test_mode,

    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic        core_ready_async,
    input  logic        sector_open_async,

    output logic        req,
    output logic        write,
    output logic [11:0] addr,
    output logic [31:0] wdata,
    input  logic        ack_async,
    input  logic [31:0] rdata_async,
    input  logic        err_async
);

    localparam logic [11:0] BSTATUS_ADDRESS = 12'h00C;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    // These are not reset by presetn, so that the bridge leaves its reset
    // with the true state of the core and the acknowledge of a request that
    // the reset cut short.
    logic core_ready;
    logic sector_open;
    logic acknowledged;

    synchronizer u_sync_core_ready (
        .clk      (pclk),
        .rst_n    (1'b1),
        .data_in  (core_ready_async),
        .data_out (core_ready)
    );

    synchronizer u_sync_sector_open (
        .clk      (pclk),
        .rst_n    (1'b1),
        .data_in  (sector_open_async),
        .data_out (sector_open)
    );

    synchronizer u_sync_ack (
        .clk      (pclk),
        .rst_n    (1'b1),
        .data_in  (ack_async),
        .data_out (acknowledged)
    );

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------
    // A transfer is taken on psel in either phase, so that one whose setup
    // phase fell into the bridge's reset is still served.
    logic responding;
    logic draining;
    logic take;
    logic local_access;
    logic refuse;
    logic accept;
    logic issue;
    logic complete;
    logic cut_off;
    logic respond;

    // No transfer is taken on the edge before the registers take the reset.
    // Its request would go out, and the reset would then drop the transfer
    // while the master still holds it, so it would be taken a second time.
    assign take         = psel && presetn_next && !req && !draining && !responding;
    assign local_access = paddr[11:2] == BSTATUS_ADDRESS[11:2];

    // Refused at once while the core is seen in reset
    assign refuse = take && !local_access && !core_ready;
    assign accept = take && !local_access && core_ready;

    // A new request waits until the previous acknowledge has fallen
    assign issue = core_ready && !acknowledged && ((take && !local_access) || draining);

    assign complete = req && core_ready && acknowledged;

    // A request or a wait for one ends refused when the core enters reset
    assign cut_off = (req || draining) && !core_ready;

    always_ff @(posedge pclk) begin
        if (!presetn_sync) begin
            req <= 1'b0;
        end else if (issue) begin
            req <= 1'b1;
        end else if (complete || cut_off) begin
            req <= 1'b0;
        end
    end

    always_ff @(posedge pclk) begin
        if (!presetn_sync) begin
            draining <= 1'b0;
        end else if (take && !local_access && core_ready && acknowledged) begin
            draining <= 1'b1;
        end else if (issue || cut_off) begin
            draining <= 1'b0;
        end
    end

    // Every response is one pclk cycle of pready
    assign respond = (take && (local_access || refuse)) || complete || cut_off;

    always_ff @(posedge pclk) begin
        if (!presetn_sync) begin
            responding <= 1'b0;
        end else begin
            responding <= respond;
        end
    end

    // pready falls with presetn, without a clock edge. The registers take
    // the reset two pclk edges later, and a response in between is dropped.
    // After a pulse that holds no edge ready_enable rises before the
    // registers have taken the reset, so presetn_sync masks that edge.
    assign pready = responding && ready_enable && presetn_sync;

    // ------------------------------------------------------------------------
    // Held request
    // ------------------------------------------------------------------------
    // Loaded when the transfer is taken, also where the request waits for
    // the previous acknowledge, because a master that presetn resets may
    // leave the bus before the request goes out. No reset term on this gate:
    // address and data must hold while the core may still act on a request
    // that presetn cut short.
    logic        clk_request;
    logic [11:2] address;
    logic [31:0] write_data;
    logic        write_access;

    clock_gate u_gate_request (
        .clk       (pclk),
        .enable    (accept && presetn_sync),
        .test_mode (test_mode),
        .gated_clk (clk_request)
    );

    always_ff @(posedge clk_request) begin
        address      <= paddr[11:2];
        write_data   <= pwdata;
        write_access <= pwrite;
    end

    assign addr  = {address, 2'b00};
    assign wdata = write_data;
    assign write = write_access;

    // ------------------------------------------------------------------------
    // Bridge status
    // ------------------------------------------------------------------------
    // The reset clears sector_open one core cycle after core_ready falls, and
    // the two synchronizers can show that in either order, a pclk cycle
    // apart. sector_open is therefore looked at over the last three cycles.
    logic       core_ready_before;
    logic [1:0] sector_open_before;
    logic       sector_cut;
    logic       cut_seen;
    logic       cut_clear;

    assign cut_seen  = core_ready_before && !core_ready && (sector_open || sector_open_before != 2'b00);
    assign cut_clear = responding && psel && penable && local_access && pwrite && pwdata[1];

    always_ff @(posedge pclk) begin
        if (!presetn_sync) begin
            core_ready_before  <= 1'b0;
            sector_open_before <= 2'b00;
        end else begin
            core_ready_before  <= core_ready;
            sector_open_before <= {sector_open_before[0], sector_open};
        end
    end

    // The clear acts on the edge that completes the write, and a new cut in
    // that cycle wins
    always_ff @(posedge pclk) begin
        if (!presetn_sync) begin
            sector_cut <= 1'b0;
        end else if (cut_seen) begin
            sector_cut <= 1'b1;
        end else if (cut_clear) begin
            sector_cut <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    logic clk_response;

    clock_gate u_gate_response (
        .clk       (pclk),
        .enable    (respond || !presetn_sync),
        .test_mode (test_mode),
        .gated_clk (clk_response)
    );

    always_ff @(posedge clk_response) begin
        if (!presetn_sync) begin
            prdata  <= '0;
            pslverr <= 1'b0;
        end else if (take && local_access) begin
            prdata  <= pwrite ? 32'd0 : {30'b0, sector_cut, core_ready};
            pslverr <= 1'b0;
        end else if (complete) begin
            prdata  <= rdata_async;
            pslverr <= err_async;
        end else begin
            prdata  <= '0;
            pslverr <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    one_request : assert property (
        @(posedge pclk) disable iff (!presetn_sync)
        $rose(req) |-> $past(!acknowledged)
    );

    held_request : assert property (
        @(posedge pclk) disable iff (!presetn_sync)
        req && $past(req) |-> $stable(address) && $stable(write_data) && $stable(write_access)
    );

endmodule
