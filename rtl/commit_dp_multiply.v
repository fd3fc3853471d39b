// Shared signed multiplier lane

module commit_dp_multiply (
    input  wire        clk,
    input  wire        reset,
    input  wire [17:0] multiplicand,
    input  wire [16:0] multiplier,
    output reg  [34:0] product
);

    wire signed [17:0] left;
    wire signed [16:0] right;
    wire signed [34:0] full;

    assign left  = multiplicand;
    assign right = multiplier;
    assign full  = left * right;

    // One product a cycle, registered
    always @(posedge clk) begin
        if (reset)
            product <= 35'd0;
        else
            product <= full;
    end

endmodule
