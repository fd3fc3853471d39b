// Pipelined divide of numerator * 2^12 by the divisor

module predict_divide (
    input  wire        clk,
    input  wire [28:0] numerator,
    input  wire [27:0] divisor,
    input  wire [29:0] divisor_triple,
    output wire [15:0] quotient
);

    // Two quotient bits a stage; the numerator must be below 16 * divisor.
    // The shifted remainder is compared with one, two and three times the
    // divisor at once, so each stage has one carry-propagate adder in depth
    localparam STAGES = 8;

    wire [28*(STAGES+1)-1:0] remainder_bus;
    wire [28*(STAGES+1)-1:0] divisor_bus;
    wire [30*(STAGES+1)-1:0] triple_bus;
    wire [16*(STAGES+1)-1:0] bits_bus;

    // Dividend bits above the quotient, then its low bits and zeros
    assign remainder_bus[27:0] = {3'd0, numerator[28:4]};
    assign divisor_bus[27:0] = divisor;
    assign triple_bus[29:0] = divisor_triple;
    assign bits_bus[15:0] = {numerator[3:0], 12'd0};

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : gen_stage
            wire [27:0] remainder;
            wire [27:0] stage_divisor;
            wire [29:0] stage_triple;
            wire [15:0] bits;

            assign remainder = remainder_bus[28*stage +: 28];
            assign stage_divisor = divisor_bus[28*stage +: 28];
            assign stage_triple = triple_bus[30*stage +: 30];
            assign bits = bits_bus[16*stage +: 16];

            // Shifted remainder less each multiple of the divisor
            wire [29:0] shifted;
            wire [30:0] less_one;
            wire [30:0] less_two;
            wire [30:0] less_three;
            wire        at_least_one;
            wire        at_least_two;
            wire        at_least_three;

            assign shifted = {remainder, bits[15:14]};
            assign less_one = {1'b0, shifted} - {3'd0, stage_divisor};
            assign less_two = {1'b0, shifted} - {2'd0, stage_divisor, 1'b0};
            assign less_three = {1'b0, shifted} - {1'b0, stage_triple};
            assign at_least_one = ~less_one[30];
            assign at_least_two = ~less_two[30];
            assign at_least_three = ~less_three[30];

            // Remainder of the largest multiple that fits
            wire        pick_zero;
            wire        pick_one;
            wire        pick_two;
            wire        pick_three;
            wire [27:0] remainder_next;

            assign pick_zero = ~at_least_one;
            assign pick_one = at_least_one & ~at_least_two;
            assign pick_two = at_least_two & ~at_least_three;
            assign pick_three = at_least_three;
            assign remainder_next = (shifted[27:0] & {28{pick_zero}}) | (less_one[27:0] & {28{pick_one}}) | (less_two[27:0] & {28{pick_two}}) | (less_three[27:0] & {28{pick_three}});

            reg [27:0] remainder_q;
            reg [27:0] divisor_q;
            reg [29:0] triple_q;
            reg [15:0] bits_q;

            always @(posedge clk) begin
                remainder_q <= remainder_next;
                divisor_q <= stage_divisor;
                triple_q <= stage_triple;
                bits_q <= {bits[13:0], at_least_two, at_least_three | pick_one};
            end

            assign remainder_bus[28*(stage+1) +: 28] = remainder_q;
            assign divisor_bus[28*(stage+1) +: 28] = divisor_q;
            assign triple_bus[30*(stage+1) +: 30] = triple_q;
            assign bits_bus[16*(stage+1) +: 16] = bits_q;
        end
    endgenerate

    assign quotient = bits_bus[16*STAGES +: 16];

endmodule
