// Booth rows of minus a times a signed offset

module predict_offset_product (
    input  wire [27:0]      a,
    input  wire [28:0]      offset,
    output wire [16*33-1:0] rows
);

    // Radix-4 digits of a, each row negated so that the rows sum to -a * offset.
    // Row 0 starts at column 0, row k at column 2k - 2 with the previous
    // row's negate bit and a zero below its 31 bits, row 15 is the last
    // negate bit at column 28. Each row's sign bit is inverted; the constant
    // that this needs is added by the tree
    wire [30:0] a_wide;
    wire [30:0] offset_wide;
    wire [14:0] negate;

    assign a_wide = {2'b00, a, 1'b0};
    assign offset_wide = {{2{offset[28]}}, offset};

    genvar digit;
    generate
        for (digit = 0; digit < 15; digit = digit + 1) begin : gen_digit
            wire        one;
            wire        two;
            wire [30:0] magnitude;
            wire [30:0] product;

            assign one = a_wide[2*digit+1] ^ a_wide[2*digit];
            assign two = (a_wide[2*digit+2] & ~a_wide[2*digit+1] & ~a_wide[2*digit]) | (~a_wide[2*digit+2] & a_wide[2*digit+1] & a_wide[2*digit]);
            assign negate[digit] = ~a_wide[2*digit+2];
            assign magnitude = one ? offset_wide : (two ? {offset_wide[29:0], 1'b0} : 31'd0);
            assign product = magnitude ^ {31{negate[digit]}};

            if (digit == 0) begin : gen_first
                assign rows[32:0] = {2'b00, ~product[30], product[29:0]};
            end else begin : gen_next
                assign rows[33*digit +: 33] = {~product[30], product[29:0], 1'b0, negate[digit-1]};
            end
        end
    endgenerate

    assign rows[33*15 +: 33] = {32'd0, negate[14]};

endmodule
