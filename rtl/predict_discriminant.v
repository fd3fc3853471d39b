// Core and well discriminants in carry-save form

module predict_discriminant (
    input  wire [27:0] b_magnitude,
    input  wire [27:0] b_partner,
    input  wire [14:0] core_one,
    input  wire [14:0] core_two,
    input  wire [14:0] core_negate,
    input  wire [28:0] core_offset,
    input  wire [56:0] gap_sum,
    input  wire [56:0] gap_carry,
    output wire [56:0] core_sum,
    output wire [56:0] core_carry,
    output wire [56:0] core_extra,
    output wire [56:0] well_sum,
    output wire [56:0] well_carry,
    output wire [56:0] well_extra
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
        .value   (b_magnitude),
        .partner (b_partner),
        .rows    (square_rows)
    );

    genvar row;
    generate
        for (row = 0; row < 28; row = row + 1) begin : gen_slot
            assign square_slots[33*row +: 33] = {4'd0, square_rows[29*row +: 29]};
        end
    endgenerate

    // b^2 - a * (q - core2) from the Booth digits of a
    wire [16*33-1:0] core_rows;

    predict_offset_product u_core_product (
        .one    (core_one),
        .two    (core_two),
        .negate (core_negate),
        .offset (core_offset),
        .rows   (core_rows)
    );

    // Reduce to seven rows, then finish the core alone and the well with
    // the two rows of a * (well2 - core2) added; both tails take three
    // levels, so the well costs no more depth than the core
    wire [7*57-1:0] shared_rows;

    predict_csa_tree #(
        .ROWS     (44),
        .WIDTH    (57),
        .ROW_BITS (33),
        .SHIFTS   (SHIFTS),
        .LENGTHS  (LENGTHS),
        .GAPS     (GAPS),
        .CONSTANT (SIGN_CONSTANT),
        .OUTPUTS  (7)
    ) u_shared_tree (
        .rows    ({core_rows, square_slots}),
        .reduced (shared_rows)
    );

    predict_csa_tree #(
        .ROWS     (7),
        .WIDTH    (57),
        .ROW_BITS (57),
        .SHIFTS   ({7{8'd0}}),
        .LENGTHS  ({7{8'd57}}),
        .GAPS     ({7{8'd255}}),
        .OUTPUTS  (3)
    ) u_core_tail (
        .rows    (shared_rows),
        .reduced ({core_extra, core_carry, core_sum})
    );

    predict_csa_tree #(
        .ROWS     (9),
        .WIDTH    (57),
        .ROW_BITS (57),
        .SHIFTS   ({9{8'd0}}),
        .LENGTHS  ({9{8'd57}}),
        .GAPS     ({9{8'd255}}),
        .OUTPUTS  (3)
    ) u_well_tail (
        .rows    ({gap_carry, gap_sum, shared_rows}),
        .reduced ({well_extra, well_carry, well_sum})
    );

endmodule
