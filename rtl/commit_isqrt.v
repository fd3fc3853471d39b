// Integer square root

module commit_isqrt (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire [55:0] radicand,
    output wire [27:0] root
);

    reg  [29:0] remainder;
    reg  [27:0] root_reg;
    reg  [29:0] triple;
    reg  [55:0] pending_bits;
    reg  [2:0]  cycles_left;

    wire [29:0] remainder_mid;
    wire [27:0] root_mid;
    wire [29:0] triple_mid;
    wire [29:0] remainder_next;
    wire [27:0] root_next;
    wire [29:0] triple_next;

    // Two radix-4 digits a cycle, so 56 radicand bits take seven cycles
    commit_isqrt_step u_high (
        .remainder_in  (remainder),
        .root_in       (root_reg),
        .triple_in     (triple),
        .radicand_bits (pending_bits[55:52]),
        .remainder_out (remainder_mid),
        .root_out      (root_mid),
        .triple_out    (triple_mid)
    );

    commit_isqrt_step u_low (
        .remainder_in  (remainder_mid),
        .root_in       (root_mid),
        .triple_in     (triple_mid),
        .radicand_bits (pending_bits[51:48]),
        .remainder_out (remainder_next),
        .root_out      (root_next),
        .triple_out    (triple_next)
    );

    // Load the radicand, then iterate seven times
    always @(posedge clk) begin
        if (reset) begin
            remainder    <= 30'd0;
            root_reg     <= 28'd0;
            triple       <= 30'd1;
            pending_bits <= 56'd0;
            cycles_left  <= 3'd0;
        end else if (start) begin
            remainder    <= 30'd0;
            root_reg     <= 28'd0;
            triple       <= 30'd1;
            pending_bits <= radicand;
            cycles_left  <= 3'd7;
        end else if (cycles_left != 3'd0) begin
            remainder    <= remainder_next;
            root_reg     <= root_next;
            triple       <= triple_next;
            pending_bits <= {pending_bits[47:0], 8'd0};
            cycles_left  <= cycles_left - 3'd1;
        end
    end

    assign root = root_reg;

endmodule
