// Square root step, one radix-8 digit

module commit_isqrt_step (
    input  wire [26:0] remainder_in,
    input  wire [26:0] remainder_copy,
    input  wire [24:0] root_in,
    input  wire [24:0] root_copy,
    input  wire [5:0]  radicand_bits,
    input  wire [5:0]  radicand_copy,
    output reg  [26:0] remainder_out,
    output reg  [2:0]  digit
);

    // Trial values (16y + d) * d for d = 1 to 7, each formed from at most
    // three shifted copies of the root y so far. The copies of the root,
    // the remainder and the radicand bits feed the upper three trials, to
    // halve the fanout.
    wire [32:0] trial_base;
    wire [33:0] base;
    wire [33:0] base_copy;
    wire [33:0] root_16;
    wire [33:0] root_32;
    wire [33:0] root_64;
    wire [33:0] copy_16;
    wire [33:0] copy_32;
    wire [33:0] copy_64;
    wire [33:0] copy_128;
    wire [33:0] trial_one;
    wire [33:0] trial_two;
    wire [33:0] trial_three;
    wire [33:0] trial_four;
    wire [33:0] trial_five;
    wire [33:0] trial_six;
    wire [33:0] trial_seven;

    assign trial_base = {remainder_in, radicand_bits};
    assign base       = {1'b0, trial_base};
    assign base_copy  = {1'b0, remainder_copy, radicand_copy};
    assign root_16    = {5'd0, root_in, 4'd0};
    assign root_32    = {4'd0, root_in, 5'd0};
    assign root_64    = {3'd0, root_in, 6'd0};
    assign copy_16    = {5'd0, root_copy, 4'd0};
    assign copy_32    = {4'd0, root_copy, 5'd0};
    assign copy_64    = {3'd0, root_copy, 6'd0};
    assign copy_128   = {2'd0, root_copy, 7'd0};

    assign trial_one   = base - root_16 - 34'd1;
    assign trial_two   = base - root_32 - 34'd4;
    assign trial_three = base - root_16 - root_32 - 34'd9;
    assign trial_four  = base - root_64 - 34'd16;
    assign trial_five  = base_copy - copy_16 - copy_64 - 34'd25;
    assign trial_six   = base_copy - copy_32 - copy_64 - 34'd36;
    assign trial_seven = base_copy - copy_128 + copy_16 - 34'd49;

    // Pick the largest digit that leaves a remainder of zero or more
    always @(*) begin
        if (!trial_seven[33]) begin
            digit         = 3'd7;
            remainder_out = trial_seven[26:0];
        end else if (!trial_six[33]) begin
            digit         = 3'd6;
            remainder_out = trial_six[26:0];
        end else if (!trial_five[33]) begin
            digit         = 3'd5;
            remainder_out = trial_five[26:0];
        end else if (!trial_four[33]) begin
            digit         = 3'd4;
            remainder_out = trial_four[26:0];
        end else if (!trial_three[33]) begin
            digit         = 3'd3;
            remainder_out = trial_three[26:0];
        end else if (!trial_two[33]) begin
            digit         = 3'd2;
            remainder_out = trial_two[26:0];
        end else if (!trial_one[33]) begin
            digit         = 3'd1;
            remainder_out = trial_one[26:0];
        end else begin
            digit         = 3'd0;
            remainder_out = trial_base[26:0];
        end
    end

endmodule
