// Division step, one radix-4 digit

module commit_divide_step (
    input  wire [27:0] remainder_in,
    input  wire [1:0]  dividend_bits,
    input  wire [27:0] divisor,
    input  wire [29:0] divisor_triple,
    output wire [27:0] remainder_out,
    output wire [1:0]  digit
);

    wire [29:0] trial_base;
    wire [30:0] trial_one;
    wire [30:0] trial_two;
    wire [30:0] trial_three;

    assign trial_base  = {remainder_in, dividend_bits};
    assign trial_one   = {1'b0, trial_base} - {3'b0, divisor};
    assign trial_two   = {1'b0, trial_base} - {2'b0, divisor, 1'b0};
    assign trial_three = {1'b0, trial_base} - {1'b0, divisor_triple};

    // Pick the largest multiple of the divisor that fits
    wire fits_one;
    wire fits_two;
    wire fits_three;

    assign fits_one   = ~trial_one[30];
    assign fits_two   = ~trial_two[30];
    assign fits_three = ~trial_three[30];

    assign digit = fits_three ? 2'd3 : (fits_two ? 2'd2 : (fits_one ? 2'd1 : 2'd0));

    assign remainder_out = fits_three ? trial_three[27:0] : (fits_two ? trial_two[27:0] : (fits_one ? trial_one[27:0] : trial_base[27:0]));

endmodule
