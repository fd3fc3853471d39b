// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    // Assert at once on the pin and release after two clock edges. These two
    // flops are the only ones in the design with an asynchronous reset.
    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    // Bypass in test mode so the pin controls reset during scan
    assign reset = test_mode ? ~rst_n : stage2;

endmodule
