// Carry-save reduction of many rows to a few

module predict_csa_tree #(
    parameter ROWS = 3,
    parameter WIDTH = 8,
    parameter ROW_BITS = 8,
    parameter [8*ROWS-1:0] SHIFTS = {8*ROWS{1'b0}},
    parameter [8*ROWS-1:0] LENGTHS = {ROWS{8'd8}},
    parameter [8*ROWS-1:0] GAPS = {8*ROWS{1'b1}},
    parameter [63:0] CONSTANT = 64'd0,
    parameter OUTPUTS = 2
) (
    input  wire [ROWS*ROW_BITS-1:0] rows,
    output wire [OUTPUTS*WIDTH-1:0] reduced
);

    // Row r holds LENGTHS[r] bits from column SHIFTS[r], of which bit GAPS[r]
    // is zero; the zeros are made here, so that they simplify in this module.
    // A nonzero CONSTANT is one more row

    // Rows left after a number of three-to-two levels
    function integer rows_after;
        input integer count;
        input integer levels;
        integer level;
        begin
            rows_after = count;
            for (level = 0; level < levels; level = level + 1) begin
                if (rows_after > OUTPUTS) begin
                    rows_after = rows_after - rows_after / 3;
                end
            end
        end
    endfunction

    // Levels until OUTPUTS rows are left
    function integer level_count;
        input integer count;
        integer left;
        begin
            level_count = 0;
            left = count;
            while (left > OUTPUTS) begin
                left = left - left / 3;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam TOTAL = ROWS + (CONSTANT != 64'd0 ? 1 : 0);
    localparam LEVELS = level_count(TOTAL);
    localparam SLOT = (TOTAL > OUTPUTS ? TOTAL : OUTPUTS) * WIDTH;

    // Rows of every level, each level in its own slot
    wire [(LEVELS+1)*SLOT-1:0] level_rows;

    genvar level;
    genvar group;
    genvar spare;
    genvar place;
    genvar column;
    generate
        // Place the rows
        for (place = 0; place < ROWS; place = place + 1) begin : gen_place
            localparam SHIFT = SHIFTS[8*place +: 8];
            localparam LENGTH = LENGTHS[8*place +: 8];
            localparam GAP = GAPS[8*place +: 8];

            for (column = 0; column < WIDTH; column = column + 1) begin : gen_column
                if (column >= SHIFT && column < SHIFT + LENGTH && column != SHIFT + GAP) begin : gen_bit
                    assign level_rows[place*WIDTH+column] = rows[place*ROW_BITS+column-SHIFT];
                end else begin : gen_zero
                    assign level_rows[place*WIDTH+column] = 1'b0;
                end
            end
        end

        if (TOTAL > ROWS) begin : gen_constant
            assign level_rows[ROWS*WIDTH +: WIDTH] = CONSTANT[WIDTH-1:0];
        end

        if (TOTAL < OUTPUTS) begin : gen_pad
            assign level_rows[SLOT-1:TOTAL*WIDTH] = {(SLOT-TOTAL*WIDTH){1'b0}};
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
            localparam COUNT = rows_after(TOTAL, level);
            localparam GROUPS = COUNT / 3;
            localparam LEFT = COUNT - 3 * GROUPS;
            localparam NEXT = 2 * GROUPS + LEFT;

            wire [SLOT-1:0] here;
            wire [SLOT-1:0] next;

            assign here = level_rows[level*SLOT +: SLOT];

            // Full adders on three rows
            for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
                wire [WIDTH-1:0] first;
                wire [WIDTH-1:0] second;
                wire [WIDTH-1:0] third;
                wire [WIDTH-1:0] majority;

                assign first = here[(3*group)*WIDTH +: WIDTH];
                assign second = here[(3*group+1)*WIDTH +: WIDTH];
                assign third = here[(3*group+2)*WIDTH +: WIDTH];
                assign majority = (first & second) | (first & third) | (second & third);
                assign next[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
                assign next[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            // Pass the rows left over
            for (spare = 0; spare < LEFT; spare = spare + 1) begin : gen_spare
                assign next[(2*GROUPS+spare)*WIDTH +: WIDTH] = here[(3*GROUPS+spare)*WIDTH +: WIDTH];
            end

            if (NEXT * WIDTH < SLOT) begin : gen_unused
                assign next[SLOT-1:NEXT*WIDTH] = {(SLOT-NEXT*WIDTH){1'b0}};
            end

            assign level_rows[(level+1)*SLOT +: SLOT] = next;
        end
    endgenerate

    assign reduced = level_rows[LEVELS*SLOT +: OUTPUTS*WIDTH];

endmodule
