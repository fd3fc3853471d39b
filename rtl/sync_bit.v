// Bit synchronizer

module sync_bit (
    input  wire clk,
    input  wire reset,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        if (reset) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
