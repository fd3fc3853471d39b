// Pipelined divide of numerator * 2^12 by the divisor

module predict_divide (
    input  wire        clk,
    input  wire [28:0] numerator,
    input  wire [27:0] divisor,
    output wire [15:0] quotient
);

    // Two quotient bits a stage; the numerator must be below 16 * divisor.
    // The second step is tried on both outcomes of the first, so each stage
    // has one carry-propagate adder in depth
    localparam STAGES = 8;

    wire [28*(STAGES+1)-1:0] remainder_bus;
    wire [28*(STAGES+1)-1:0] divisor_bus;
    wire [16*(STAGES+1)-1:0] bits_bus;

    // Dividend bits above the quotient, then its low bits and zeros
    assign remainder_bus[27:0] = {3'd0, numerator[28:4]};
    assign divisor_bus[27:0] = divisor;
    assign bits_bus[15:0] = {numerator[3:0], 12'd0};

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : gen_stage
            wire [27:0] remainder;
            wire [27:0] stage_divisor;
            wire [15:0] bits;

            assign remainder = remainder_bus[28*stage +: 28];
            assign stage_divisor = divisor_bus[28*stage +: 28];
            assign bits = bits_bus[16*stage +: 16];

            // First step and both cases of the second
            wire [28:0] shifted;
            wire [29:0] shifted_twice;
            wire [30:0] first;
            wire [30:0] second_after_zero;
            wire [30:0] second_after_one;
            wire        first_bit;
            wire        second_bit;
            wire [27:0] remainder_next;

            assign shifted = {remainder, bits[15]};
            assign shifted_twice = {shifted, bits[14]};
            assign first = {2'd0, shifted} - {3'd0, stage_divisor};
            assign second_after_zero = {1'b0, shifted_twice} - {3'd0, stage_divisor};
            assign second_after_one = {1'b0, shifted_twice} - {2'd0, stage_divisor, 1'b0} - {3'd0, stage_divisor};
            assign first_bit = ~first[30];
            assign second_bit = first_bit ? ~second_after_one[30] : ~second_after_zero[30];

            // Remainder of the chosen case
            assign remainder_next = first_bit ? (second_bit ? second_after_one[27:0] : {first[26:0], bits[14]}) : (second_bit ? second_after_zero[27:0] : shifted_twice[27:0]);

            reg [27:0] remainder_q;
            reg [27:0] divisor_q;
            reg [15:0] bits_q;

            always @(posedge clk) begin
                remainder_q <= remainder_next;
                divisor_q <= stage_divisor;
                bits_q <= {bits[13:0], first_bit, second_bit};
            end

            assign remainder_bus[28*(stage+1) +: 28] = remainder_q;
            assign divisor_bus[28*(stage+1) +: 28] = divisor_q;
            assign bits_bus[16*(stage+1) +: 16] = bits_q;
        end
    endgenerate

    assign quotient = bits_bus[16*STAGES +: 16];

endmodule
