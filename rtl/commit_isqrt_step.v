// Square root step, one radix-4 digit

module commit_isqrt_step (
    input  wire [29:0] remainder_in,
    input  wire [27:0] root_in,
    input  wire [29:0] triple_in,
    input  wire [3:0]  radicand_bits,
    output wire [29:0] remainder_out,
    output wire [27:0] root_out,
    output wire [29:0] triple_out
);

    // Trial values (8y + d) * d for d = 1, 2, 3. The triple register holds
    // 3y + 1, so 24y + 9 needs no adder on the compare path.
    wire [33:0] trial_base;
    wire [34:0] trial_one;
    wire [34:0] trial_two;
    wire [34:0] trial_three;

    assign trial_base  = {remainder_in, radicand_bits};
    assign trial_one   = {1'b0, trial_base} - {4'b0, root_in, 3'b001};
    assign trial_two   = {1'b0, trial_base} - {3'b0, root_in, 4'b0100};
    assign trial_three = {1'b0, trial_base} - {2'b0, triple_in, 3'b001};

    // Pick the largest digit that leaves a remainder of zero or more
    wire fits_one;
    wire fits_two;
    wire fits_three;

    assign fits_one   = ~trial_one[34];
    assign fits_two   = ~trial_two[34];
    assign fits_three = ~trial_three[34];

    wire [1:0] digit;

    assign digit = fits_three ? 2'd3 : (fits_two ? 2'd2 : (fits_one ? 2'd1 : 2'd0));

    assign remainder_out = fits_three ? trial_three[29:0] : (fits_two ? trial_two[29:0] : (fits_one ? trial_one[29:0] : trial_base[29:0]));
    assign root_out      = {root_in[25:0], digit};

    // Update 3y + 1 for y' = 4y + d, which is 4 * (3y + 1) + 3d - 3
    wire [27:0] triple_less;
    wire [27:0] triple_more;

    assign triple_less = triple_in[27:0] - 28'd1;
    assign triple_more = triple_in[27:0] + 28'd1;

    assign triple_out = (digit == 2'd0) ? {triple_less, 2'b01} :
                        (digit == 2'd1) ? {triple_in[27:0], 2'b00} :
                        (digit == 2'd2) ? {triple_in[27:0], 2'b11} :
                                          {triple_more, 2'b10};

endmodule
