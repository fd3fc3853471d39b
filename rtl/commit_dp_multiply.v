// Shared signed multiplier lane

module commit_dp_multiply (
    input  wire        clk,
    input  wire        reset,
    input  wire [17:0] multiplicand,
    input  wire [16:0] multiplier,
    input  wire        negate,
    input  wire [35:0] first_addend,
    input  wire [35:0] second_addend,
    output reg  [35:0] product_sum,
    output reg  [35:0] product_carry
);

    // The product is left in carry-save form for the consumer's adder.
    // Each Booth row has its sign bit inverted, so with zero addends the
    // two outputs sum to the product plus 87381 * 2^19, exactly and
    // without wrap, and the consumer subtracts that constant at whatever
    // width it needs. The two addends ride along in the same tree; the
    // outputs stay exact while the total is below 2^36, and beyond that
    // they are right modulo 2^36, which is all that some consumers need.
    wire [18:0]     digits;
    wire [19:0]     wide;
    wire [8:0]      negative;
    wire [36*10-1:0] rows;

    assign digits = {multiplier[16], multiplier, 1'b0};
    assign wide   = {{2{multiplicand[17]}}, multiplicand};

    // Booth rows
    genvar row;
    generate
        for (row = 0; row < 9; row = row + 1) begin : booth_row
            wire        one;
            wire        two;
            wire [19:0] magnitude;
            wire [19:0] term;
            wire [35:0] placed;

            assign one = digits[2 * row + 1] ^ digits[2 * row];
            assign two = (digits[2 * row + 2] & ~digits[2 * row + 1] & ~digits[2 * row]) | (~digits[2 * row + 2] & digits[2 * row + 1] & digits[2 * row]);
            assign negative[row] = (digits[2 * row + 2] & ~(digits[2 * row + 1] & digits[2 * row])) ^ negate;
            assign magnitude = one ? wide : (two ? {wide[18:0], 1'b0} : 20'd0);
            assign term = magnitude ^ {20{negative[row]}};
            assign placed = {16'd0, ~term[19], term[18:0]};

            assign rows[36 * row +: 36] = placed << (2 * row);

            // Negate bits, one per row at the row's first column
            assign rows[36 * 9 + 2 * row]     = negative[row];
            assign rows[36 * 9 + 2 * row + 1] = 1'b0;
        end
    endgenerate

    assign rows[36 * 10 - 1:36 * 9 + 18] = 18'd0;

    // Three-to-two reduction of twelve rows in five levels
    function [71:0] compress;
        input [35:0] first;
        input [35:0] second;
        input [35:0] third;
        reg   [35:0] majority;
        begin
            majority = (first & second) | (first & third) | (second & third);
            compress = {majority[34:0], 1'b0, first ^ second ^ third};
        end
    endfunction

    wire [71:0] level1_a;
    wire [71:0] level1_b;
    wire [71:0] level1_c;
    wire [71:0] level1_d;
    wire [71:0] level2_a;
    wire [71:0] level2_b;
    wire [71:0] level3_a;
    wire [71:0] level3_b;
    wire [71:0] level4;
    wire [71:0] level5;

    assign level1_a = compress(rows[35:0], rows[71:36], rows[107:72]);
    assign level1_b = compress(rows[143:108], rows[179:144], rows[215:180]);
    assign level1_c = compress(rows[251:216], rows[287:252], rows[323:288]);
    assign level1_d = compress(rows[359:324], first_addend, second_addend);
    assign level2_a = compress(level1_a[35:0], level1_a[71:36], level1_b[35:0]);
    assign level2_b = compress(level1_b[71:36], level1_c[35:0], level1_c[71:36]);
    assign level3_a = compress(level2_a[35:0], level2_a[71:36], level2_b[35:0]);
    assign level3_b = compress(level2_b[71:36], level1_d[35:0], level1_d[71:36]);
    assign level4   = compress(level3_a[35:0], level3_a[71:36], level3_b[35:0]);
    assign level5   = compress(level4[35:0], level4[71:36], level3_b[71:36]);

    // One product a cycle, registered
    always @(posedge clk) begin
        if (reset) begin
            product_sum   <= 36'd0;
            product_carry <= 36'd0;
        end else begin
            product_sum   <= level5[35:0];
            product_carry <= level5[71:36];
        end
    end

endmodule
