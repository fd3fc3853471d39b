// Division step, one radix-8 digit

module commit_divide_step (
    input  wire [27:0] remainder_in,
    input  wire [27:0] remainder_copy,
    input  wire [2:0]  dividend_bits,
    input  wire [27:0] divisor,
    input  wire [29:0] divisor_three,
    input  wire [30:0] divisor_five,
    input  wire [30:0] divisor_seven,
    output reg  [27:0] remainder_out,
    output reg  [2:0]  digit
);

    wire [30:0] trial_base;
    wire [30:0] base_copy;
    wire [31:0] trial_one;
    wire [31:0] trial_two;
    wire [31:0] trial_three;
    wire [31:0] trial_four;
    wire [31:0] trial_five;
    wire [31:0] trial_six;
    wire [31:0] trial_seven;

    // Subtract every multiple of the divisor in parallel; the remainder's
    // copy feeds the upper three trials
    assign trial_base  = {remainder_in, dividend_bits};
    assign base_copy   = {remainder_copy, dividend_bits};
    assign trial_one   = {1'b0, trial_base} - {4'd0, divisor};
    assign trial_two   = {1'b0, trial_base} - {3'd0, divisor, 1'b0};
    assign trial_three = {1'b0, trial_base} - {2'd0, divisor_three};
    assign trial_four  = {1'b0, trial_base} - {2'd0, divisor, 2'b0};
    assign trial_five  = {1'b0, base_copy} - {1'b0, divisor_five};
    assign trial_six   = {1'b0, base_copy} - {1'b0, divisor_three, 1'b0};
    assign trial_seven = {1'b0, base_copy} - {1'b0, divisor_seven};

    // Pick the largest multiple that fits
    always @(*) begin
        if (!trial_seven[31]) begin
            digit         = 3'd7;
            remainder_out = trial_seven[27:0];
        end else if (!trial_six[31]) begin
            digit         = 3'd6;
            remainder_out = trial_six[27:0];
        end else if (!trial_five[31]) begin
            digit         = 3'd5;
            remainder_out = trial_five[27:0];
        end else if (!trial_four[31]) begin
            digit         = 3'd4;
            remainder_out = trial_four[27:0];
        end else if (!trial_three[31]) begin
            digit         = 3'd3;
            remainder_out = trial_three[27:0];
        end else if (!trial_two[31]) begin
            digit         = 3'd2;
            remainder_out = trial_two[27:0];
        end else if (!trial_one[31]) begin
            digit         = 3'd1;
            remainder_out = trial_one[27:0];
        end else begin
            digit         = 3'd0;
            remainder_out = trial_base[27:0];
        end
    end

endmodule
