// Unsigned division with an 18-bit quotient

module commit_divide (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        negate,
    input  wire [45:0] dividend,
    input  wire [27:0] divisor,
    input  wire [29:0] divisor_three,
    input  wire [30:0] divisor_five,
    input  wire [30:0] divisor_seven,
    output wire [17:0] quotient,
    output reg         overflow
);

    // Only quotients below 2^18 are needed, because any larger one
    // saturates the velocity. The top 28 bits start the remainder, and
    // overflow marks a quotient of 2^18 or more, for which the digits
    // below are meaningless. With negate set, the quotient is stored
    // inverted. Each digit is held next to the step logic for a cycle
    // before it joins the quotient, which sits by its users.
    reg  [27:0] remainder;
    reg  [17:0] pending_bits;
    reg  [14:0] quotient_reg;
    reg  [2:0]  last_digit;
    reg  [2:0]  cycles_left;

    // Copy of the remainder for the upper trials, to halve the fanout in
    // the loop. It has no reset, so that synthesis does not merge it with
    // the remainder.
    reg  [27:0] remainder_copy;

    wire [27:0] remainder_next;
    wire [2:0]  digit;

    commit_divide_step u_step (
        .remainder_in   (remainder),
        .remainder_copy (remainder_copy),
        .dividend_bits  (pending_bits[17:15]),
        .divisor        (divisor),
        .divisor_three  (divisor_three),
        .divisor_five   (divisor_five),
        .divisor_seven  (divisor_seven),
        .remainder_out  (remainder_next),
        .digit          (digit)
    );

    // Load the dividend, then iterate six times
    always @(posedge clk) begin
        if (reset) begin
            remainder      <= 28'd0;
            pending_bits   <= 18'd0;
            quotient_reg   <= 15'd0;
            last_digit     <= 3'd0;
            cycles_left    <= 3'd0;
        end else if (start) begin
            remainder      <= dividend[45:18];
            pending_bits   <= dividend[17:0];
            cycles_left    <= 3'd6;
        end else if (cycles_left != 3'd0) begin
            remainder      <= remainder_next;
            pending_bits   <= {pending_bits[14:0], 3'd0};
            quotient_reg   <= {quotient_reg[11:0], last_digit};
            last_digit     <= digit ^ {3{negate}};
            cycles_left    <= cycles_left - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (start)
            remainder_copy <= dividend[45:18];
        else if (cycles_left != 3'd0)
            remainder_copy <= remainder_next;
    end

    // Check the loaded remainder against the divisor in the first iteration
    always @(posedge clk) begin
        if (reset)
            overflow <= 1'b0;
        else if (cycles_left == 3'd6)
            overflow <= (remainder >= divisor);
    end

    assign quotient = {quotient_reg, last_digit};

endmodule
