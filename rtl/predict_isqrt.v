// Pipelined integer square root

module predict_isqrt #(
    parameter ROOT_BITS = 27
) (
    input  wire                   clk,
    input  wire [2*ROOT_BITS-1:0] radicand,
    output wire [ROOT_BITS-1:0]   root
);

    // The first stage takes one root bit and every later stage two, so
    // ROOT_BITS must be odd. A stage computes its second step for both
    // outcomes of the first, so it has one carry-propagate adder in depth
    localparam RADICAND_BITS = 2 * ROOT_BITS;
    localparam REMAINDER_BITS = ROOT_BITS + 2;
    localparam STAGES = (ROOT_BITS + 1) / 2;

    // Stage outputs as seen by the next stage
    wire [REMAINDER_BITS*STAGES-1:0] remainder_bus;
    wire [ROOT_BITS*STAGES-1:0]      root_bus;
    wire [RADICAND_BITS*STAGES-1:0]  radicand_bus;

    // First stage: the top pair against 1
    reg [REMAINDER_BITS-1:0] first_remainder;
    reg [ROOT_BITS-1:0]      first_root;
    reg [RADICAND_BITS-1:0]  first_radicand;

    always @(posedge clk) begin
        first_remainder <= {{(REMAINDER_BITS-2){1'b0}}, radicand[RADICAND_BITS-1:RADICAND_BITS-2] - {1'b0, |radicand[RADICAND_BITS-1:RADICAND_BITS-2]}};
        first_root <= {{(ROOT_BITS-1){1'b0}}, |radicand[RADICAND_BITS-1:RADICAND_BITS-2]};
        first_radicand <= radicand;
    end

    assign remainder_bus[REMAINDER_BITS-1:0] = first_remainder;
    assign root_bus[ROOT_BITS-1:0] = first_root;
    assign radicand_bus[RADICAND_BITS-1:0] = first_radicand;

    genvar stage;
    generate
        for (stage = 1; stage < STAGES; stage = stage + 1) begin : gen_stage
            localparam STEP = 2 * stage - 1;
            localparam PAIR = ROOT_BITS - 1 - STEP;
            localparam WIDTH = STEP + 6;

            wire [STEP:0]            remainder_prev;
            wire [STEP-1:0]          root_prev;
            wire [RADICAND_BITS-1:0] radicand_prev;

            assign remainder_prev = remainder_bus[REMAINDER_BITS*(stage-1) +: STEP+1];
            assign root_prev = root_bus[ROOT_BITS*(stage-1) +: STEP];
            assign radicand_prev = radicand_bus[RADICAND_BITS*(stage-1) +: RADICAND_BITS];

            // Remainder shifted by one pair and by two
            wire [STEP+2:0] shifted_once;
            wire [STEP+4:0] shifted_twice;

            assign shifted_once = {remainder_prev, radicand_prev[2*PAIR+1:2*PAIR]};
            assign shifted_twice = {shifted_once, radicand_prev[2*PAIR-1:2*PAIR-2]};

            // First step, and the second after a one (minus 24 root + 9 as
            // two rows in carry-save form) and after a zero
            wire [STEP+3:0]  first;
            wire [WIDTH-1:0] row_sixteen;
            wire [WIDTH-1:0] row_eight;
            wire [WIDTH-1:0] partial;
            wire [WIDTH-1:0] majority;
            wire [WIDTH-1:0] after_one;
            wire [WIDTH-1:0] after_zero;

            assign first = {1'b0, shifted_once} - {2'b00, root_prev, 2'b01};
            assign row_sixteen = ~{2'b00, root_prev, 4'b0011};
            assign row_eight = ~{3'b000, root_prev, 3'b100};
            assign partial = {1'b0, shifted_twice} ^ row_sixteen ^ row_eight;
            assign majority = ({1'b0, shifted_twice} & row_sixteen) | ({1'b0, shifted_twice} & row_eight) | (row_sixteen & row_eight);
            assign after_one = partial + {majority[WIDTH-2:0], 1'b0};
            assign after_zero = {1'b0, shifted_twice} - {3'b000, root_prev, 3'b001};

            // Select the remainder and the two root bits
            wire             first_bit;
            wire             second_bit;
            wire [STEP+2:0]  remainder_next;

            assign first_bit = ~first[STEP+3];
            assign second_bit = first_bit ? ~after_one[WIDTH-1] : ~after_zero[WIDTH-1];
            assign remainder_next = first_bit ? (second_bit ? after_one[STEP+2:0] : {first[STEP:0], radicand_prev[2*PAIR-1:2*PAIR-2]}) : (second_bit ? after_zero[STEP+2:0] : shifted_twice[STEP+2:0]);

            // Widen to the bus
            wire [REMAINDER_BITS+STEP+2:0] remainder_wide;
            wire [ROOT_BITS+STEP+1:0]      root_wide;

            assign remainder_wide = {{REMAINDER_BITS{1'b0}}, remainder_next};
            assign root_wide = {{ROOT_BITS{1'b0}}, root_prev, first_bit, second_bit};

            reg [REMAINDER_BITS-1:0] remainder_q;
            reg [ROOT_BITS-1:0]      root_q;
            reg [RADICAND_BITS-1:0]  radicand_q;

            always @(posedge clk) begin
                remainder_q <= remainder_wide[REMAINDER_BITS-1:0];
                root_q <= root_wide[ROOT_BITS-1:0];
                radicand_q <= radicand_prev;
            end

            assign remainder_bus[REMAINDER_BITS*stage +: REMAINDER_BITS] = remainder_q;
            assign root_bus[ROOT_BITS*stage +: ROOT_BITS] = root_q;
            assign radicand_bus[RADICAND_BITS*stage +: RADICAND_BITS] = radicand_q;
        end
    endgenerate

    assign root = root_bus[ROOT_BITS*(STAGES-1) +: ROOT_BITS];

endmodule
