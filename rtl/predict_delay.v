// Fixed pipeline delay

module predict_delay #(
    parameter WIDTH = 8,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] din,
    output wire [WIDTH-1:0] dout
);

    reg  [WIDTH*DEPTH-1:0]     chain;
    wire [WIDTH*(DEPTH+1)-1:0] taps;

    assign taps = {chain, din};

    always @(posedge clk) begin
        chain <= taps[WIDTH*DEPTH-1:0];
    end

    assign dout = chain[WIDTH*DEPTH-1 -: WIDTH];

endmodule
