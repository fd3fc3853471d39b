// Core discriminant and the well's difference in carry-save form

module predict_discriminant (
    input  wire [27:0] b_magnitude,
    input  wire [27:0] a,
    input  wire [28:0] core_offset,
    input  wire [26:0] well_gap,
    output wire [56:0] core_sum,
    output wire [56:0] core_carry,
    output wire [56:0] gap_sum,
    output wire [56:0] gap_carry
);

    // Row placement: 28 rows of b^2, then 16 Booth rows of -a * offset
    function [8*44-1:0] row_shifts;
        input integer unused;
        integer row;
        integer column;
        begin
            for (row = 0; row < 44; row = row + 1) begin
                column = row < 28 ? 2 * row : (row == 28 ? 0 : 2 * row - 58);
                row_shifts[8*row +: 8] = column[7:0];
            end
        end
    endfunction

    function [8*44-1:0] row_lengths;
        input integer unused;
        integer row;
        integer length;
        begin
            for (row = 0; row < 44; row = row + 1) begin
                length = row < 28 ? 29 - row : (row == 28 ? 31 : (row == 43 ? 1 : 33));
                row_lengths[8*row +: 8] = length[7:0];
            end
        end
    endfunction

    function [8*44-1:0] row_gaps;
        input integer unused;
        integer row;
        begin
            for (row = 0; row < 44; row = row + 1) begin
                row_gaps[8*row +: 8] = (row < 28 || (row > 28 && row < 43)) ? 8'd1 : 8'd255;
            end
        end
    endfunction

    localparam [8*44-1:0] SHIFTS = row_shifts(0);
    localparam [8*44-1:0] LENGTHS = row_lengths(0);
    localparam [8*44-1:0] GAPS = row_gaps(0);

    // Minus the sum of 2^(30 + 2k) over the 15 Booth rows, modulo 2^57
    localparam [63:0] SIGN_CONSTANT = 64'h00AAAAAAC0000000;

    // Square of b
    wire [28*29-1:0] square_rows;
    wire [28*33-1:0] square_slots;

    predict_square_rows #(
        .BITS (28)
    ) u_square (
        .value (b_magnitude),
        .rows  (square_rows)
    );

    genvar row;
    generate
        for (row = 0; row < 28; row = row + 1) begin : gen_slot
            assign square_slots[33*row +: 33] = {4'd0, square_rows[29*row +: 29]};
        end
    endgenerate

    // b^2 - a * (q - core2), and a * (well2 - core2) from the negative gap
    wire [16*33-1:0] core_rows;
    wire [16*33-1:0] gap_rows;

    predict_offset_product u_core_product (
        .a      (a),
        .offset (core_offset),
        .rows   (core_rows)
    );

    predict_offset_product u_gap_product (
        .a      (a),
        .offset ({{2{well_gap[26]}}, well_gap}),
        .rows   (gap_rows)
    );

    predict_csa_tree #(
        .ROWS     (44),
        .WIDTH    (57),
        .ROW_BITS (33),
        .SHIFTS   (SHIFTS),
        .LENGTHS  (LENGTHS),
        .GAPS     (GAPS),
        .CONSTANT (SIGN_CONSTANT)
    ) u_core_tree (
        .rows  ({core_rows, square_slots}),
        .sum   (core_sum),
        .carry (core_carry)
    );

    predict_csa_tree #(
        .ROWS     (16),
        .WIDTH    (57),
        .ROW_BITS (33),
        .SHIFTS   (SHIFTS[8*44-1:8*28]),
        .LENGTHS  (LENGTHS[8*44-1:8*28]),
        .GAPS     (GAPS[8*44-1:8*28]),
        .CONSTANT (SIGN_CONSTANT)
    ) u_gap_tree (
        .rows  (gap_rows),
        .sum   (gap_sum),
        .carry (gap_carry)
    );

endmodule
