// Unsigned division with a 20-bit quotient

module commit_divide (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire [45:0] dividend,
    input  wire [27:0] divisor,
    input  wire [29:0] divisor_triple,
    output wire [19:0] quotient
);

    // The caller guarantees dividend < divisor * 2^20, so the top 26 bits
    // start the remainder and the low 20 bits give ten radix-4 digits.
    reg  [27:0] remainder;
    reg  [19:0] pending_bits;
    reg  [19:0] quotient_reg;
    reg  [2:0]  cycles_left;

    wire [27:0] remainder_mid;
    wire [1:0]  digit_high;
    wire [27:0] remainder_next;
    wire [1:0]  digit_low;

    commit_divide_step u_high (
        .remainder_in   (remainder),
        .dividend_bits  (pending_bits[19:18]),
        .divisor        (divisor),
        .divisor_triple (divisor_triple),
        .remainder_out  (remainder_mid),
        .digit          (digit_high)
    );

    commit_divide_step u_low (
        .remainder_in   (remainder_mid),
        .dividend_bits  (pending_bits[17:16]),
        .divisor        (divisor),
        .divisor_triple (divisor_triple),
        .remainder_out  (remainder_next),
        .digit          (digit_low)
    );

    // Load the dividend, then iterate five times
    always @(posedge clk) begin
        if (reset) begin
            remainder    <= 28'd0;
            pending_bits <= 20'd0;
            quotient_reg <= 20'd0;
            cycles_left  <= 3'd0;
        end else if (start) begin
            remainder    <= {2'b00, dividend[45:20]};
            pending_bits <= dividend[19:0];
            quotient_reg <= 20'd0;
            cycles_left  <= 3'd5;
        end else if (cycles_left != 3'd0) begin
            remainder    <= remainder_next;
            pending_bits <= {pending_bits[15:0], 4'd0};
            quotient_reg <= {quotient_reg[15:0], digit_high, digit_low};
            cycles_left  <= cycles_left - 3'd1;
        end
    end

    assign quotient = quotient_reg;

endmodule
