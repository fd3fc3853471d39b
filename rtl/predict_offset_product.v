// Partial products of a times a signed offset

module predict_offset_product (
    input  wire [13:0]  a_high,
    input  wire [13:0]  a_low,
    input  wire [28:0]  offset,
    output wire [115:0] partial
);

    wire        [14:0] offset_low;
    wire signed [13:0] offset_high;
    wire signed [28:0] low_by_high;
    wire signed [28:0] high_by_high;

    assign offset_low = offset[14:0];
    assign offset_high = offset[28:15];
    assign low_by_high = $signed({1'b0, a_low}) * offset_high;
    assign high_by_high = $signed({1'b0, a_high}) * offset_high;

    assign partial[28:0] = a_low * offset_low;
    assign partial[57:29] = a_high * offset_low;
    assign partial[86:58] = low_by_high;
    assign partial[115:87] = high_by_high;

endmodule
