// Queue node register file

module sram_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    input  wire         ren,
    input  wire [4:0]   raddr,
    output wire [45:0]  rdata,
    input  wire         wen,
    input  wire [4:0]   waddr,
    input  wire [45:0]  wdata,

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

    // Drop BIST accesses above the 32 words
    wire bist_in_range;
    wire bist_read;
    wire bist_write;

    assign bist_in_range = (bist_addr[7:5] == 3'b000);
    assign bist_read     = bist_ce & ~bist_we & bist_in_range;
    assign bist_write    = bist_ce & bist_we & bist_in_range;

    // Collar multiplexers
    wire         macro_ren;
    wire [4:0]   macro_raddr;
    wire         macro_wen;
    wire [4:0]   macro_waddr;
    wire [45:0]  macro_wdata;

    assign macro_ren   = bist_select ? bist_read : ren;
    assign macro_raddr = bist_select ? bist_addr[4:0] : raddr;
    assign macro_wen   = bist_select ? bist_write : wen;
    assign macro_waddr = bist_select ? bist_addr[4:0] : waddr;
    assign macro_wdata = bist_select ? {46{bist_data}} : wdata;

    // Clock each macro port only on its own access
    wire read_clk;
    wire write_clk;

    clock_gate u_read_clock_gate (
        .clk         (clk),
        .enable      (macro_ren),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_clock_gate (
        .clk         (clk),
        .enable      (macro_wen),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    fakeregfile_32x46 u_macro (
        .rclk      (read_clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata),
        .wclk      (write_clk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({46{1'b1}})
    );

    // Register the expected bit of a BIST read
    reg compare_pending;
    reg expect_bit;

    always @(posedge clk) begin
        if (reset) begin
            compare_pending <= 1'b0;
        end else begin
            compare_pending <= bist_select & bist_read & bist_compare;
        end
    end

    always @(posedge clk) begin
        expect_bit <= bist_expect;
    end

    // Compare every bit of the read word
    wire mismatch;

    assign mismatch = compare_pending & (rdata != {46{expect_bit}});

    always @(posedge clk) begin
        if (reset | bist_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
