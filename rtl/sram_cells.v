// Cell list SRAM

module sram_cells (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [33:0]   wdata,
    output wire [33:0]   rdata,

    input  wire         bist_select,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_compare,
    input  wire         bist_expect,
    input  wire         bist_clear,
    output reg          bist_fail
);

    // Collar multiplexers
    wire         macro_ce;
    wire         macro_we;
    wire [7:0]   macro_addr;
    wire [33:0]   macro_wdata;

    assign macro_ce    = bist_select ? bist_ce : ce;
    assign macro_we    = bist_select ? bist_we : we;
    assign macro_addr  = bist_select ? bist_addr : addr;
    assign macro_wdata = bist_select ? {34{bist_data}} : wdata;

    // Clock the macro only on an access
    wire macro_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (macro_ce),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_256x34 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    // Register the expected bit of a BIST read
    reg compare_pending;
    reg expect_bit;

    always @(posedge clk) begin
        if (reset) begin
            compare_pending <= 1'b0;
        end else begin
            compare_pending <= bist_select & bist_ce & ~bist_we & bist_compare;
        end
    end

    always @(posedge clk) begin
        expect_bit <= bist_expect;
    end

    // Compare every bit of the read word
    wire mismatch;

    assign mismatch = compare_pending & (rdata != {34{expect_bit}});

    always @(posedge clk) begin
        if (reset | bist_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
