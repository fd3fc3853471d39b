// Commit impulse datapath

module commit_datapath (
    input  wire         clk,
    input  wire         reset,
    input  wire         start,
    input  wire         crossing,
    input  wire [23:0]  event_time,
    input  wire         load_owner,
    input  wire         load_partner,
    input  wire [127:0] read_state,
    input  wire [31:0]  read_time,
    input  wire [4:0]   window_log2,
    input  wire [77:0]  core2_table,
    input  wire [77:0]  well2_table,
    input  wire [71:0]  depth_table,
    output reg  [127:0] owner_state,
    output reg  [31:0]  owner_time,
    output reg  [127:0] partner_state,
    output reg  [31:0]  partner_time,
    output reg          done,
    output reg  [2:0]   kind,
    output reg  [127:0] new_owner_state,
    output reg  [31:0]  new_owner_time,
    output reg  [127:0] new_partner_state,
    output reg  [31:0]  new_partner_time,
    output reg  [3:0]   owner_epoch,
    output reg  [3:0]   partner_epoch,
    output reg          owner_alias,
    output reg          partner_alias
);

    localparam KIND_NONE        = 3'd0;
    localparam KIND_CORE        = 3'd1;
    localparam KIND_CAPTURE     = 3'd2;
    localparam KIND_ESCAPE      = 3'd3;
    localparam KIND_BOUNCE_BACK = 3'd4;

    // The lanes' carry-save outputs sum to the product plus this offset.
    // Each adder below takes its offsets, shifted and negated, as one
    // constant, because separate constant terms each cost a row of adders.
    localparam [35:0] PRODUCT_OFFSET  = 36'hAAAA80000;
    localparam [57:0] OFFSET          = {22'd0, PRODUCT_OFFSET};
    localparam [35:0] ADVANCE_BIAS    = 36'd0 - PRODUCT_OFFSET;
    localparam [36:0] SEPARATION_BIAS = 37'd1 - {1'b0, PRODUCT_OFFSET};
    localparam [29:0] TOTAL_BIAS      = 30'd0 - OFFSET[29:0] - OFFSET[29:0] - OFFSET[29:0];
    localparam [57:0] RADICAND_BIAS   = 58'd0 - (OFFSET << 28) - (OFFSET << 15) - OFFSET
                                      - (OFFSET << 2) - (OFFSET << 18) - (OFFSET << 19);
    localparam [57:0] RADICAND_FLIP_BIAS = RADICAND_BIAS + (58'd7 << 36);
    localparam [41:0] NUMERATOR_LOW_BIAS  = 42'd0 - OFFSET[41:0];
    localparam [41:0] NUMERATOR_HIGH_BIAS = 42'd0 - (OFFSET[41:0] << 14);
    localparam [41:0] NUMERATOR_ROOT_BIAS = 42'd0 - (OFFSET[41:0] << 14) - OFFSET[41:0];
    // A negated low root row is its inverse in 16 bits plus 1 - 2^16
    localparam [41:0] NUMERATOR_ROOT_BIAS_NEGATIVE = NUMERATOR_ROOT_BIAS + 42'd3 - 42'h30000;

    // Step flags: stage[k] is high in step k. The owner is read with the
    // head in step 0 and the partner in step 1, the start cycle, so the
    // flags begin at step 2 and the result is in step 27. Three multiplier
    // lanes take turns through the steps, and each lane product is used in
    // the next step.
    //   3, 4    owner and partner velocity times elapsed ticks
    //   5       partner advance and separation
    //   6, 7    dot products, then squares of the separation
    //   8, 9    b squared, then four times depth times q
    //   10      radicand, square root starts
    //   11..19  square root, three bits a step
    //   11, 14, 15, 16   nudge tries
    //   12, 13  |dr| times b; 17, 19  |dr| times the root
    //   20      numerator, divisions start
    //   21..26  divisions, three bits a step
    //   27      new states
    reg  [27:2] stage;
    reg  [23:0] time_reg;
    reg         crossing_reg;

    always @(posedge clk) begin
        if (reset) begin
            stage        <= 26'd0;
            done         <= 1'b0;
            time_reg     <= 24'd0;
            crossing_reg <= 1'b0;
        end else if (start) begin
            stage        <= 26'd1;
            done         <= 1'b0;
            time_reg     <= event_time;
            crossing_reg <= crossing;
        end else begin
            stage <= {stage[26:2], 1'b0};
            if (stage[27])
                done <= 1'b1;
        end
    end

    // Lane operand selects and the numerator adders' flags, registered one
    // step ahead. Each lane and each axis has its own copy to keep the
    // fanout down. The copies differ in form (reset, no reset, held
    // inverted) because synthesis merges flops with the same input, and
    // none is cleared by start, so none merges with the step register; a
    // stray operand after a restart gives a product that is never used.
    localparam SELECT_OWNER       = 0;
    localparam SELECT_PARTNER     = 1;
    localparam SELECT_ADVANCE     = 2;
    localparam SELECT_SEPARATION  = 3;
    localparam SELECT_DOTS        = 4;
    localparam SELECT_SQUARES     = 5;
    localparam SELECT_B_SQUARE    = 6;
    localparam SELECT_DEPTH       = 7;
    localparam SELECT_TRY         = 8;
    localparam SELECT_SPEED       = 9;
    localparam SELECT_SPEED_LOW   = 10;
    localparam SELECT_SPEED_HIGH  = 11;
    localparam SELECT_ROOT_HIGH   = 12;
    localparam SELECT_ROOT_MIDDLE = 13;
    localparam SELECT_NEGATE      = 14;
    localparam SUM_SHIFTED        = 15;
    localparam SUM_ROOT           = 16;
    localparam SUM_ROOT_NEGATIVE  = 17;
    localparam SUM_NUMERATOR      = 18;
    localparam SUM_LOW_ENABLE     = 19;
    localparam SUM_LOW_NEGATIVE   = 20;
    localparam SELECT_DOUBLE      = 21;

    wire        core_event;
    reg         radicand_negative;
    reg         capture;
    reg         radicand_decides;
    wire        escape;
    wire        root_used;
    wire        root_negative;
    wire        b_negative;
    wire [21:0] select_next;
    reg  [21:0] select_first;
    reg  [21:0] select_second;
    reg  [21:0] select_third_inverted;

    assign select_next[SELECT_OWNER]       = stage[2];
    assign select_next[SELECT_PARTNER]     = stage[3];
    assign select_next[SELECT_ADVANCE]     = stage[2] | stage[3];
    assign select_next[SELECT_SEPARATION]  = stage[5] | stage[6];
    assign select_next[SELECT_DOTS]        = stage[5];
    assign select_next[SELECT_SQUARES]     = stage[6];
    assign select_next[SELECT_B_SQUARE]    = stage[7];
    assign select_next[SELECT_DEPTH]       = stage[8];
    assign select_next[SELECT_TRY]         = stage[10] | stage[13] | stage[14] | stage[15];
    assign select_next[SELECT_SPEED]       = stage[11] | stage[12];
    assign select_next[SELECT_SPEED_LOW]   = stage[11];
    assign select_next[SELECT_SPEED_HIGH]  = stage[12];
    assign select_next[SELECT_ROOT_HIGH]   = stage[16];
    assign select_next[SELECT_ROOT_MIDDLE] = stage[18];
    assign select_next[SELECT_NEGATE]      = (stage[8] & ~b_negative) | ((stage[11] | stage[12]) & core_event) | ((stage[16] | stage[18]) & root_negative);
    assign select_next[SUM_SHIFTED]        = stage[13] | stage[17];
    assign select_next[SUM_ROOT]           = stage[17];
    assign select_next[SUM_ROOT_NEGATIVE]  = stage[17] & root_negative;
    assign select_next[SUM_NUMERATOR]      = stage[19];
    assign select_next[SUM_LOW_ENABLE]     = stage[19] & root_used;
    assign select_next[SUM_LOW_NEGATIVE]   = stage[19] & root_negative;
    assign select_next[SELECT_DOUBLE]      = !capture && !escape;

    always @(posedge clk) begin
        if (reset)
            select_first <= 22'd0;
        else
            select_first <= select_next;
    end

    always @(posedge clk) begin
        select_second         <= select_next;
        select_third_inverted <= ~select_next;
    end

    // Capture the read words
    always @(posedge clk) begin
        if (reset) begin
            owner_state   <= 128'd0;
            owner_time    <= 32'd0;
            partner_state <= 128'd0;
            partner_time  <= 32'd0;
        end else begin
            if (load_owner) begin
                owner_state <= read_state;
                owner_time  <= read_time;
            end
            if (load_partner) begin
                partner_state <= read_state;
                partner_time  <= read_time;
            end
        end
    end

    // Pair class tables, selected once both words are in
    wire [1:0]  pair_class;
    reg  [25:0] core2;
    reg  [25:0] well2;
    reg  [23:0] depth;
    reg  [29:0] well_bias;
    reg         well_inside_core;

    assign pair_class = {1'b0, owner_state[4]} + {1'b0, partner_state[4]};

    always @(posedge clk) begin
        if (reset) begin
            core2            <= 26'd0;
            well2            <= 26'd0;
            depth            <= 24'd0;
            well_bias        <= 30'd0;
            well_inside_core <= 1'b0;
        end else begin
            if (stage[3]) begin
                core2 <= (pair_class == 2'd0) ? core2_table[25:0] : ((pair_class == 2'd1) ? core2_table[51:26] : core2_table[77:52]);
                well2 <= (pair_class == 2'd0) ? well2_table[25:0] : ((pair_class == 2'd1) ? well2_table[51:26] : well2_table[77:52]);
                depth <= (pair_class == 2'd0) ? depth_table[23:0] : ((pair_class == 2'd1) ? depth_table[47:24] : depth_table[71:48]);
            end
            if (stage[4]) begin
                well_bias        <= TOTAL_BIAS - {4'd0, well2};
                well_inside_core <= (well2 <= core2);
            end
        end
    end

    // Elapsed ticks, limited to 16 bits
    wire [23:0] update_time;
    wire [23:0] elapsed;
    reg  [15:0] ticks;

    assign update_time = stage[2] ? owner_time[31:8] : partner_time[31:8];
    assign elapsed     = time_reg - update_time;

    always @(posedge clk) begin
        if (reset)
            ticks <= 16'd0;
        else
            ticks <= (elapsed[23:16] != 8'd0) ? 16'hFFFF : elapsed[15:0];
    end

    // Lanes
    wire [107:0] lane_sum;
    wire [107:0] lane_carry;

    reg  [41:0] separation_high;
    reg  [2:0]  separation_round;
    reg  [41:0] scaled_dv;
    reg  [29:0] b;
    reg  [27:0] q;
    reg  [27:0] lane_q;
    reg  [41:0] try_high;
    reg  [2:0]  try_round;
    wire [5:0]  root_low_copies;
    reg  [38:0] dr_magnitude;
    reg  [2:0]  dr_sign;
    wire [27:0] root;

    assign b_negative = b[29];

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : lane
            wire [21:0] select;
            wire [17:0] owner_velocity;
            wire [17:0] partner_velocity;
            wire [13:0] dr_term;
            wire [13:0] dv_term;
            wire [13:0] try_term;
            wire [12:0] magnitude;
            wire [17:0] b_left;
            wire [16:0] b_right;
            wire [17:0] depth_left;
            wire [16:0] depth_right;
            wire [17:0] speed_left;
            wire [17:0] root_left;

            assign select = (axis == 0) ? select_first : ((axis == 1) ? select_second : ~select_third_inverted);

            assign owner_velocity   = owner_state[61 - 18 * axis -: 18];
            assign partner_velocity = partner_state[61 - 18 * axis -: 18];

            // A separation rounds to H + e with e = 0 or 1. The lanes take H,
            // and e * dv or e * (2H + 1) as an addend row, so that no
            // increment sits in front of the multiplier.
            wire        dr_round;
            wire        try_round_axis;
            wire [35:0] first_addend;
            wire [35:0] second_addend;

            assign dr_term        = separation_high[14 * axis +: 14];
            assign dv_term        = scaled_dv[14 * axis +: 14];
            assign try_term       = try_high[14 * axis +: 14];
            assign magnitude      = dr_magnitude[13 * axis +: 13];
            assign dr_round       = separation_round[axis];
            assign try_round_axis = try_round[axis];

            // In steps 3 and 4 the addend is the position at 2^10 with the
            // rounding bias below it; the sum stays below 2^36, so the lane
            // output is still exact
            wire [35:0] owner_place;
            wire [35:0] partner_place;

            assign owner_place   = {4'd0, owner_state[127 - 22 * axis -: 22], {10{owner_velocity[17]}}};
            assign partner_place = {4'd0, partner_state[127 - 22 * axis -: 22], {10{partner_velocity[17]}}};

            assign first_addend = ({36{select[SELECT_OWNER]}}                  & owner_place)
                                | ({36{select[SELECT_PARTNER]}}                & partner_place)
                                | ({36{select[SELECT_DOTS] & dr_round}}        & {{22{dv_term[13]}}, dv_term})
                                | ({36{select[SELECT_SQUARES] & dr_round}}     & {{21{dr_term[13]}}, dr_term, 1'b1})
                                | ({36{select[SELECT_TRY] & try_round_axis}}   & {{21{try_term[13]}}, try_term, 1'b1});

            // Lane 0 also carries the offsets of the three-lane sum, and
            // well2 for a try
            if (axis == 0) begin : total_bias
                assign second_addend = ({36{select[SELECT_DOTS] | select[SELECT_SQUARES]}} & {6'd0, TOTAL_BIAS})
                                     | ({36{select[SELECT_TRY]}}                                & {6'd0, well_bias});
            end else begin : no_bias
                assign second_addend = 36'd0;
            end

            // b = b_high * 2^14 + b_low with b_high signed: lanes take
            // b_high^2, b_high * b_low and b_low^2
            assign b_left  = (axis == 2) ? {4'd0, b[13:0]} : {{2{b[29]}}, b[29:14]};
            assign b_right = (axis == 0) ? {b[29], b[29:14]} : {3'd0, b[13:0]};

            // Depth times q in three tiles; the fourth, depth[23:17] *
            // q[27:17], goes into the b squared sum as rows of its own
            assign depth_left  = (axis == 2) ? {1'b0, lane_q[16:0]} : {1'b0, depth[16:0]};
            assign depth_right = (axis == 0) ? {1'b0, lane_q[15:0]} : ((axis == 1) ? {5'd0, lane_q[27:16]} : {10'd0, depth[23:17]});

            // |dr_s| doubled for a core bounce, a bounce-back or no event
            assign speed_left = select[SELECT_DOUBLE] ? {4'd0, magnitude, 1'b0} : {5'd0, magnitude};

            // The middle root part is taken at 2^3, so that its product
            // needs no shift in the numerator adder
            assign root_left = {5'd0, magnitude & {13{root_used}}};

            wire [17:0] left;
            wire [16:0] right;

            assign left = ({18{select[SELECT_OWNER]}}         & owner_velocity)
                        | ({18{select[SELECT_PARTNER]}}       & partner_velocity)
                        | ({18{select[SELECT_SEPARATION]}}    & {{4{dr_term[13]}}, dr_term})
                        | ({18{select[SELECT_B_SQUARE]}}      & b_left)
                        | ({18{select[SELECT_DEPTH]}}         & depth_left)
                        | ({18{select[SELECT_TRY]}}           & {{4{try_term[13]}}, try_term})
                        | ({18{select[SELECT_SPEED]}}         & speed_left)
                        | ({18{select[SELECT_ROOT_HIGH]}}     & root_left)
                        | ({18{select[SELECT_ROOT_MIDDLE]}}   & {root_left[14:0], 3'd0});

            assign right = ({17{select[SELECT_ADVANCE]}}       & {1'b0, ticks})
                         | ({17{select[SELECT_DOTS]}}          & {{3{dv_term[13]}}, dv_term})
                         | ({17{select[SELECT_SQUARES]}}       & {{3{dr_term[13]}}, dr_term})
                         | ({17{select[SELECT_B_SQUARE]}}      & b_right)
                         | ({17{select[SELECT_DEPTH]}}         & depth_right)
                         | ({17{select[SELECT_TRY]}}           & {{3{try_term[13]}}, try_term})
                         | ({17{select[SELECT_SPEED_LOW]}}     & {3'd0, b[13:0]})
                         | ({17{select[SELECT_SPEED_HIGH]}}    & {b[29], b[29:14]})
                         | ({17{select[SELECT_ROOT_HIGH]}}     & {3'd0, root[18:5]})
                         | ({17{select[SELECT_ROOT_MIDDLE]}}   & {6'd0, root[10:0]});

            commit_dp_multiply u_multiply (
                .clk           (clk),
                .reset         (reset),
                .multiplicand  (left),
                .multiplier    (right),
                .negate        (select[SELECT_NEGATE]),
                .first_addend  (first_addend),
                .second_addend (second_addend),
                .product_sum   (lane_sum[36 * axis +: 36]),
                .product_carry (lane_carry[36 * axis +: 36])
            );
        end
    endgenerate

    // Advance: P = p + trunc0(v * dt / 2^10) in 26 bits, owner in step 4
    // and partner in step 5; the lanes have added the position. Adding 1023
    // when v is negative rounds a negative product toward zero, and is
    // harmless when the product is 0.
    wire [77:0] advanced;
    reg  [77:0] owner_advanced;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : advance_axis
            wire [35:0] sum;

            assign sum = lane_sum[36 * axis +: 36] + lane_carry[36 * axis +: 36] + ADVANCE_BIAS;

            assign advanced[26 * axis +: 26] = sum[35:10];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            owner_advanced <= 78'd0;
        else if (stage[4])
            owner_advanced <= advanced;
    end

    // Separation straight from the partner's sum: dr = floor(S / 2^10)
    // with S = partner sum - owner_advanced * 2^10, and the scaled
    // trunc0(dr / 2^7) is S[30:17], plus one when dr is negative and
    // S[16:10] is not zero. Only the top bits of dr and a zero test of the
    // rest are kept for the far and sign tests.
    reg  [20:0] separation_top;
    reg  [2:0]  separation_low_zero;
    wire [2:0]  dr_positive;
    wire [2:0]  dr_negative;
    wire [2:0]  far_axis;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : separation_axis
            wire [25:0] owner_position;
            wire [36:0] sum;
            wire [6:0]  top;
            wire        low_zero;

            assign owner_position = owner_advanced[26 * axis +: 26];
            assign sum = {1'b0, lane_sum[36 * axis +: 36]}
                       + {1'b0, lane_carry[36 * axis +: 36]}
                       + {~owner_position[25], ~owner_position, 10'h3FF}
                       + SEPARATION_BIAS;

            // dr = sum[36:10]; far when dr >= 2^20 or dr <= -2^20
            assign top      = separation_top[7 * axis +: 7];
            assign low_zero = separation_low_zero[axis];
            assign dr_negative[axis] = top[6];
            assign dr_positive[axis] = !top[6] && ((top != 7'd0) || !low_zero);
            assign far_axis[axis]    = top[6] ? ((top[5:0] != 6'h3F) || low_zero) : (top[5:0] != 6'd0);

            always @(posedge clk) begin
                if (reset) begin
                    separation_high[14 * axis +: 14] <= 14'd0;
                    separation_round[axis]          <= 1'b0;
                    separation_top[7 * axis +: 7]   <= 7'd0;
                    separation_low_zero[axis]       <= 1'b0;
                end else if (stage[5]) begin
                    separation_high[14 * axis +: 14] <= sum[30:17];
                    separation_round[axis]          <= sum[36] & (sum[16:10] != 7'd0);
                    separation_top[7 * axis +: 7]   <= sum[36:30];
                    separation_low_zero[axis]       <= (sum[29:10] == 20'd0);
                end
            end
        end
    endgenerate

    // Velocity difference dv_s = trunc0(dv / 2^5) and |dr_s|
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : velocity_axis
            wire [17:0] owner_velocity;
            wire [17:0] partner_velocity;
            wire [18:0] dv;
            wire        dv_round;
            wire [13:0] dr_term;
            wire [13:0] magnitude;

            assign owner_velocity   = owner_state[61 - 18 * axis -: 18];
            assign partner_velocity = partner_state[61 - 18 * axis -: 18];
            assign dv       = {partner_velocity[17], partner_velocity} - {owner_velocity[17], owner_velocity};
            assign dv_round = dv[18] & (dv[4:0] != 5'd0);

            assign dr_term   = separation_high[14 * axis +: 14] + {13'd0, separation_round[axis]};
            assign magnitude = dr_term[13] ? (14'd0 - dr_term) : dr_term;

            always @(posedge clk) begin
                if (reset) begin
                    scaled_dv[14 * axis +: 14]    <= 14'd0;
                    dr_magnitude[13 * axis +: 13] <= 13'd0;
                    dr_sign[axis]                 <= 1'b0;
                end else begin
                    if (stage[3])
                        scaled_dv[14 * axis +: 14] <= dv[18:5] + {13'd0, dv_round};
                    if (stage[7]) begin
                        dr_magnitude[13 * axis +: 13] <= magnitude[12:0];
                        dr_sign[axis]                 <= dr_term[13];
                    end
                end
            end
        end
    endgenerate

    // Sum of the three lanes: b from the dots, q from the squares, and a
    // try's squared separation less well2. The square sum is below 2^28
    // and well2 below 2^26, so bit 29 is the sign of the difference. The
    // offsets and well2 come in through lane 0.
    wire [29:0] lane_total;

    commit_lane_total u_lane_total (
        .lane_sum   (lane_sum),
        .lane_carry (lane_carry),
        .total      (lane_total)
    );

    // Core region when well2 <= core2 or 2q <= core2 + well2
    wire [29:0] core_difference;
    reg         core_region;
    reg         divisor_zero;

    assign core_difference = {4'd0, core2} + {4'd0, well2} - {1'b0, q, 1'b0};

    // Divisor and its multiples for the three dividers, apart from q's
    // other loads; one adder steps through 3q, 5q and 7q. Each divider has
    // its own copies, loaded in steps of their own so that synthesis keeps
    // them apart.
    reg  [30:0] multiple;
    reg  [83:0] divisor;
    reg  [29:0] divisor_three;
    reg  [30:0] divisor_five;
    reg  [30:0] divisor_seven;

    reg  [275:0] divider_multiples;
    wire [30:0]  multiple_next;

    assign multiple_next = multiple + {2'd0, q, 1'b0};

    always @(posedge clk) begin
        if (stage[13])
            divider_multiples[91:0] <= {divisor_seven, divisor_five, divisor_three};
        if (stage[14])
            divider_multiples[183:92] <= divider_multiples[91:0];
        if (stage[15])
            divider_multiples[275:184] <= divider_multiples[183:92];
    end

    always @(posedge clk) begin
        if (reset) begin
            b             <= 30'd0;
            q             <= 28'd0;
            core_region   <= 1'b0;
            divisor_zero  <= 1'b0;
            multiple      <= 31'd0;
            divisor       <= 84'd0;
            divisor_three <= 30'd0;
            divisor_five  <= 31'd0;
            divisor_seven <= 31'd0;
        end else begin
            if (stage[7])
                b <= lane_total;
            if (stage[8])
                q <= lane_total[27:0];
            if (stage[9]) begin
                core_region  <= well_inside_core || !core_difference[29];
                divisor_zero <= (q == 28'd0);
                divisor[27:0] <= q;
            end
            if (stage[10])
                divisor[55:28] <= q;
            if (stage[11])
                divisor[83:56] <= q;
            if (stage[9])
                multiple <= {3'd0, q};
            else if (stage[10] || stage[11] || stage[12])
                multiple <= multiple_next;
            if (stage[10])
                divisor_three <= multiple_next[29:0];
            if (stage[11])
                divisor_five <= multiple_next;
            if (stage[12])
                divisor_seven <= multiple_next;
        end
    end

    // b squared, with the small depth tile and every radicand offset, kept
    // in carry-save form. The tile is negated with b >= 0: each of its
    // seven rows is inverted in its 22-bit field, and 7 is added.
    function [115:0] compress;
        input [57:0] first;
        input [57:0] second;
        input [57:0] third;
        reg   [57:0] majority;
        begin
            majority = (first & second) | (first & third) | (second & third);
            compress = {majority[56:0], 1'b0, first ^ second ^ third};
        end
    endfunction

    wire [57:0] square_rows [0:13];
    reg  [10:0] tile_q_inverted;

    // The lanes and the small tile read copies of q of their own, one
    // without reset and one held inverted, so that synthesis keeps them
    // apart from q; the tile and the offsets also take the sign of b from
    // a flag of their own, set with b >= 0
    reg         flip;

    always @(posedge clk) begin
        if (stage[7])
            flip <= ~lane_total[29];
        if (stage[8]) begin
            tile_q_inverted <= ~lane_total[27:17];
            lane_q          <= lane_total[27:0];
        end
    end

    assign square_rows[0] = {lane_sum[29:0], 28'd0};
    assign square_rows[1] = {lane_carry[29:0], 28'd0};
    assign square_rows[2] = {7'd0, lane_sum[71:36], 15'd0};
    assign square_rows[3] = {7'd0, lane_carry[71:36], 15'd0};
    assign square_rows[4] = {22'd0, lane_sum[107:72]};
    assign square_rows[5] = {22'd0, lane_carry[107:72]};
    assign square_rows[6] = flip ? RADICAND_FLIP_BIAS : RADICAND_BIAS;

    genvar tile;
    generate
        for (tile = 0; tile < 7; tile = tile + 1) begin : small_tile
            wire [21:0] term;

            assign term = ({11'd0, ~tile_q_inverted & {11{depth[17 + tile]}}} << tile) ^ {22{flip}};
            assign square_rows[7 + tile] = {term, 36'd0};
        end
    endgenerate

    wire [115:0] square_a;
    wire [115:0] square_b;
    wire [115:0] square_c;
    wire [115:0] square_d;
    wire [115:0] square_e;
    wire [115:0] square_f;
    wire [115:0] square_g;
    wire [115:0] square_h;
    wire [115:0] square_i;
    wire [115:0] square_j;
    wire [115:0] square_k;
    wire [115:0] square_l;

    assign square_a = compress(square_rows[0], square_rows[1], square_rows[2]);
    assign square_b = compress(square_rows[3], square_rows[4], square_rows[5]);
    assign square_c = compress(square_rows[7], square_rows[8], square_rows[9]);
    assign square_d = compress(square_rows[10], square_rows[11], square_rows[12]);
    assign square_e = compress(square_a[57:0], square_a[115:58], square_b[57:0]);
    assign square_f = compress(square_b[115:58], square_c[57:0], square_c[115:58]);
    assign square_g = compress(square_d[57:0], square_d[115:58], square_rows[13]);
    assign square_h = compress(square_e[57:0], square_e[115:58], square_f[57:0]);
    assign square_i = compress(square_f[115:58], square_g[57:0], square_g[115:58]);
    assign square_j = compress(square_h[57:0], square_h[115:58], square_i[57:0]);
    assign square_k = compress(square_j[57:0], square_j[115:58], square_i[115:58]);
    assign square_l = compress(square_k[57:0], square_k[115:58], square_rows[6]);

    reg  [57:0] b_square_sum;
    reg  [57:0] b_square_carry;

    always @(posedge clk) begin
        if (reset) begin
            b_square_sum   <= 58'd0;
            b_square_carry <= 58'd0;
        end else if (stage[9]) begin
            b_square_sum   <= square_l[57:0];
            b_square_carry <= square_l[115:58];
        end
    end

    // Radicand b^2 + 4 * depth * q for b < 0, else b^2 - 4 * depth * q;
    // the depth tiles came negated from the lanes when b >= 0
    wire [57:0] radicand;

    assign radicand = b_square_sum + b_square_carry
                    + {20'd0, lane_sum[35:0], 2'd0} + {20'd0, lane_carry[35:0], 2'd0}
                    + {4'd0, lane_sum[71:36], 18'd0} + {4'd0, lane_carry[71:36], 18'd0}
                    + {3'd0, lane_sum[107:72], 19'd0} + {3'd0, lane_carry[107:72], 19'd0};

    // Event kind. Everything but the radicand's sign is settled and
    // registered in step 10, with the sign; the flags that step 11 needs are
    // a gate or two from these, and the rest are registered in step 11.
    reg  [2:0] dr_positive_reg;
    reg  [2:0] dr_negative_reg;
    reg        root_used_reg;
    reg        root_negative_reg;
    wire       pair_far;
    wire       bounce_back;
    wire       toward;
    wire [2:0] move_up;
    wire [2:0] move_down;
    reg  [2:0] kind_next;

    assign pair_far = far_axis != 3'b000;

    always @(posedge clk) begin
        if (reset) begin
            radicand_negative <= 1'b0;
            capture           <= 1'b0;
            radicand_decides  <= 1'b0;
            dr_positive_reg   <= 3'd0;
            dr_negative_reg   <= 3'd0;
        end else if (stage[10]) begin
            radicand_negative <= radicand[57];
            capture           <= !crossing_reg && !pair_far && !core_region && b_negative;
            radicand_decides  <= !crossing_reg && !pair_far && !core_region && !b_negative;
            dr_positive_reg   <= dr_positive;
            dr_negative_reg   <= dr_negative;
        end
    end

    assign escape      = radicand_decides && !radicand_negative;
    assign bounce_back = radicand_decides && radicand_negative;
    assign toward      = capture || bounce_back;
    assign move_up     = toward ? dr_positive_reg : dr_negative_reg;
    assign move_down   = toward ? dr_negative_reg : dr_positive_reg;

    // A core bounce needs no radicand, so its lanes can be negated early
    assign core_event    = !crossing_reg && !pair_far && core_region && b_negative;
    assign root_used     = root_used_reg;
    assign root_negative = root_negative_reg;

    always @(*) begin
        if (core_event)
            kind_next = KIND_CORE;
        else if (capture)
            kind_next = KIND_CAPTURE;
        else if (escape)
            kind_next = KIND_ESCAPE;
        else if (bounce_back)
            kind_next = KIND_BOUNCE_BACK;
        else
            kind_next = KIND_NONE;
    end

    always @(posedge clk) begin
        if (reset) begin
            kind              <= KIND_NONE;
            root_used_reg     <= 1'b0;
            root_negative_reg <= 1'b0;
        end else if (stage[11]) begin
            kind              <= kind_next;
            root_used_reg     <= capture || escape;
            root_negative_reg <= escape;
        end
    end

    // Square root of the well event's radicand
    commit_isqrt u_isqrt (
        .clk         (clk),
        .reset       (reset),
        .start       (stage[10]),
        .radicand    (radicand[55:0]),
        .root        (root),
        .root_copies (root_low_copies)
    );

    // Nudge tries: stored positions moved 0 to 3 steps of 512; the last
    // positions also give the new ones
    reg  [65:0] try_owner;
    reg  [65:0] try_partner;
    reg         try_far;
    reg         square_far;
    reg         square_far_late;
    reg         try_below;

    wire [47:0] try_high_next;
    wire [2:0]  try_round_next;
    wire [2:0]  try_far_axis;
    wire [65:0] try_owner_next;
    wire [65:0] try_partner_next;

    // The same adders give the new positions in step 27: the last try
    // positions, three steps out, moved back to the nudge count
    reg  [2:0]  nudge_back;
    wire [2:0]  step_count;
    wire [2:0]  step_count_back;
    wire [21:0] step_size;
    wire [21:0] step_back;

    assign step_count      = stage[27] ? nudge_back : 3'd1;
    assign step_count_back = 3'd0 - step_count;
    assign step_size       = {{10{step_count[2]}}, step_count, 9'd0};
    assign step_back       = {{10{step_count_back[2]}}, step_count_back, 9'd0};

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : nudge_axis
            wire [21:0]        owner_position;
            wire [21:0]        partner_position;
            wire signed [22:0] dr;
            wire [21:0]        step_up;

            assign owner_position   = try_owner[65 - 22 * axis -: 22];
            assign partner_position = try_partner[65 - 22 * axis -: 22];
            assign dr = {1'b0, partner_position} - {1'b0, owner_position};

            assign try_high_next[16 * axis +: 16] = dr[22:7];
            assign try_round_next[axis] = dr[22] & (dr[6:0] != 7'd0);

            // Far when dr_s = trunc0(dr / 2^7) is outside 14 bits, since its
            // square then exceeds any well2
            assign try_far_axis[axis] = (dr >= 23'sd1048576) || (dr <= -23'sd1048704);

            assign step_up = move_up[axis] ? step_size : (move_down[axis] ? step_back : 22'd0);
            assign try_owner_next[65 - 22 * axis -: 22]   = owner_position + step_up;
            assign try_partner_next[65 - 22 * axis -: 22] = partner_position - step_up;
        end
    endgenerate

    // A try's sign is registered in the step after its squares, and its
    // result is shifted in one step later
    reg  [3:0] try_pass;
    reg        try_shift;

    always @(posedge clk) begin
        if (reset || start)
            try_shift <= 1'b0;
        else
            try_shift <= stage[12] | stage[15] | stage[16] | stage[17];
    end

    always @(posedge clk) begin
        if (reset) begin
            try_owner       <= 66'd0;
            try_partner     <= 66'd0;
            try_high        <= 42'd0;
            try_round       <= 3'd0;
            try_far         <= 1'b0;
            square_far      <= 1'b0;
            square_far_late <= 1'b0;
            try_below       <= 1'b0;
            try_pass        <= 4'd0;
        end else begin
            if (stage[5]) begin
                try_owner   <= {owner_advanced[21:0], owner_advanced[47:26], owner_advanced[73:52]};
                try_partner <= {advanced[21:0], advanced[47:26], advanced[73:52]};
            end else if (stage[12] || stage[13] || stage[14]) begin
                try_owner   <= try_owner_next;
                try_partner <= try_partner_next;
            end
            try_high        <= {try_high_next[45:32], try_high_next[29:16], try_high_next[13:0]};
            try_round       <= try_round_next;
            try_far         <= try_far_axis != 3'b000;
            square_far      <= try_far;
            square_far_late <= square_far;
            try_below       <= lane_total[29];
            if (try_shift)
                try_pass <= {(try_below && !square_far_late) == toward, try_pass[3:1]};
        end
    end

    // Impulse numerators |b - U| * |dr_s| * 16 by axis: |dr_s| * b times
    // 1 or +-2, plus or minus |dr_s| * root in three parts. The root's
    // three low bits come out of the square root only at the end of step
    // 19, so they are added as rows of their own in step 20.
    reg         impulse;
    reg  [2:0]  impulse_negative;
    reg  [38:0] low_patterns;
    wire [53:0] quotients;

    always @(posedge clk) begin
        if (stage[12])
            low_patterns <= dr_magnitude ^ {39{root_negative}};
    end
    wire [2:0]  overflow;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : numerator_axis
            wire [21:0] select;
            wire [35:0] product_sum;
            wire [35:0] product_carry;
            wire [41:0] sum_term;
            wire [41:0] carry_term;
            wire [41:0] bias;
            wire [41:0] total;
            reg  [41:0] speed_sum;

            assign select        = (axis == 0) ? select_first : ((axis == 1) ? select_second : ~select_third_inverted);
            assign product_sum   = lane_sum[36 * axis +: 36];
            assign product_carry = lane_carry[36 * axis +: 36];

            // Low rows |dr_s| * root[j] * 2^j, each inverted in 16 bits for an
            // escape; they are zero outside step 20
            wire [12:0] low_pattern;
            wire [12:0] low_fill;
            wire [15:0] low_one;
            wire [15:0] low_two;
            wire [15:0] low_four;
            wire        low_enable;
            wire        low_negative;

            assign low_enable   = select[SUM_LOW_ENABLE];
            assign low_negative = select[SUM_LOW_NEGATIVE];
            assign low_pattern  = low_patterns[13 * axis +: 13];
            assign low_fill     = {13{low_negative}};
            // Each axis reads the root's low bits from a copy of its own
            wire [2:0] root_low;

            assign root_low = (axis == 0) ? root[2:0] : ((axis == 1) ? root_low_copies[2:0] : root_low_copies[5:3]);
            assign low_one  = {{3{low_negative}}, (root_low[0] & low_enable) ? low_pattern : low_fill};
            assign low_two  = {{2{low_negative}}, (root_low[1] & low_enable) ? low_pattern : low_fill, low_negative};
            assign low_four = {low_negative, (root_low[2] & low_enable) ? low_pattern : low_fill, {2{low_negative}}};

            // One adder per axis: |dr_s| * b_low in step 13, then |dr_s| *
            // b_high and |dr_s| * root[27:14], both at 2^14, in steps 14 and
            // 18, and the numerator in step 20. The sum is cleared in step 12,
            // and step 18 also adds the constants of step 20.
            assign sum_term   = select[SUM_SHIFTED] ? {product_sum[27:0], 14'd0} : {6'd0, product_sum};
            assign carry_term = select[SUM_SHIFTED] ? {product_carry[27:0], 14'd0} : {6'd0, product_carry};
            assign bias = select[SUM_NUMERATOR] ? {26'd0, low_four} :
                          (!select[SUM_SHIFTED] ? NUMERATOR_LOW_BIAS :
                          (!select[SUM_ROOT] ? NUMERATOR_HIGH_BIAS :
                          (select[SUM_ROOT_NEGATIVE] ? NUMERATOR_ROOT_BIAS_NEGATIVE : NUMERATOR_ROOT_BIAS)));

            assign total = speed_sum + sum_term + carry_term + bias
                         + {26'd0, low_one} + {26'd0, low_two};

            always @(posedge clk) begin
                if (reset || stage[12])
                    speed_sum <= 42'd0;
                else if (stage[13] || stage[14] || stage[18])
                    speed_sum <= total;
            end

            commit_divide u_divide (
                .clk           (clk),
                .reset         (reset),
                .start         (stage[20]),
                .negate        (impulse_negative[axis]),
                .dividend      ({total, 4'd0}),
                .divisor       (divisor[28 * axis +: 28]),
                .divisor_three (divider_multiples[92 * axis +: 30]),
                .divisor_five  (divider_multiples[92 * axis + 30 +: 31]),
                .divisor_seven (divider_multiples[92 * axis + 61 +: 31]),
                .quotient      (quotients[18 * axis +: 18]),
                .overflow      (overflow[axis])
            );
        end
    endgenerate

    // Impulse and nudge decisions, fixed once the last try is shifted in;
    // the nudge is kept as its count less three
    always @(posedge clk) begin
        if (reset) begin
            impulse          <= 1'b0;
            impulse_negative <= 3'd0;
        end else if (stage[17]) begin
            impulse          <= (kind != KIND_NONE) && !divisor_zero;
            impulse_negative <= {3{kind == KIND_CORE}} ^ dr_sign;
        end
    end

    always @(posedge clk) begin
        if (reset)
            nudge_back <= 3'd0;
        else if (stage[19])
            nudge_back <= !(capture || escape || bounce_back) ? 3'b101 :
                          try_pass[0] ? 3'b101 :
                          try_pass[1] ? 3'b110 :
                          try_pass[2] ? 3'b111 :
                          try_pass[3] ? 3'b000 : 3'b001;
    end

    // New velocities, saturated to 18 bits; a quotient of 2^18 or more
    // saturates whatever the old velocity was. The dividers store the
    // quotient already inverted for a negative impulse.
    wire [53:0] owner_velocity_next;
    wire [53:0] partner_velocity_next;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : velocity_next_axis
            wire [17:0] quotient;
            wire        negative;
            wire        saturated;
            wire [17:0] owner_velocity;
            wire [17:0] partner_velocity;
            wire [19:0] owner_sum;
            wire [19:0] partner_sum;
            wire        owner_high;
            wire        owner_low;
            wire        partner_high;
            wire        partner_low;

            assign quotient  = quotients[18 * axis +: 18];
            assign negative  = impulse_negative[axis];
            assign saturated = overflow[axis];

            assign owner_velocity   = owner_state[61 - 18 * axis -: 18];
            assign partner_velocity = partner_state[61 - 18 * axis -: 18];
            assign owner_sum   = {{2{owner_velocity[17]}}, owner_velocity} + {{2{negative}}, quotient} + {19'd0, negative};
            assign partner_sum = {{2{partner_velocity[17]}}, partner_velocity} + {{2{~negative}}, ~quotient} + {19'd0, ~negative};

            assign owner_high   = saturated ? ~negative : (!owner_sum[19] && (owner_sum[18:17] != 2'b00));
            assign owner_low    = saturated ? negative : (owner_sum[19] && (owner_sum[18:17] != 2'b11));
            assign partner_high = saturated ? negative : (!partner_sum[19] && (partner_sum[18:17] != 2'b00));
            assign partner_low  = saturated ? ~negative : (partner_sum[19] && (partner_sum[18:17] != 2'b11));

            assign owner_velocity_next[53 - 18 * axis -: 18]   = !impulse ? owner_velocity :
                                                                 (owner_high ? 18'h1FFFF : (owner_low ? 18'h20000 : owner_sum[17:0]));
            assign partner_velocity_next[53 - 18 * axis -: 18] = !impulse ? partner_velocity :
                                                                 (partner_high ? 18'h1FFFF : (partner_low ? 18'h20000 : partner_sum[17:0]));
        end
    endgenerate

    // New positions
    wire [65:0] owner_position_next;
    wire [65:0] partner_position_next;

    assign owner_position_next   = try_owner_next;
    assign partner_position_next = try_partner_next;

    // A local particle that reaches a halo cell becomes a halo copy
    wire owner_halo_next;
    wire partner_halo_next;

    commit_cell_class u_owner_class (
        .position  (owner_position_next),
        .halo_cell (owner_halo_next),
        .border    ()
    );

    commit_cell_class u_partner_class (
        .position  (partner_position_next),
        .halo_cell (partner_halo_next),
        .border    ()
    );

    // New time words
    wire [31:0] owner_time_next;
    wire [31:0] partner_time_next;
    wire [3:0]  owner_epoch_next;
    wire [3:0]  partner_epoch_next;
    wire        owner_alias_next;
    wire        partner_alias_next;

    commit_writeback u_owner_writeback (
        .old_time    (owner_time),
        .event_time  (time_reg),
        .window_log2 (window_log2),
        .new_time    (owner_time_next),
        .epoch_count (owner_epoch_next),
        .alias_error (owner_alias_next)
    );

    commit_writeback u_partner_writeback (
        .old_time    (partner_time),
        .event_time  (time_reg),
        .window_log2 (window_log2),
        .new_time    (partner_time_next),
        .epoch_count (partner_epoch_next),
        .alias_error (partner_alias_next)
    );

    // Assemble the new words; a crossing returns the owner on both sides
    wire [127:0] owner_state_next;
    wire [127:0] partner_state_next;

    assign owner_state_next   = {owner_position_next, owner_velocity_next, owner_state[7:4], owner_state[3] | owner_halo_next, owner_state[2], 2'b00};
    assign partner_state_next = {partner_position_next, partner_velocity_next, partner_state[7:4], partner_state[3] | partner_halo_next, partner_state[2], 2'b00};

    always @(posedge clk) begin
        if (reset) begin
            new_owner_state   <= 128'd0;
            new_owner_time    <= 32'd0;
            new_partner_state <= 128'd0;
            new_partner_time  <= 32'd0;
            owner_epoch       <= 4'd0;
            partner_epoch     <= 4'd0;
            owner_alias       <= 1'b0;
            partner_alias     <= 1'b0;
        end else if (stage[27]) begin
            new_owner_state <= owner_state_next;
            new_owner_time  <= owner_time_next;
            owner_epoch     <= owner_epoch_next;
            owner_alias     <= owner_alias_next;
            if (crossing_reg) begin
                new_partner_state <= owner_state_next;
                new_partner_time  <= owner_time_next;
                partner_epoch     <= owner_epoch_next;
                partner_alias     <= owner_alias_next;
            end else begin
                new_partner_state <= partner_state_next;
                new_partner_time  <= partner_time_next;
                partner_epoch     <= partner_epoch_next;
                partner_alias     <= partner_alias_next;
            end
        end
    end

endmodule
