// Booth rows of a signed multiplicand

module predict_offset_product #(
    parameter BITS = 29,
    parameter DIGITS = 15
) (
    input  wire [DIGITS-1:0]            one,
    input  wire [DIGITS-1:0]            two,
    input  wire [DIGITS-1:0]            negate,
    input  wire [BITS-1:0]              offset,
    output wire [(DIGITS+1)*(BITS+4)-1:0] rows
);

    // Row k is digit k's multiple of the offset, inverted where negate is
    // set. Row 0 starts at column 0, row k at column 2k - 2 with the previous
    // row's negate bit and a zero below its BITS + 2 bits, and the last row
    // is the last negate bit at column 2 * DIGITS - 2. Each row's sign bit
    // is inverted; the constant that this needs is added by the tree
    localparam ROW_BITS = BITS + 4;

    wire [BITS+1:0] offset_wide;

    assign offset_wide = {{2{offset[BITS-1]}}, offset};

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : gen_digit
            wire [BITS+1:0] magnitude;
            wire [BITS+1:0] product;

            assign magnitude = (offset_wide & {(BITS+2){one[digit]}}) | ({offset_wide[BITS:0], 1'b0} & {(BITS+2){two[digit]}});
            assign product = magnitude ^ {(BITS+2){negate[digit]}};

            if (digit == 0) begin : gen_first
                assign rows[ROW_BITS-1:0] = {2'b00, ~product[BITS+1], product[BITS:0]};
            end else begin : gen_next
                assign rows[ROW_BITS*digit +: ROW_BITS] = {~product[BITS+1], product[BITS:0], 1'b0, negate[digit-1]};
            end
        end
    endgenerate

    assign rows[ROW_BITS*DIGITS +: ROW_BITS] = {{(ROW_BITS-1){1'b0}}, negate[DIGITS-1]};

endmodule
