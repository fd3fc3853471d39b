// Integer square root

module commit_isqrt (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire [55:0] radicand,
    output wire [27:0] root,
    output wire [5:0]  root_copies
);

    reg  [26:0] remainder;
    reg  [27:0] root_reg;
    reg  [53:0] pending_bits;
    reg  [3:0]  cycles_left;

    // Copies of the root, the remainder and the next radicand bits split
    // the fanout in the loop: the root register feeds only the output, one
    // copy the lower four trials and another the upper three. The copies have no reset, and
    // the second root copy is held inverted, so that synthesis does not
    // merge any of them.
    reg  [26:0] remainder_copy;
    reg  [24:0] trial_root;
    reg  [24:0] trial_root_inverted;
    reg  [5:0]  radicand_bits_copy;

    wire [26:0] remainder_next;
    wire [2:0]  digit;

    // Three root bits a cycle; the root register shows the finished high
    // bits while the low ones are still being found
    commit_isqrt_step u_step (
        .remainder_in   (remainder),
        .remainder_copy (remainder_copy),
        .root_in        (trial_root),
        .root_copy      (~trial_root_inverted),
        .radicand_bits  (pending_bits[53:48]),
        .radicand_copy  (radicand_bits_copy),
        .remainder_out  (remainder_next),
        .digit          (digit)
    );

    // The top root bit follows from the top two radicand bits alone
    wire [1:0]  top_bits;
    wire        top_root;
    wire [26:0] top_remainder;

    assign top_bits      = radicand[55:54];
    assign top_root      = top_bits != 2'd0;
    assign top_remainder = {25'd0, top_bits[1] & top_bits[0], top_bits[1] & ~top_bits[0]};

    // Load the radicand, then iterate nine times
    always @(posedge clk) begin
        if (reset) begin
            remainder    <= 27'd0;
            root_reg     <= 28'd0;
            pending_bits <= 54'd0;
            cycles_left  <= 4'd0;
        end else if (start) begin
            remainder    <= top_remainder;
            root_reg     <= {27'd0, top_root};
            pending_bits <= radicand[53:0];
            cycles_left  <= 4'd9;
        end else if (cycles_left != 4'd0) begin
            remainder    <= remainder_next;
            root_reg     <= {root_reg[24:0], digit};
            pending_bits <= {pending_bits[47:0], 6'd0};
            cycles_left  <= cycles_left - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            remainder_copy      <= top_remainder;
            radicand_bits_copy  <= radicand[53:48];
            trial_root          <= {24'd0, top_root};
            trial_root_inverted <= ~{24'd0, top_root};
        end else if (cycles_left != 4'd0) begin
            remainder_copy      <= remainder_next;
            radicand_bits_copy  <= pending_bits[47:42];
            trial_root          <= {trial_root[21:0], digit};
            trial_root_inverted <= ~{trial_root[21:0], digit};
        end
    end

    assign root        = root_reg;
    assign root_copies = {~trial_root_inverted[2:0], trial_root[2:0]};

endmodule
