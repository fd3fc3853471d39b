// Pipelined divide of numerator * 2^12 by the divisor

module predict_divide #(
    parameter NUMERATOR_BITS = 29,
    parameter DIVISOR_BITS = 28,
    parameter SHIFT = 12,
    parameter QUOTIENT_BITS = 17,
    parameter STEPS_PER_STAGE = 2
) (
    input  wire                      clk,
    input  wire [NUMERATOR_BITS-1:0] numerator,
    input  wire [DIVISOR_BITS-1:0]   divisor,
    output wire [QUOTIENT_BITS-1:0]  quotient
);

    localparam DIVIDEND_BITS = NUMERATOR_BITS + SHIFT;

    wire [DIVIDEND_BITS-1:0] dividend;

    assign dividend = {numerator, {SHIFT{1'b0}}};

    // Step outputs as seen by the next step
    wire [DIVISOR_BITS*QUOTIENT_BITS-1:0]  remainder_bus;
    wire [QUOTIENT_BITS*QUOTIENT_BITS-1:0] quotient_bus;
    wire [DIVISOR_BITS*QUOTIENT_BITS-1:0]  divisor_bus;
    wire [QUOTIENT_BITS*QUOTIENT_BITS-1:0] dividend_bus;

    genvar step;
    generate
        for (step = 0; step < QUOTIENT_BITS; step = step + 1) begin : gen_step
            localparam BIT = QUOTIENT_BITS - 1 - step;

            wire [DIVISOR_BITS-1:0]  remainder_prev;
            wire [QUOTIENT_BITS-1:0] quotient_prev;
            wire [DIVISOR_BITS-1:0]  divisor_prev;
            wire [QUOTIENT_BITS-1:0] dividend_prev;

            // Start from the dividend bits above the quotient
            if (step == 0) begin : gen_first
                assign remainder_prev = {{(DIVISOR_BITS+QUOTIENT_BITS-DIVIDEND_BITS){1'b0}}, dividend[DIVIDEND_BITS-1:QUOTIENT_BITS]};
                assign quotient_prev = {QUOTIENT_BITS{1'b0}};
                assign divisor_prev = divisor;
                assign dividend_prev = dividend[QUOTIENT_BITS-1:0];
            end else begin : gen_next
                assign remainder_prev = remainder_bus[DIVISOR_BITS*(step-1) +: DIVISOR_BITS];
                assign quotient_prev = quotient_bus[QUOTIENT_BITS*(step-1) +: QUOTIENT_BITS];
                assign divisor_prev = divisor_bus[DIVISOR_BITS*(step-1) +: DIVISOR_BITS];
                assign dividend_prev = dividend_bus[QUOTIENT_BITS*(step-1) +: QUOTIENT_BITS];
            end

            // Subtract the divisor when it fits
            wire [DIVISOR_BITS:0]    shifted;
            wire [DIVISOR_BITS+1:0]  difference;
            wire                     borrow;
            wire [DIVISOR_BITS-1:0]  remainder_next;
            wire [QUOTIENT_BITS-1:0] quotient_next;

            assign shifted = {remainder_prev, dividend_prev[BIT]};
            assign difference = {1'b0, shifted} - {2'b00, divisor_prev};
            assign borrow = difference[DIVISOR_BITS+1];
            assign remainder_next = borrow ? shifted[DIVISOR_BITS-1:0] : difference[DIVISOR_BITS-1:0];
            assign quotient_next = {quotient_prev[QUOTIENT_BITS-2:0], ~borrow};

            // Register after every group of steps
            if ((BIT % STEPS_PER_STAGE) == 0) begin : gen_register
                reg [DIVISOR_BITS-1:0]  remainder_q;
                reg [QUOTIENT_BITS-1:0] quotient_q;
                reg [DIVISOR_BITS-1:0]  divisor_q;
                reg [QUOTIENT_BITS-1:0] dividend_q;

                always @(posedge clk) begin
                    remainder_q <= remainder_next;
                    quotient_q <= quotient_next;
                    divisor_q <= divisor_prev;
                    dividend_q <= dividend_prev;
                end

                assign remainder_bus[DIVISOR_BITS*step +: DIVISOR_BITS] = remainder_q;
                assign quotient_bus[QUOTIENT_BITS*step +: QUOTIENT_BITS] = quotient_q;
                assign divisor_bus[DIVISOR_BITS*step +: DIVISOR_BITS] = divisor_q;
                assign dividend_bus[QUOTIENT_BITS*step +: QUOTIENT_BITS] = dividend_q;
            end else begin : gen_pass
                assign remainder_bus[DIVISOR_BITS*step +: DIVISOR_BITS] = remainder_next;
                assign quotient_bus[QUOTIENT_BITS*step +: QUOTIENT_BITS] = quotient_next;
                assign divisor_bus[DIVISOR_BITS*step +: DIVISOR_BITS] = divisor_prev;
                assign dividend_bus[QUOTIENT_BITS*step +: QUOTIENT_BITS] = dividend_prev;
            end
        end
    endgenerate

    assign quotient = quotient_bus[QUOTIENT_BITS*(QUOTIENT_BITS-1) +: QUOTIENT_BITS];

endmodule
