// Pair prediction unit

module predict_unit (
    input  wire         clk,
    input  wire         reset,
    input  wire         soft_clear,
    input  wire         spec_squash,
    input  wire         spec_confirm,
    input  wire [4:0]   window_log2,
    input  wire [23:0]  now,
    input  wire         fwd_valid,
    input  wire [31:0]  fwd_time_a,
    input  wire [77:0]  core2_table,
    input  wire [77:0]  well2_table,
    input  wire         pr_valid,
    input  wire         pr_start,
    input  wire [8:0]   pr_i,
    input  wire [8:0]   pr_j,
    input  wire [127:0] pr_state,
    input  wire [31:0]  pr_time,
    input  wire         pr_self,
    input  wire         pr_last,
    input  wire         pr_tag,
    input  wire         pr_halo_walk,
    output wire         res_valid,
    output reg          res_event,
    output reg  [23:0]  res_time,
    output wire [8:0]   res_owner,
    output wire [8:0]   res_partner,
    output wire [3:0]   res_owner_counter,
    output wire [3:0]   res_partner_counter,
    output wire         res_shared,
    output wire         res_last,
    output wire         res_tag
);

    localparam FRONT_STAGES = 9;
    localparam SQRT_STAGES = 14;
    localparam DIVIDE_STAGES = 9;
    localparam RESULT_STAGES = 2;
    localparam LATENCY = FRONT_STAGES + SQRT_STAGES + DIVIDE_STAGES + RESULT_STAGES;

    // Row placement of the carry-save trees
    function [8*17-1:0] product_shifts;
        input integer unused;
        integer row;
        integer column;
        begin
            for (row = 0; row < 17; row = row + 1) begin
                column = row < 16 ? row : 0;
                product_shifts[8*row +: 8] = column[7:0];
            end
        end
    endfunction

    function [8*39-1:0] square_shifts;
        input integer unused;
        integer row;
        integer column;
        begin
            for (row = 0; row < 39; row = row + 1) begin
                column = 2 * (row % 13);
                square_shifts[8*row +: 8] = column[7:0];
            end
        end
    endfunction

    function [8*39-1:0] square_lengths;
        input integer unused;
        integer row;
        integer length;
        begin
            for (row = 0; row < 39; row = row + 1) begin
                length = 14 - row % 13;
                square_lengths[8*row +: 8] = length[7:0];
            end
        end
    endfunction

    localparam [8*17-1:0] PRODUCT_SHIFTS = product_shifts(0);
    localparam [8*17-1:0] PRODUCT_LENGTHS = {8'd16, {16{8'd20}}};
    localparam [8*39-1:0] SQUARE_SHIFTS = square_shifts(0);
    localparam [8*39-1:0] SQUARE_LENGTHS = square_lengths(0);
    localparam [8*39-1:0] SQUARE_GAPS = {39{8'd1}};

    // Booth rows as predict_offset_product makes them, for each group of
    // DIGITS + 1 rows: row 0 at column 0, row k at 2k - 2, and the last
    // negate bit alone at column 2 * DIGITS - 2
    function [8*24-1:0] booth_shifts;
        input integer digits;
        integer row;
        integer digit;
        integer column;
        begin
            for (row = 0; row < 24; row = row + 1) begin
                digit = row % (digits + 1);
                column = digit == 0 ? 0 : 2 * digit - 2;
                booth_shifts[8*row +: 8] = column[7:0];
            end
        end
    endfunction

    function [8*24-1:0] booth_lengths;
        input integer digits;
        input integer bits;
        integer row;
        integer digit;
        integer length;
        begin
            for (row = 0; row < 24; row = row + 1) begin
                digit = row % (digits + 1);
                length = digit == 0 ? bits + 2 : (digit == digits ? 1 : bits + 4);
                booth_lengths[8*row +: 8] = length[7:0];
            end
        end
    endfunction

    function [8*24-1:0] booth_gaps;
        input integer digits;
        integer row;
        integer digit;
        begin
            for (row = 0; row < 24; row = row + 1) begin
                digit = row % (digits + 1);
                booth_gaps[8*row +: 8] = (digit == 0 || digit == digits) ? 8'd255 : 8'd1;
            end
        end
    endfunction

    // Radix-4 Booth digits {negate, two, one} of a 28-bit multiplier; the
    // negate flag marks a digit of positive sign
    function [44:0] booth_digits;
        input [27:0] value;
        reg   [30:0] value_wide;
        integer      digit;
        begin
            value_wide = {2'b00, value, 1'b0};
            for (digit = 0; digit < 15; digit = digit + 1) begin
                booth_digits[digit] = value_wide[2*digit+1] ^ value_wide[2*digit];
                booth_digits[15+digit] = (value_wide[2*digit+2] & ~value_wide[2*digit+1] & ~value_wide[2*digit]) | (~value_wide[2*digit+2] & value_wide[2*digit+1] & value_wide[2*digit]);
                booth_digits[30+digit] = ~value_wide[2*digit+2];
            end
        end
    endfunction

    localparam [8*24-1:0] CROSS_SHIFTS = booth_shifts(7);
    localparam [8*24-1:0] CROSS_LENGTHS = booth_lengths(7, 14);
    localparam [8*24-1:0] CROSS_GAPS = booth_gaps(7);
    localparam [8*24-1:0] GAP_SHIFTS = booth_shifts(15);
    localparam [8*24-1:0] GAP_LENGTHS = booth_lengths(15, 29);
    localparam [8*24-1:0] GAP_GAPS = booth_gaps(15);

    // Minus three times the sum of 2^(15 + 2k) over seven Booth rows, modulo
    // 2^29, for the inverted sign bits of the rows of b
    localparam [63:0] CROSS_CONSTANT = 64'h0000000000008000;

    // Minus the sum of 2^(30 + 2k) over 15 Booth rows, modulo 2^57, for the
    // inverted sign bits of the rows of a * (well2 - core2)
    localparam [63:0] GAP_CONSTANT = 64'h00AAAAAAC0000000;

    // Walked particle, loaded by the start item
    reg [65:0] walk_position;
    reg [53:0] walk_velocity;
    reg        walk_class;
    reg [23:0] walk_time;
    reg [3:0]  walk_counter;

    always @(posedge clk) begin
        if (pr_valid && pr_start) begin
            walk_position <= pr_state[127:62];
            walk_velocity <= pr_state[61:8];
            walk_class <= pr_state[4];
            walk_time <= pr_time[31:8];
            walk_counter <= pr_time[3:0];
        end
    end

    // Valid, speculation tag and start token of every stage
    reg  [LATENCY:1] stage_valid;
    reg  [LATENCY:1] stage_tag;
    reg  [LATENCY:1] stage_start;
    wire [LATENCY:0] valid_chain;
    wire [LATENCY:0] tag_chain;

    assign valid_chain = {stage_valid, pr_valid & ~pr_start};
    assign tag_chain = {stage_tag, pr_tag};

    always @(posedge clk) begin
        if (reset || soft_clear) begin
            stage_valid <= {LATENCY{1'b0}};
            stage_tag <= {LATENCY{1'b0}};
            stage_start <= {LATENCY{1'b0}};
        end else begin
            stage_valid <= valid_chain[LATENCY-1:0] & ~(tag_chain[LATENCY-1:0] & {LATENCY{spec_squash}});
            stage_tag <= tag_chain[LATENCY-1:0] & ~{LATENCY{spec_confirm}};
            stage_start <= {stage_start[LATENCY-1:1], pr_valid & pr_start};
        end
    end

    assign res_valid = stage_valid[LATENCY];
    assign res_tag = stage_tag[LATENCY];

    // Partner, its counter and its halo bit of each item; a start item
    // carries the owner's. The self pair is never shared.
    wire [14:0] meta_in;
    wire [14:0] meta_out;

    assign meta_in = {(pr_self | pr_start) ? pr_i : pr_j, pr_self ? walk_counter : pr_time[3:0], pr_state[3] & ~pr_self, pr_last};

    predict_delay #(
        .WIDTH (15),
        .DEPTH (LATENCY)
    ) u_meta (
        .clk  (clk),
        .din  (meta_in),
        .dout (meta_out)
    );

    // Owner of the results, taken from the start item as it leaves
    reg [8:0] owner;
    reg [3:0] owner_counter;
    reg       owner_halo;

    always @(posedge clk) begin
        if (stage_start[LATENCY]) begin
            owner <= meta_out[14:6];
            owner_counter <= meta_out[5:2];
            owner_halo <= meta_out[1];
        end
    end

    assign res_owner = owner;
    assign res_owner_counter = owner_counter;
    assign res_partner = meta_out[14:6];
    assign res_partner_counter = meta_out[5:2];
    assign res_shared = owner_halo | meta_out[1];
    assign res_last = meta_out[0];

    // Cell crossing terms of the walked particle
    wire [59:0] crossing_distance;
    wire [41:0] crossing_reciprocal;
    wire [11:0] crossing_scale;
    wire [2:0]  crossing_never;

    predict_crossing u_crossing (
        .clk        (clk),
        .fraction   ({walk_position[62:44], walk_position[40:22], walk_position[18:0]}),
        .velocity   (walk_velocity),
        .distance   (crossing_distance),
        .reciprocal (crossing_reciprocal),
        .scale      (crossing_scale),
        .never      (crossing_never)
    );

    // S1: capture particle j
    reg [65:0] s1_position_j;
    reg [53:0] s1_velocity_j;
    reg [23:0] s1_time_j;
    reg [1:0]  s1_class;
    reg        s1_self;
    reg        s1_skip;

    always @(posedge clk) begin
        s1_position_j <= pr_state[127:62];
        s1_velocity_j <= pr_state[61:8];
        s1_time_j <= pr_time[31:8];
        s1_class <= {1'b0, walk_class} + {1'b0, pr_state[4]};
        s1_self <= pr_self;
        s1_skip <= pr_halo_walk & pr_state[3] & ~pr_self;
    end

    // S2: common time and the particle to advance
    wire [23:0] delta;
    wire [23:0] delta_negated;
    wire        advance_j;
    wire [23:0] delta_magnitude;
    wire [15:0] advance_ticks;
    wire [50:0] moving_bits;
    wire [2:0]  moving_negative;
    wire [59:0] multiplicand;
    wire [47:0] multiplier;
    wire [2:0]  correction;
    wire [2:0]  displacement_add;
    wire [68:0] base;
    wire [38:0] speed_difference;
    wire [2:0]  difference_negative;

    assign delta = s1_time_j - walk_time;
    assign delta_negated = walk_time - s1_time_j;
    assign advance_j = delta[23] & ~s1_self;
    assign delta_magnitude = advance_j ? delta_negated : delta;
    assign advance_ticks = (|delta_magnitude[23:16]) ? 16'hffff : delta_magnitude[15:0];

    reg [59:0] s2_multiplicand;
    reg [47:0] s2_multiplier;
    reg [47:0] s2_multiplier_inverted;
    reg [2:0]  s2_correction;
    reg [2:0]  s2_add;
    reg [68:0] s2_base;
    reg [38:0] s2_speed_difference;
    reg [2:0]  s2_difference_negative;
    reg [23:0] s2_start_time;
    reg [1:0]  s2_class;
    reg        s2_self;
    reg        s2_skip;

    // S3: advance product, or crossing product of a self pair, in carry-save form
    wire [101:0] product_sum;
    wire [101:0] product_carry;

    reg [101:0] s3_product_sum;
    reg [101:0] s3_product_carry;
    reg [111:0] s3_velocity_rows;
    reg [2:0]   s3_add;
    reg [68:0]  s3_base;
    reg [38:0]  s3_speed_difference;
    reg [2:0]   s3_difference_negative;
    reg [11:0]  s3_scale;
    reg [2:0]   s3_never;
    reg [23:0]  s3_start_time;
    reg [1:0]   s3_class;
    reg         s3_self;
    reg         s3_skip;

    // S4: product, scaled by 2^-7, its displacement bits inverted when subtracted
    wire [80:0] product_scaled;

    reg [80:0] s4_product;
    reg [27:0] s4_velocity_sum;
    reg [27:0] s4_velocity_carry;
    reg [2:0]  s4_add;
    reg [68:0] s4_base;
    reg [38:0] s4_speed_difference;
    reg [2:0]  s4_difference_negative;
    reg [11:0] s4_scale;
    reg [2:0]  s4_never;
    reg [23:0] s4_start_time;
    reg [1:0]  s4_class;
    reg        s4_self;
    reg        s4_skip;

    // S5: scaled separation magnitudes and signs, crossing time of each
    // axis, and a
    wire [38:0] separation_magnitude;
    wire [2:0]  product_negative;
    wire [62:0] cross_digits;
    wire [17:0] far_bits;
    wire [47:0] axis_time;

    reg [38:0] s5_separation;
    reg [38:0] s5_square_inverted;
    reg [25:0] s5_core2;
    reg [25:0] s5_well2;
    reg [62:0] s5_cross_digits;
    reg [27:0] s5_a;
    reg [17:0] s5_far_bits;
    reg [47:0] s5_axis_time;
    reg [23:0] s5_start_time;
    reg        s5_self;
    reg        s5_skip;

    genvar axis;
    genvar row;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_axis
            // Position difference, velocity difference and moving velocity
            wire        [21:0] position_i;
            wire        [21:0] position_j;
            wire signed [17:0] velocity_i;
            wire signed [17:0] velocity_j;
            wire        [17:0] moving_velocity;
            wire        [18:0] difference;
            wire        [18:0] difference_negated;
            wire        [18:0] difference_magnitude;

            assign position_i = walk_position[22*axis +: 22];
            assign position_j = s1_position_j[22*axis +: 22];
            assign velocity_i = walk_velocity[18*axis +: 18];
            assign velocity_j = s1_velocity_j[18*axis +: 18];
            assign base[23*axis +: 23] = {1'b0, position_j} - {1'b0, position_i};
            assign difference = {velocity_j[17], velocity_j} - {velocity_i[17], velocity_i};
            assign difference_negated = {velocity_i[17], velocity_i} - {velocity_j[17], velocity_j};
            assign difference_magnitude = difference[18] ? difference_negated : difference;
            assign speed_difference[13*axis +: 13] = difference_magnitude[17:5];
            assign difference_negative[axis] = difference[18];

            // The moving particle's speed is (v ^ sign) + sign; the sign's part is an extra row
            assign moving_velocity = advance_j ? velocity_j : velocity_i;
            assign moving_negative[axis] = moving_velocity[17];
            assign moving_bits[17*axis +: 17] = moving_velocity[16:0] ^ {17{moving_velocity[17]}};
            assign displacement_add[axis] = advance_j ^ moving_velocity[17] | s1_self;

            // Operands of speed times ticks, or of distance times reciprocal
            assign multiplicand[20*axis +: 20] = s1_self ? crossing_distance[20*axis +: 20] : {3'd0, moving_bits[17*axis +: 17]};
            assign multiplier[16*axis +: 16] = s1_self ? {2'd0, crossing_reciprocal[14*axis +: 14]} : advance_ticks;
            assign correction[axis] = moving_negative[axis] & ~s1_self;

            // Rows of the product. Each multiplier bit drives its row's low
            // half from one register and its high half from a second one,
            // stored inverted so that synthesis does not merge the two
            wire [17*20-1:0] product_rows;

            for (row = 0; row < 16; row = row + 1) begin : gen_row
                assign product_rows[20*row +: 10] = s2_multiplicand[20*axis +: 10] & {10{s2_multiplier[16*axis+row]}};
                assign product_rows[20*row+10 +: 10] = s2_multiplicand[20*axis+10 +: 10] & {10{~s2_multiplier_inverted[16*axis+row]}};
            end

            assign product_rows[20*16 +: 20] = {4'd0, s2_multiplier[16*axis +: 16] & {16{s2_correction[axis]}}};

            predict_csa_tree #(
                .ROWS     (17),
                .WIDTH    (34),
                .ROW_BITS (20),
                .SHIFTS   (PRODUCT_SHIFTS),
                .LENGTHS  (PRODUCT_LENGTHS)
            ) u_product (
                .rows    (product_rows),
                .reduced ({product_carry[34*axis +: 34], product_sum[34*axis +: 34]})
            );

            // Finish the product
            wire [33:0] product;

            assign product = s3_product_sum[34*axis +: 34] + s3_product_carry[34*axis +: 34];
            assign product_scaled[27*axis +: 27] = {product[33:10] ^ {24{~s3_add[axis]}}, product[9:7]};

            // Separation and its negation, both from the stored base; a self
            // pair adds, so its product is stored as it is
            wire [25:0] base_wide;
            wire [25:0] shift_wide;
            wire        add;
            wire [25:0] separation;
            wire [25:0] separation_negated;
            wire [25:0] magnitude;

            assign base_wide = {{3{s4_base[23*axis+22]}}, s4_base[23*axis +: 23]};
            assign add = s4_add[axis];
            assign shift_wide = {{2{~add}}, s4_product[27*axis+3 +: 24]};
            assign separation = base_wide + shift_wide + {25'd0, ~add};
            assign separation_negated = ~base_wide + ~shift_wide + {24'd0, add, ~add};
            assign magnitude = separation[25] ? separation_negated : separation;
            assign separation_magnitude[13*axis +: 13] = magnitude[19:7];
            assign product_negative[axis] = separation[25] ^ s4_difference_negative[axis];

            // Booth digits of |dv_s|; the rows negate a digit of positive sign,
            // so the flags are inverted again unless the product is negative
            wire [44:0] speed_digits;

            assign speed_digits = booth_digits({15'd0, s4_speed_difference[13*axis +: 13]});
            assign cross_digits[21*axis +: 21] = {speed_digits[36:30] ^ {7{~product_negative[axis]}}, speed_digits[21:15], speed_digits[6:0]};
            assign far_bits[6*axis +: 6] = magnitude[25:20];

            // Crossing time of the axis less one, 16'hffff when beyond the window
            wire [26:0] scaled;

            assign scaled = s4_product[27*axis +: 27] >> s4_scale[4*axis +: 4];
            assign axis_time[16*axis +: 16] = (s4_never[axis] || (|scaled[26:16])) ? 16'hffff : scaled[15:0];
        end
    endgenerate

    // S3: a = sum(dv_s^2) in four rows, from the speed differences
    wire [39*14-1:0] velocity_rows;
    wire [4*28-1:0]  velocity_reduced;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_velocity
            predict_square_rows #(
                .BITS (13)
            ) u_velocity_square (
                .value   (s2_speed_difference[13*axis +: 13]),
                .partner (s2_speed_difference[13*axis +: 13]),
                .rows    (velocity_rows[14*13*axis +: 14*13])
            );
        end
    endgenerate

    predict_csa_tree #(
        .ROWS     (39),
        .WIDTH    (28),
        .ROW_BITS (14),
        .SHIFTS   (SQUARE_SHIFTS),
        .LENGTHS  (SQUARE_LENGTHS),
        .GAPS     (SQUARE_GAPS),
        .OUTPUTS  (4)
    ) u_velocity (
        .rows    (velocity_rows),
        .reduced (velocity_reduced)
    );

    // S4: a in two rows, from the four in two carry-save steps
    wire [27:0] velocity_first;
    wire [27:0] velocity_first_shifted;
    wire [27:0] velocity_second;
    wire [27:0] velocity_second_shifted;

    assign velocity_first = s3_velocity_rows[27:0] ^ s3_velocity_rows[55:28] ^ s3_velocity_rows[83:56];
    assign velocity_first_shifted = {(s3_velocity_rows[26:0] & s3_velocity_rows[54:28]) | (s3_velocity_rows[26:0] & s3_velocity_rows[82:56]) | (s3_velocity_rows[54:28] & s3_velocity_rows[82:56]), 1'b0};
    assign velocity_second = velocity_first ^ velocity_first_shifted ^ s3_velocity_rows[111:84];
    assign velocity_second_shifted = {(velocity_first[26:0] & velocity_first_shifted[26:0]) | (velocity_first[26:0] & s3_velocity_rows[110:84]) | (velocity_first_shifted[26:0] & s3_velocity_rows[110:84]), 1'b0};

    always @(posedge clk) begin
        s2_multiplicand <= multiplicand;
        s2_multiplier <= multiplier;
        s2_multiplier_inverted <= ~multiplier;
        s2_correction <= correction;
        s2_add <= displacement_add;
        s2_base <= base;
        s2_speed_difference <= speed_difference;
        s2_difference_negative <= difference_negative;
        s2_start_time <= (advance_j || s1_self) ? walk_time : s1_time_j;
        s2_class <= s1_class;
        s2_self <= s1_self;
        s2_skip <= s1_skip;

        s3_product_sum <= product_sum;
        s3_product_carry <= product_carry;
        s3_velocity_rows <= velocity_reduced;
        s3_add <= s2_add;
        s3_base <= s2_base;
        s3_speed_difference <= s2_speed_difference;
        s3_difference_negative <= s2_difference_negative;
        s3_scale <= crossing_scale;
        s3_never <= crossing_never;
        s3_start_time <= s2_start_time;
        s3_class <= s2_class;
        s3_self <= s2_self;
        s3_skip <= s2_skip;

        s4_product <= product_scaled;
        s4_velocity_sum <= velocity_second;
        s4_velocity_carry <= velocity_second_shifted;
        s4_add <= s3_add;
        s4_base <= s3_base;
        s4_speed_difference <= s3_speed_difference;
        s4_difference_negative <= s3_difference_negative;
        s4_scale <= s3_scale;
        s4_never <= s3_never;
        s4_start_time <= s3_start_time;
        s4_class <= s3_class;
        s4_self <= s3_self;
        s4_skip <= s3_skip;

        s5_separation <= separation_magnitude;
        s5_square_inverted <= ~separation_magnitude;
        s5_core2 <= core2_table[26*s4_class +: 26];
        s5_well2 <= well2_table[26*s4_class +: 26];
        s5_cross_digits <= cross_digits;
        s5_a <= s4_velocity_sum + s4_velocity_carry;
        s5_far_bits <= far_bits;
        s5_axis_time <= axis_time;
        s5_start_time <= s4_start_time;
        s5_self <= s4_self;
        s5_skip <= s4_skip;
    end

    // S6: b in carry-save form, q in three rows, and the Booth digits of a
    wire [24*18-1:0] cross_rows;
    wire [39*14-1:0] separation_rows;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_square
            wire [12:0] separation;

            assign separation = s5_separation[13*axis +: 13];

            // Signed product from the Booth digits of |dv_s|
            predict_offset_product #(
                .BITS   (14),
                .DIGITS (7)
            ) u_cross_product (
                .one    (s5_cross_digits[21*axis +: 7]),
                .two    (s5_cross_digits[21*axis+7 +: 7]),
                .negate (s5_cross_digits[21*axis+14 +: 7]),
                .offset ({1'b0, separation}),
                .rows   (cross_rows[8*18*axis +: 8*18])
            );

            // Square of the separation, from a second copy of it that is
            // stored inverted so that synthesis keeps it apart from the first
            predict_square_rows #(
                .BITS (13)
            ) u_separation_square (
                .value   (~s5_square_inverted[13*axis +: 13]),
                .partner (~s5_square_inverted[13*axis +: 13]),
                .rows    (separation_rows[14*13*axis +: 14*13])
            );
        end
    endgenerate

    wire [28:0] cross_sum;
    wire [28:0] cross_carry;
    wire [28:0] separation_sum;
    wire [28:0] separation_carry;
    wire [28:0] separation_extra;

    predict_csa_tree #(
        .ROWS     (24),
        .WIDTH    (29),
        .ROW_BITS (18),
        .SHIFTS   (CROSS_SHIFTS),
        .LENGTHS  (CROSS_LENGTHS),
        .GAPS     (CROSS_GAPS),
        .CONSTANT (CROSS_CONSTANT)
    ) u_cross (
        .rows    (cross_rows),
        .reduced ({cross_carry, cross_sum})
    );

    predict_csa_tree #(
        .ROWS     (39),
        .WIDTH    (29),
        .ROW_BITS (14),
        .SHIFTS   (SQUARE_SHIFTS),
        .LENGTHS  (SQUARE_LENGTHS),
        .GAPS     (SQUARE_GAPS),
        .OUTPUTS  (3)
    ) u_separation (
        .rows    (separation_rows),
        .reduced ({separation_extra, separation_carry, separation_sum})
    );

    // Earlier of the x and y crossings
    wire [15:0] time_x;
    wire [15:0] time_y;
    wire [15:0] time_z;

    assign time_x = s5_axis_time[15:0];
    assign time_y = s5_axis_time[31:16];
    assign time_z = s5_axis_time[47:32];

    reg [28:0] s6_cross_sum;
    reg [28:0] s6_cross_carry;
    reg [28:0] s6_separation_sum;
    reg [28:0] s6_separation_carry;
    reg [28:0] s6_separation_extra;
    reg [25:0] s6_core2;
    reg [25:0] s6_well2;
    reg [26:0] s6_well_gap;
    reg [27:0] s6_a;
    reg        s6_a_zero;
    reg [44:0] s6_digits;
    reg        s6_far;
    reg [15:0] s6_time_xy;
    reg [15:0] s6_time_z;
    reg [23:0] s6_start_time;
    reg        s6_self;
    reg        s6_skip;

    always @(posedge clk) begin
        s6_cross_sum <= cross_sum;
        s6_cross_carry <= cross_carry;
        s6_separation_sum <= separation_sum;
        s6_separation_carry <= separation_carry;
        s6_separation_extra <= separation_extra;
        s6_core2 <= s5_core2;
        s6_well2 <= s5_well2;
        s6_well_gap <= {1'b0, s5_core2} - {1'b0, s5_well2};
        s6_a <= s5_a;
        s6_a_zero <= s5_a == 28'd0;
        s6_digits <= booth_digits(s5_a);
        s6_far <= |s5_far_bits;
        s6_time_xy <= (time_y < time_x) ? time_y : time_x;
        s6_time_z <= time_z;
        s6_start_time <= s5_start_time;
        s6_self <= s5_self;
        s6_skip <= s5_skip;
    end

    // S7: b, and offsets from core and well
    wire [28:0] sum_b;
    wire [28:0] b_negated;
    wire [28:0] core_offset;
    wire [28:0] well_offset;
    wire        b_negative;

    // Negate b as the complement of b - 1, whose carry-save form is bitwise
    wire [28:0] less_one_partial;
    wire [28:0] less_one_majority;

    assign sum_b = s6_cross_sum + s6_cross_carry;
    assign less_one_partial = ~(s6_cross_sum ^ s6_cross_carry);
    assign less_one_majority = s6_cross_sum | s6_cross_carry;
    assign b_negated = ~(less_one_partial + {less_one_majority[27:0], 1'b0});

    // Reduce q to two rows, then subtract each diameter in one more
    // carry-save step, so that synthesis cannot share q and chain adders
    wire [28:0] q_partial;
    wire [28:0] q_majority;
    wire [28:0] q_shifted;
    wire [28:0] core_negated;
    wire [28:0] well_negated;
    wire [28:0] core_partial;
    wire [28:0] core_majority;
    wire [28:0] well_partial;
    wire [28:0] well_majority;

    assign q_partial = s6_separation_sum ^ s6_separation_carry ^ s6_separation_extra;
    assign q_majority = (s6_separation_sum & s6_separation_carry) | (s6_separation_sum & s6_separation_extra) | (s6_separation_carry & s6_separation_extra);
    assign q_shifted = {q_majority[27:0], 1'b0};
    assign core_negated = ~{3'd0, s6_core2};
    assign well_negated = ~{3'd0, s6_well2};
    assign core_partial = q_partial ^ q_shifted ^ core_negated;
    assign core_majority = (q_partial & q_shifted) | (q_partial & core_negated) | (q_shifted & core_negated);
    assign well_partial = q_partial ^ q_shifted ^ well_negated;
    assign well_majority = (q_partial & q_shifted) | (q_partial & well_negated) | (q_shifted & well_negated);
    assign core_offset = core_partial + {core_majority[27:0], 1'b1};
    assign well_offset = well_partial + {well_majority[27:0], 1'b1};
    assign b_negative = sum_b[28];

    // a * (well2 - core2) from the negative gap, in carry-save form
    wire [16*33-1:0] gap_rows;
    wire [56:0]      gap_sum;
    wire [56:0]      gap_carry;

    predict_offset_product u_gap_product (
        .one    (s6_digits[14:0]),
        .two    (s6_digits[29:15]),
        .negate (s6_digits[44:30]),
        .offset ({{2{s6_well_gap[26]}}, s6_well_gap}),
        .rows   (gap_rows)
    );

    predict_csa_tree #(
        .ROWS     (16),
        .WIDTH    (57),
        .ROW_BITS (33),
        .SHIFTS   (GAP_SHIFTS[8*16-1:0]),
        .LENGTHS  (GAP_LENGTHS[8*16-1:0]),
        .GAPS     (GAP_GAPS[8*16-1:0]),
        .CONSTANT (GAP_CONSTANT)
    ) u_gap_tree (
        .rows    (gap_rows),
        .reduced ({gap_carry, gap_sum})
    );

    // The square of b takes half its load from a second copy of |b|, which
    // is stored inverted so that synthesis does not merge the two registers
    reg [27:0] s7_b_magnitude;
    reg [27:0] s7_b_inverted;
    reg [28:0] s7_b_negated;
    reg        s7_b_negative;
    reg [27:0] s7_a;
    reg        s7_a_zero;
    reg [44:0] s7_digits;
    reg [28:0] s7_core_offset;
    reg        s7_outside_well;
    reg        s7_has_well;
    reg [56:0] s7_gap_sum;
    reg [56:0] s7_gap_carry;
    reg        s7_far;
    reg        s7_skip;
    reg        s7_self;
    reg [15:0] s7_crossing;
    reg [23:0] s7_start_time;

    always @(posedge clk) begin
        s7_b_magnitude <= b_negative ? b_negated[27:0] : sum_b[27:0];
        s7_b_inverted <= ~(b_negative ? b_negated[27:0] : sum_b[27:0]);
        s7_b_negated <= b_negated;
        s7_b_negative <= b_negative;
        s7_a <= s6_a;
        s7_a_zero <= s6_a_zero;
        s7_digits <= s6_digits;
        s7_core_offset <= core_offset;
        s7_outside_well <= ~well_offset[28];
        s7_has_well <= s6_well_gap[26];
        s7_gap_sum <= gap_sum;
        s7_gap_carry <= gap_carry;
        s7_far <= s6_far;
        s7_skip <= s6_skip;
        s7_self <= s6_self;
        s7_crossing <= (s6_time_z < s6_time_xy) ? s6_time_z : s6_time_xy;
        s7_start_time <= s6_start_time;
    end

    // Choice of boundary
    wire has_well;
    wire no_pair;
    wire core_now;
    wire inside_well;

    assign has_well = s7_has_well;
    assign no_pair = ~s7_self & (s7_far | s7_skip | s7_a_zero);
    assign core_now = ~s7_self & ~no_pair & s7_core_offset[28] & s7_b_negative;
    assign inside_well = ~s7_self & ~no_pair & ~core_now & has_well & ~s7_outside_well;

    // S8: core and well discriminants, three rows each
    wire [56:0] core_sum;
    wire [56:0] core_carry;
    wire [56:0] core_extra;
    wire [56:0] well_sum;
    wire [56:0] well_carry;
    wire [56:0] well_extra;

    predict_discriminant u_discriminant (
        .b_magnitude (s7_b_magnitude),
        .b_partner   (~s7_b_inverted),
        .core_one    (s7_digits[14:0]),
        .core_two    (s7_digits[29:15]),
        .core_negate (s7_digits[44:30]),
        .core_offset (s7_core_offset),
        .gap_sum     (s7_gap_sum),
        .gap_carry   (s7_gap_carry),
        .core_sum    (core_sum),
        .core_carry  (core_carry),
        .core_extra  (core_extra),
        .well_sum    (well_sum),
        .well_carry  (well_carry),
        .well_extra  (well_extra)
    );

    // Crossing of a self pair, limited to the window. The window's end is
    // registered from the configuration input, so a new window applies one
    // cycle later
    reg  [16:0] window_end;
    wire [16:0] crossing_time;

    always @(posedge clk) begin
        window_end <= (window_log2 >= 5'd16) ? 17'h10000 : (17'd1 << window_log2);
    end

    assign crossing_time = {1'b0, s7_crossing} + 17'd1;

    reg [56:0] s8_core_sum;
    reg [56:0] s8_core_carry;
    reg [56:0] s8_core_extra;
    reg [56:0] s8_well_sum;
    reg [56:0] s8_well_carry;
    reg [56:0] s8_well_extra;
    reg [28:0] s8_b_negated;
    reg        s8_b_negative;
    reg [27:0] s8_a;
    reg        s8_has_well;
    reg        s8_no_pair;
    reg        s8_inside_well;
    reg        s8_bypass;
    reg        s8_self;
    reg [16:0] s8_crossing;
    reg [23:0] s8_start_time;

    always @(posedge clk) begin
        s8_core_sum <= core_sum;
        s8_core_carry <= core_carry;
        s8_core_extra <= core_extra;
        s8_well_sum <= well_sum;
        s8_well_carry <= well_carry;
        s8_well_extra <= well_extra;
        s8_b_negated <= s7_b_negated;
        s8_b_negative <= s7_b_negative;
        s8_a <= s7_a;
        s8_has_well <= has_well;
        s8_no_pair <= no_pair;
        s8_inside_well <= inside_well;
        s8_bypass <= s7_self | core_now;
        s8_self <= s7_self;
        s8_crossing <= (window_end < crossing_time) ? window_end : crossing_time;
        s8_start_time <= s7_start_time;
    end

    // S9: both discriminants; the well's is the core's plus a * (well2 - core2)
    // Compress each discriminant's three rows to two
    wire [56:0] core_partial_sum;
    wire [56:0] core_shifted_carry;
    wire [56:0] well_partial_sum;
    wire [56:0] well_shifted_carry;

    assign core_partial_sum = s8_core_sum ^ s8_core_carry ^ s8_core_extra;
    assign core_shifted_carry = {(s8_core_sum[55:0] & s8_core_carry[55:0]) | (s8_core_sum[55:0] & s8_core_extra[55:0]) | (s8_core_carry[55:0] & s8_core_extra[55:0]), 1'b0};
    assign well_partial_sum = s8_well_sum ^ s8_well_carry ^ s8_well_extra;
    assign well_shifted_carry = {(s8_well_sum[55:0] & s8_well_carry[55:0]) | (s8_well_sum[55:0] & s8_well_extra[55:0]) | (s8_well_carry[55:0] & s8_well_extra[55:0]), 1'b0};

    // Add the low 28 bits here, and the high bits for both carries into
    // them; the next stage picks the high bits. The carry of one comes from
    // {p, 1} + {q, 1} = 2 * (p + q + 1)
    wire [28:0] core_low;
    wire [28:0] core_high;
    wire [29:0] core_high_carried;
    wire [28:0] well_low;
    wire [28:0] well_high;
    wire [29:0] well_high_carried;

    assign core_low = {1'b0, core_partial_sum[27:0]} + {1'b0, core_shifted_carry[27:0]};
    assign core_high = core_partial_sum[56:28] + core_shifted_carry[56:28];
    assign core_high_carried = {core_partial_sum[56:28], 1'b1} + {core_shifted_carry[56:28], 1'b1};
    assign well_low = {1'b0, well_partial_sum[27:0]} + {1'b0, well_shifted_carry[27:0]};
    assign well_high = well_partial_sum[56:28] + well_shifted_carry[56:28];
    assign well_high_carried = {well_partial_sum[56:28], 1'b1} + {well_shifted_carry[56:28], 1'b1};

    reg [28:0] s9_core_low;
    reg [28:0] s9_core_high;
    reg [28:0] s9_core_high_carried;
    reg [28:0] s9_well_low;
    reg [28:0] s9_well_high;
    reg [28:0] s9_well_high_carried;
    reg [28:0] s9_b_negated;
    reg        s9_b_negative;
    reg [27:0] s9_a;
    reg        s9_has_well;
    reg        s9_no_pair;
    reg        s9_inside_well;
    reg        s9_bypass;
    reg [23:0] s9_start_time;

    always @(posedge clk) begin
        s9_core_low <= core_low;
        s9_core_high <= core_high;
        s9_core_high_carried <= core_high_carried[29:1];
        s9_well_low <= well_low;
        s9_well_high <= well_high;
        s9_well_high_carried <= well_high_carried[29:1];
        s9_b_negated <= s8_b_negated;
        s9_b_negative <= s8_b_negative;
        s9_a <= s8_a;
        s9_has_well <= s8_has_well;
        s9_no_pair <= s8_no_pair;
        s9_inside_well <= s8_inside_well;
        s9_bypass <= s8_bypass;
        s9_start_time <= s8_self ? s8_start_time + {7'd0, s8_crossing} : s8_start_time;
    end

    // Chosen discriminant, beside the first root step
    wire [56:0] core_discriminant;
    wire [56:0] well_discriminant;
    wire core_real;
    wire use_core;
    wire chosen_real;
    wire approach;
    wire minus;
    wire no_event;

    assign core_discriminant = {s9_core_low[28] ? s9_core_high_carried : s9_core_high, s9_core_low[27:0]};
    assign well_discriminant = {s9_well_low[28] ? s9_well_high_carried : s9_well_high, s9_well_low[27:0]};
    assign core_real = s9_b_negative & ~core_discriminant[56];
    assign use_core = s9_inside_well ? core_real : ~s9_has_well;
    assign chosen_real = use_core ? ~core_discriminant[56] : ~well_discriminant[56];
    assign approach = s9_b_negative & chosen_real;
    assign minus = use_core | ~s9_inside_well;
    assign no_event = s9_no_pair | (~s9_bypass & ~s9_inside_well & ~approach);

    // S10 to S23: square root
    wire [26:0] root;

    predict_isqrt #(
        .ROOT_BITS (27)
    ) u_isqrt (
        .clk      (clk),
        .radicand (use_core ? core_discriminant[53:0] : well_discriminant[53:0]),
        .root     (root)
    );

    wire [83:0] root_context;
    wire [28:0] root_b_negated;
    wire [27:0] root_a;
    wire        root_minus;
    wire        root_no_event;
    wire        root_bypass;
    wire [23:0] root_start_time;

    predict_delay #(
        .WIDTH (84),
        .DEPTH (SQRT_STAGES)
    ) u_root_context (
        .clk  (clk),
        .din  ({s9_b_negated, s9_a, minus, no_event, s9_bypass, s9_start_time}),
        .dout (root_context)
    );

    assign root_b_negated = root_context[83:55];
    assign root_a = root_context[54:27];
    assign root_minus = root_context[26];
    assign root_no_event = root_context[25];
    assign root_bypass = root_context[24];
    assign root_start_time = root_context[23:0];

    // S24: numerator
    wire [29:0] numerator_plus;
    wire [29:0] numerator_minus;
    wire [29:0] numerator;

    assign numerator_plus = {root_b_negated[28], root_b_negated} + {3'd0, root};
    assign numerator_minus = {root_b_negated[28], root_b_negated} - {3'd0, root};
    assign numerator = root_minus ? numerator_minus : numerator_plus;

    reg [28:0] s24_numerator;
    reg [27:0] s24_a;
    reg [29:0] s24_a_triple;
    reg        s24_no_event;
    reg        s24_bypass;
    reg [23:0] s24_start_time;

    always @(posedge clk) begin
        s24_numerator <= numerator[28:0];
        s24_a <= root_a;
        s24_a_triple <= {2'd0, root_a} + {1'b0, root_a, 1'b0};
        s24_no_event <= root_no_event;
        s24_bypass <= root_bypass;
        s24_start_time <= root_start_time;
    end

    // No event when the time reaches 2^16, found beside the first divide stage
    wire [32:0] excess;

    assign excess = {4'd0, s24_numerator} - {1'b0, s24_a, 4'd0};

    // S25 to S32: divide
    wire [15:0] quotient;

    predict_divide u_divide (
        .clk            (clk),
        .numerator      (s24_numerator),
        .divisor        (s24_a),
        .divisor_triple (s24_a_triple),
        .quotient       (quotient)
    );

    wire [25:0] divide_context;
    wire        final_no_event;
    wire        final_bypass;
    wire [23:0] final_start_time;

    predict_delay #(
        .WIDTH (26),
        .DEPTH (DIVIDE_STAGES - 1)
    ) u_divide_context (
        .clk  (clk),
        .din  ({s24_no_event | (~s24_bypass & ~excess[32]), s24_bypass, s24_start_time}),
        .dout (divide_context)
    );

    assign final_no_event = divide_context[25];
    assign final_bypass = divide_context[24];
    assign final_start_time = divide_context[23:0];

    // S33: event time
    wire [23:0] event_time;

    assign event_time = final_bypass ? final_start_time : final_start_time + {8'd0, quotient};

    reg        s33_event;
    reg [23:0] s33_time;

    always @(posedge clk) begin
        s33_event <= ~final_no_event;
        s33_time <= final_no_event ? 24'd0 : event_time;
    end

    // Halo walk flag of each item, aligned with S33
    wire s33_halo_walk;

    predict_delay #(
        .WIDTH (1),
        .DEPTH (LATENCY - 1)
    ) u_halo_walk (
        .clk  (clk),
        .din  (pr_halo_walk),
        .dout (s33_halo_walk)
    );

    // Window ends of the current time and of the open peek's event
    reg [23:0] now_limit;
    reg [23:0] peek_limit;
    reg        peek_open;
    reg        confirmed;

    always @(posedge clk) begin
        now_limit <= now + {7'd0, window_end};
        peek_limit <= fwd_time_a[31:8] + {7'd0, window_end};
        peek_open <= fwd_valid;
        confirmed <= spec_confirm;
    end

    // Drop a halo walk's event more than a window after the time that the
    // walk's entry will see. A tagged item sees the open peek's event time,
    // and so does every item in the cycle after its confirmation, because
    // now_limit follows the new time one cycle late and no untagged walk
    // is in flight at a confirmation.
    wire [23:0] now_margin;
    wire [23:0] peek_margin;
    wire        use_peek;
    wire        beyond_window;

    assign now_margin    = now_limit - s33_time;
    assign peek_margin   = peek_limit - s33_time;
    assign use_peek      = peek_open & (stage_tag[LATENCY-1] | confirmed);
    assign beyond_window = s33_halo_walk & (use_peek ? peek_margin[23] : now_margin[23]);

    // S34: raise the time to now, so that the running minimum compares the
    // times that it will emit, and drop a halo walk's event beyond the
    // window. The register stays beside the running minimum, whose compare
    // and select take the whole next cycle, and both steps take the slack of
    // the wire to it instead. now is one cycle old here. It moves only at a
    // commit, with no untagged walk in flight, and no candidate of a tagged
    // walk is earlier than that commit, so the lag changes no result.
    wire [23:0] now_difference;
    wire        before_now;

    assign now_difference = s33_time - now;
    assign before_now     = s33_event & now_difference[23];

    always @(posedge clk) begin
        res_event <= s33_event & ~beyond_window;
        res_time <= before_now ? now : s33_time;
    end

endmodule
