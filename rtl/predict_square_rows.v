// Partial product rows of an unsigned square

module predict_square_rows #(
    parameter BITS = 13
) (
    input  wire [BITS-1:0]          value,
    input  wire [BITS-1:0]          partner,
    output wire [BITS*(BITS+1)-1:0] rows
);

    // Row i starts at column 2i: value[i], a zero, then value[i] times
    // each bit above it. Both inputs carry the same number, from separate
    // registers where the load must be shared, and the two factors of each
    // product alternate between them so that every bit drives both evenly
    genvar row;
    genvar column;
    generate
        for (row = 0; row < BITS; row = row + 1) begin : gen_row
            for (column = 0; column <= BITS; column = column + 1) begin : gen_column
                if (column == 0) begin : gen_square
                    assign rows[row*(BITS+1)+column] = value[row];
                end else if (column >= 2 && column <= BITS - row && column % 2 == 1) begin : gen_cross_odd
                    assign rows[row*(BITS+1)+column] = value[row] & partner[row+column-1];
                end else if (column >= 2 && column <= BITS - row) begin : gen_cross_even
                    assign rows[row*(BITS+1)+column] = partner[row] & value[row+column-1];
                end else begin : gen_zero
                    assign rows[row*(BITS+1)+column] = 1'b0;
                end
            end
        end
    endgenerate

endmodule
