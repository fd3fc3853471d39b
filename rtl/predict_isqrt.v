// Pipelined integer square root

module predict_isqrt #(
    parameter ROOT_BITS = 28,
    parameter STEPS_PER_STAGE = 2
) (
    input  wire                   clk,
    input  wire [2*ROOT_BITS-1:0] radicand,
    output wire [ROOT_BITS-1:0]   root
);

    localparam RADICAND_BITS = 2 * ROOT_BITS;
    localparam REMAINDER_BITS = ROOT_BITS + 2;

    // Step outputs as seen by the next step
    wire [REMAINDER_BITS*ROOT_BITS-1:0] remainder_bus;
    wire [ROOT_BITS*ROOT_BITS-1:0]      root_bus;
    wire [RADICAND_BITS*ROOT_BITS-1:0]  radicand_bus;

    genvar step;
    generate
        for (step = 0; step < ROOT_BITS; step = step + 1) begin : gen_step
            localparam PAIR = ROOT_BITS - 1 - step;
            localparam TRIAL_BITS = step + 3;

            wire [REMAINDER_BITS-1:0] remainder_prev;
            wire [ROOT_BITS-1:0]      root_prev;
            wire [RADICAND_BITS-1:0]  radicand_prev;

            // Select step inputs
            if (step == 0) begin : gen_first
                assign remainder_prev = {REMAINDER_BITS{1'b0}};
                assign root_prev = {ROOT_BITS{1'b0}};
                assign radicand_prev = radicand;
            end else begin : gen_next
                assign remainder_prev = remainder_bus[REMAINDER_BITS*(step-1) +: REMAINDER_BITS];
                assign root_prev = root_bus[ROOT_BITS*(step-1) +: ROOT_BITS];
                assign radicand_prev = radicand_bus[RADICAND_BITS*(step-1) +: RADICAND_BITS];
            end

            // Compare the shifted remainder with 4 * root + 1
            wire [TRIAL_BITS-1:0] shifted;
            wire [TRIAL_BITS-1:0] trial;
            wire [TRIAL_BITS:0]   difference;
            wire                  borrow;
            wire [step+1:0]       remainder_next;
            wire [ROOT_BITS-1:0]  root_next;

            assign shifted = {remainder_prev[step:0], radicand_prev[2*PAIR+1:2*PAIR]};
            assign trial = {root_prev[step:0], 2'b01};
            assign difference = {1'b0, shifted} - {1'b0, trial};
            assign borrow = difference[TRIAL_BITS];
            assign remainder_next = borrow ? shifted[step+1:0] : difference[step+1:0];
            assign root_next = {root_prev[ROOT_BITS-2:0], ~borrow};

            // Register after every group of steps
            wire [REMAINDER_BITS-1:0] remainder_wide;

            assign remainder_wide = {{(REMAINDER_BITS-step-2){1'b0}}, remainder_next};

            if (((PAIR % STEPS_PER_STAGE) == 0)) begin : gen_register
                reg [REMAINDER_BITS-1:0] remainder_q;
                reg [ROOT_BITS-1:0]      root_q;
                reg [RADICAND_BITS-1:0]  radicand_q;

                always @(posedge clk) begin
                    remainder_q <= remainder_wide;
                    root_q <= root_next;
                    radicand_q <= radicand_prev;
                end

                assign remainder_bus[REMAINDER_BITS*step +: REMAINDER_BITS] = remainder_q;
                assign root_bus[ROOT_BITS*step +: ROOT_BITS] = root_q;
                assign radicand_bus[RADICAND_BITS*step +: RADICAND_BITS] = radicand_q;
            end else begin : gen_pass
                assign remainder_bus[REMAINDER_BITS*step +: REMAINDER_BITS] = remainder_wide;
                assign root_bus[ROOT_BITS*step +: ROOT_BITS] = root_next;
                assign radicand_bus[RADICAND_BITS*step +: RADICAND_BITS] = radicand_prev;
            end
        end
    endgenerate

    assign root = root_bus[ROOT_BITS*(ROOT_BITS-1) +: ROOT_BITS];

endmodule
