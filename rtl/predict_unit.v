// Pair prediction unit

module predict_unit (
    input  wire         clk,
    input  wire         reset,
    input  wire         soft_clear,
    input  wire         spec_squash,
    input  wire         spec_confirm,
    input  wire [4:0]   window_log2,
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
    output wire         res_last,
    output wire         res_tag
);

    localparam FRONT_STAGES = 11;
    localparam SQRT_STAGES = 14;
    localparam DIVIDE_STAGES = 9;
    localparam LATENCY = FRONT_STAGES + SQRT_STAGES + DIVIDE_STAGES + 1;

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

    // Valid and speculation tag of every stage
    reg  [LATENCY:1] stage_valid;
    reg  [LATENCY:1] stage_tag;
    wire [LATENCY:0] valid_chain;
    wire [LATENCY:0] tag_chain;

    assign valid_chain = {stage_valid, pr_valid & ~pr_start};
    assign tag_chain = {stage_tag, pr_tag};

    always @(posedge clk) begin
        if (reset || soft_clear) begin
            stage_valid <= {LATENCY{1'b0}};
            stage_tag <= {LATENCY{1'b0}};
        end else begin
            stage_valid <= valid_chain[LATENCY-1:0] & ~(tag_chain[LATENCY-1:0] & {LATENCY{spec_squash}});
            stage_tag <= tag_chain[LATENCY-1:0] & ~{LATENCY{spec_confirm}};
        end
    end

    assign res_valid = stage_valid[LATENCY];
    assign res_tag = stage_tag[LATENCY];

    // Carry IDs and counters to the output
    wire [26:0] meta_in;
    wire [26:0] meta_out;

    assign meta_in = {pr_i, pr_self ? pr_i : pr_j, walk_counter, pr_self ? walk_counter : pr_time[3:0], pr_last};

    predict_delay #(
        .WIDTH (27),
        .DEPTH (LATENCY)
    ) u_meta (
        .clk  (clk),
        .din  (meta_in),
        .dout (meta_out)
    );

    assign res_owner = meta_out[26:18];
    assign res_partner = meta_out[17:9];
    assign res_owner_counter = meta_out[8:5];
    assign res_partner_counter = meta_out[4:1];
    assign res_last = meta_out[0];

    // S1: capture both particles
    reg [65:0] s1_position_i;
    reg [65:0] s1_position_j;
    reg [53:0] s1_velocity_i;
    reg [53:0] s1_velocity_j;
    reg [23:0] s1_time_i;
    reg [23:0] s1_time_j;
    reg [1:0]  s1_class;
    reg        s1_self;
    reg        s1_skip;

    always @(posedge clk) begin
        s1_position_i <= walk_position;
        s1_position_j <= pr_state[127:62];
        s1_velocity_i <= walk_velocity;
        s1_velocity_j <= pr_state[61:8];
        s1_time_i <= walk_time;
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
    wire [68:0] base;
    wire [56:0] velocity_difference;
    wire [53:0] selected_velocity;

    assign delta = s1_time_j - s1_time_i;
    assign delta_negated = s1_time_i - s1_time_j;
    assign advance_j = delta[23] & ~s1_self;
    assign delta_magnitude = advance_j ? delta_negated : delta;
    assign advance_ticks = (|delta_magnitude[23:16]) ? 16'hffff : delta_magnitude[15:0];

    reg [15:0] s2_ticks;
    reg [53:0] s2_velocity;
    reg        s2_advance_j;
    reg [68:0] s2_base;
    reg [56:0] s2_velocity_difference;
    reg [23:0] s2_start_time;
    reg [1:0]  s2_class;
    reg        s2_self;
    reg        s2_skip;

    // S3: advance products
    wire [77:0] product_low;
    wire [77:0] product_high;
    wire [41:0] velocity_scaled;

    reg [77:0] s3_product_low;
    reg [77:0] s3_product_high;
    reg        s3_advance_j;
    reg [68:0] s3_base;
    reg [41:0] s3_velocity_scaled;
    reg [23:0] s3_start_time;
    reg [1:0]  s3_class;
    reg        s3_self;
    reg        s3_skip;

    // S4: displacement
    wire [71:0] displacement;

    reg [71:0] s4_displacement;
    reg        s4_advance_j;
    reg [68:0] s4_base;
    reg [41:0] s4_velocity_scaled;
    reg [23:0] s4_start_time;
    reg [1:0]  s4_class;
    reg        s4_self;
    reg        s4_skip;

    // S5: separation
    wire [53:0] separation_scaled;

    reg [53:0] s5_separation_scaled;
    reg [41:0] s5_velocity_scaled;
    reg [23:0] s5_start_time;
    reg [1:0]  s5_class;
    reg        s5_self;
    reg        s5_skip;

    // S6: products of the quadratic
    wire [2:0]  far_axis;
    wire [80:0] cross_product;
    wire [77:0] velocity_square;
    wire [77:0] separation_square;

    reg [80:0] s6_cross_product;
    reg [77:0] s6_velocity_square;
    reg [77:0] s6_separation_square;
    reg        s6_far;
    reg [23:0] s6_start_time;
    reg [1:0]  s6_class;
    reg        s6_self;
    reg        s6_skip;

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_axis
            // Position difference and velocity difference
            wire        [21:0] position_i;
            wire        [21:0] position_j;
            wire signed [17:0] velocity_i;
            wire signed [17:0] velocity_j;

            assign position_i = s1_position_i[22*axis +: 22];
            assign position_j = s1_position_j[22*axis +: 22];
            assign velocity_i = s1_velocity_i[18*axis +: 18];
            assign velocity_j = s1_velocity_j[18*axis +: 18];
            assign base[23*axis +: 23] = {1'b0, position_j} - {1'b0, position_i};
            assign velocity_difference[19*axis +: 19] = {velocity_j[17], velocity_j} - {velocity_i[17], velocity_i};
            assign selected_velocity[18*axis +: 18] = advance_j ? velocity_j : velocity_i;

            // Velocity times ticks in two halves
            wire signed [17:0] moving_velocity;
            wire signed [25:0] partial_low;
            wire signed [25:0] partial_high;

            assign moving_velocity = s2_velocity[18*axis +: 18];
            assign partial_low = moving_velocity * $signed({1'b0, s2_ticks[7:0]});
            assign partial_high = moving_velocity * $signed({1'b0, s2_ticks[15:8]});
            assign product_low[26*axis +: 26] = partial_low;
            assign product_high[26*axis +: 26] = partial_high;

            // Scale the velocity difference toward zero
            wire [18:0] difference;

            assign difference = s2_velocity_difference[19*axis +: 19];
            assign velocity_scaled[14*axis +: 14] = difference[18:5] + {13'd0, difference[18] & (|difference[4:0])};

            // Sum the halves and scale toward zero
            wire [25:0] low;
            wire [25:0] high;
            wire [33:0] product;

            assign low = s3_product_low[26*axis +: 26];
            assign high = s3_product_high[26*axis +: 26];
            assign product = {{8{low[25]}}, low} + {high, 8'd0};
            assign displacement[24*axis +: 24] = product[33:10] + {23'd0, product[33] & (|product[9:0])};

            // Apply the displacement and scale toward zero
            wire [24:0] base_wide;
            wire [24:0] shift_wide;
            wire [24:0] separation;

            assign base_wide = {{2{s4_base[23*axis+22]}}, s4_base[23*axis +: 23]};
            assign shift_wide = {s4_displacement[24*axis+23], s4_displacement[24*axis +: 24]};
            assign separation = s4_advance_j ? base_wide + shift_wide : base_wide - shift_wide;
            assign separation_scaled[18*axis +: 18] = separation[24:7] + {17'd0, separation[24] & (|separation[6:0])};

            // Far test and the nine products
            wire signed [17:0] scaled_separation;
            wire signed [13:0] separation_short;
            wire signed [13:0] velocity_short;
            wire signed [27:0] separation_velocity;
            wire signed [27:0] velocity_sq;
            wire signed [27:0] separation_sq;

            assign scaled_separation = s5_separation_scaled[18*axis +: 18];
            assign separation_short = scaled_separation[13:0];
            assign velocity_short = s5_velocity_scaled[14*axis +: 14];
            assign far_axis[axis] = (scaled_separation > 18'sd8191) || (scaled_separation < -18'sd8191);
            assign separation_velocity = separation_short * velocity_short;
            assign velocity_sq = velocity_short * velocity_short;
            assign separation_sq = separation_short * separation_short;
            assign cross_product[27*axis +: 27] = separation_velocity[26:0];
            assign velocity_square[26*axis +: 26] = velocity_sq[25:0];
            assign separation_square[26*axis +: 26] = separation_sq[25:0];
        end
    endgenerate

    always @(posedge clk) begin
        s2_ticks <= advance_ticks;
        s2_velocity <= selected_velocity;
        s2_advance_j <= advance_j;
        s2_base <= base;
        s2_velocity_difference <= velocity_difference;
        s2_start_time <= (advance_j || s1_self) ? s1_time_i : s1_time_j;
        s2_class <= s1_class;
        s2_self <= s1_self;
        s2_skip <= s1_skip;

        s3_product_low <= product_low;
        s3_product_high <= product_high;
        s3_advance_j <= s2_advance_j;
        s3_base <= s2_base;
        s3_velocity_scaled <= velocity_scaled;
        s3_start_time <= s2_start_time;
        s3_class <= s2_class;
        s3_self <= s2_self;
        s3_skip <= s2_skip;

        s4_displacement <= displacement;
        s4_advance_j <= s3_advance_j;
        s4_base <= s3_base;
        s4_velocity_scaled <= s3_velocity_scaled;
        s4_start_time <= s3_start_time;
        s4_class <= s3_class;
        s4_self <= s3_self;
        s4_skip <= s3_skip;

        s5_separation_scaled <= separation_scaled;
        s5_velocity_scaled <= s4_velocity_scaled;
        s5_start_time <= s4_start_time;
        s5_class <= s4_class;
        s5_self <= s4_self;
        s5_skip <= s4_skip;

        s6_cross_product <= cross_product;
        s6_velocity_square <= velocity_square;
        s6_separation_square <= separation_square;
        s6_far <= |far_axis;
        s6_start_time <= s5_start_time;
        s6_class <= s5_class;
        s6_self <= s5_self;
        s6_skip <= s5_skip;
    end

    // Cell crossing of the walked particle, ready in S6
    wire [16:0] crossing;

    predict_crossing u_crossing (
        .clk         (clk),
        .window_log2 (window_log2),
        .fraction    ({s1_position_i[62:44], s1_position_i[40:22], s1_position_i[18:0]}),
        .velocity    (s1_velocity_i),
        .crossing    (crossing)
    );

    // S7: sums and the pair class's table entries
    wire [28:0] sum_b;
    wire [27:0] sum_a;
    wire [27:0] sum_q;

    assign sum_b = {{2{s6_cross_product[26]}}, s6_cross_product[26:0]} + {{2{s6_cross_product[53]}}, s6_cross_product[53:27]} + {{2{s6_cross_product[80]}}, s6_cross_product[80:54]};
    assign sum_a = {2'd0, s6_velocity_square[25:0]} + {2'd0, s6_velocity_square[51:26]} + {2'd0, s6_velocity_square[77:52]};
    assign sum_q = {2'd0, s6_separation_square[25:0]} + {2'd0, s6_separation_square[51:26]} + {2'd0, s6_separation_square[77:52]};

    reg [28:0] s7_b;
    reg [27:0] s7_a;
    reg [27:0] s7_q;
    reg [25:0] s7_core2;
    reg [25:0] s7_well2;
    reg        s7_far;
    reg [23:0] s7_start_time;
    reg        s7_self;
    reg        s7_skip;

    always @(posedge clk) begin
        s7_b <= sum_b;
        s7_a <= sum_a;
        s7_q <= sum_q;
        s7_core2 <= core2_table[26*s6_class +: 26];
        s7_well2 <= well2_table[26*s6_class +: 26];
        s7_far <= s6_far;
        s7_start_time <= s6_self ? s6_start_time + {7'd0, crossing} : s6_start_time;
        s7_self <= s6_self;
        s7_skip <= s6_skip;
    end

    // S8: classify against core and well
    wire [28:0] core_offset;
    wire [28:0] well_offset;
    wire [28:0] b_negated;
    wire        b_negative;
    wire        has_well;
    wire        no_pair;
    wire        core_now;
    wire        inside_well;

    assign core_offset = {1'b0, s7_q} - {3'd0, s7_core2};
    assign well_offset = {1'b0, s7_q} - {3'd0, s7_well2};
    assign b_negated = 29'd0 - s7_b;
    assign b_negative = s7_b[28];
    assign has_well = s7_well2 > s7_core2;
    assign no_pair = ~s7_self & (s7_far | s7_skip | (s7_a == 28'd0));
    assign core_now = ~s7_self & ~no_pair & core_offset[28] & b_negative;
    assign inside_well = ~s7_self & ~no_pair & ~core_now & has_well & well_offset[28];

    reg [27:0] s8_a;
    reg [27:0] s8_b_magnitude;
    reg [28:0] s8_b_negated;
    reg        s8_b_negative;
    reg [28:0] s8_core_offset;
    reg [28:0] s8_well_offset;
    reg        s8_has_well;
    reg        s8_no_pair;
    reg        s8_inside_well;
    reg        s8_bypass;
    reg [23:0] s8_start_time;

    always @(posedge clk) begin
        s8_a <= s7_a;
        s8_b_magnitude <= b_negative ? b_negated[27:0] : s7_b[27:0];
        s8_b_negated <= b_negated;
        s8_b_negative <= b_negative;
        s8_core_offset <= core_offset;
        s8_well_offset <= well_offset;
        s8_has_well <= has_well;
        s8_no_pair <= no_pair;
        s8_inside_well <= inside_well;
        s8_bypass <= s7_self | core_now;
        s8_start_time <= s7_start_time;
    end

    // S9: partial products of b^2 and a * offset
    wire [13:0] b_high;
    wire [13:0] b_low;
    wire [13:0] a_high;
    wire [13:0] a_low;

    assign b_high = s8_b_magnitude[27:14];
    assign b_low = s8_b_magnitude[13:0];
    assign a_high = s8_a[27:14];
    assign a_low = s8_a[13:0];

    reg [27:0] s9_bb_high;
    reg [27:0] s9_bb_middle;
    reg [27:0] s9_bb_low;
    reg [115:0] s9_core_partial;
    reg [115:0] s9_well_partial;
    reg [28:0] s9_b_negated;
    reg [27:0] s9_a;
    reg        s9_b_negative;
    reg        s9_has_well;
    reg        s9_no_pair;
    reg        s9_inside_well;
    reg        s9_bypass;
    reg [23:0] s9_start_time;

    wire [115:0] core_partial;
    wire [115:0] well_partial;

    predict_offset_product u_core_partial (
        .a_high   (a_high),
        .a_low    (a_low),
        .offset   (s8_core_offset),
        .partial  (core_partial)
    );

    predict_offset_product u_well_partial (
        .a_high   (a_high),
        .a_low    (a_low),
        .offset   (s8_well_offset),
        .partial  (well_partial)
    );

    always @(posedge clk) begin
        s9_bb_high <= b_high * b_high;
        s9_bb_middle <= b_high * b_low;
        s9_bb_low <= b_low * b_low;
        s9_core_partial <= core_partial;
        s9_well_partial <= well_partial;
        s9_b_negated <= s8_b_negated;
        s9_a <= s8_a;
        s9_b_negative <= s8_b_negative;
        s9_has_well <= s8_has_well;
        s9_no_pair <= s8_no_pair;
        s9_inside_well <= s8_inside_well;
        s9_bypass <= s8_bypass;
        s9_start_time <= s8_start_time;
    end

    // S10: b^2 and both products
    wire [57:0] b_square;
    wire [57:0] core_product;
    wire [57:0] well_product;

    assign b_square = {2'd0, s9_bb_high, 28'd0} + {15'd0, s9_bb_middle, 15'd0} + {30'd0, s9_bb_low};
    assign core_product = {29'd0, s9_core_partial[28:0]} + {15'd0, s9_core_partial[57:29], 14'd0} + {{14{s9_core_partial[86]}}, s9_core_partial[86:58], 15'd0} + {s9_core_partial[115:87], 29'd0};
    assign well_product = {29'd0, s9_well_partial[28:0]} + {15'd0, s9_well_partial[57:29], 14'd0} + {{14{s9_well_partial[86]}}, s9_well_partial[86:58], 15'd0} + {s9_well_partial[115:87], 29'd0};

    reg [57:0] s10_b_square;
    reg [57:0] s10_core_product;
    reg [57:0] s10_well_product;
    reg [28:0] s10_b_negated;
    reg [27:0] s10_a;
    reg        s10_b_negative;
    reg        s10_has_well;
    reg        s10_no_pair;
    reg        s10_inside_well;
    reg        s10_bypass;
    reg [23:0] s10_start_time;

    always @(posedge clk) begin
        s10_b_square <= b_square;
        s10_core_product <= core_product;
        s10_well_product <= well_product;
        s10_b_negated <= s9_b_negated;
        s10_a <= s9_a;
        s10_b_negative <= s9_b_negative;
        s10_has_well <= s9_has_well;
        s10_no_pair <= s9_no_pair;
        s10_inside_well <= s9_inside_well;
        s10_bypass <= s9_bypass;
        s10_start_time <= s9_start_time;
    end

    // S11: both discriminants and the choice of boundary
    wire [57:0] core_discriminant;
    wire [57:0] well_discriminant;
    wire        core_real;
    wire        use_core;
    wire        chosen_real;
    wire        approach;

    assign core_discriminant = s10_b_square - s10_core_product;
    assign well_discriminant = s10_b_square - s10_well_product;
    assign core_real = s10_b_negative & ~core_discriminant[57];
    assign use_core = s10_inside_well ? core_real : ~s10_has_well;
    assign chosen_real = use_core ? ~core_discriminant[57] : ~well_discriminant[57];
    assign approach = s10_b_negative & chosen_real;

    reg [55:0] s11_discriminant;
    reg [28:0] s11_b_negated;
    reg [27:0] s11_a;
    reg        s11_minus;
    reg        s11_no_event;
    reg        s11_bypass;
    reg [23:0] s11_start_time;

    always @(posedge clk) begin
        s11_discriminant <= use_core ? core_discriminant[55:0] : well_discriminant[55:0];
        s11_b_negated <= s10_b_negated;
        s11_a <= s10_a;
        s11_minus <= use_core | ~s10_inside_well;
        s11_no_event <= s10_no_pair | (~s10_bypass & ~s10_inside_well & ~approach);
        s11_bypass <= s10_bypass;
        s11_start_time <= s10_start_time;
    end

    // S12 to S25: square root
    wire [27:0] root;

    predict_isqrt #(
        .ROOT_BITS       (28),
        .STEPS_PER_STAGE (2)
    ) u_isqrt (
        .clk      (clk),
        .radicand (s11_discriminant),
        .root     (root)
    );

    wire [83:0] root_context;
    wire [28:0] root_b_negated;
    wire [27:0] root_a;
    wire        root_minus;
    wire [25:0] root_carry;

    predict_delay #(
        .WIDTH (84),
        .DEPTH (SQRT_STAGES)
    ) u_root_context (
        .clk  (clk),
        .din  ({s11_b_negated, s11_a, s11_minus, s11_no_event, s11_bypass, s11_start_time}),
        .dout (root_context)
    );

    assign root_b_negated = root_context[83:55];
    assign root_a = root_context[54:27];
    assign root_minus = root_context[26];
    assign root_carry = root_context[25:0];

    // S26 to S34: numerator and divide
    wire [29:0] numerator;
    wire [16:0] quotient;

    assign numerator = root_minus ? {root_b_negated[28], root_b_negated} - {2'd0, root} : {root_b_negated[28], root_b_negated} + {2'd0, root};

    predict_divide #(
        .NUMERATOR_BITS  (29),
        .DIVISOR_BITS    (28),
        .SHIFT           (12),
        .QUOTIENT_BITS   (17),
        .STEPS_PER_STAGE (2)
    ) u_divide (
        .clk       (clk),
        .numerator (numerator[28:0]),
        .divisor   (root_a),
        .quotient  (quotient)
    );

    wire [25:0] divide_carry;
    wire        final_no_event;
    wire        final_bypass;
    wire [23:0] final_start_time;

    predict_delay #(
        .WIDTH (26),
        .DEPTH (DIVIDE_STAGES)
    ) u_divide_context (
        .clk  (clk),
        .din  (root_carry),
        .dout (divide_carry)
    );

    assign final_no_event = divide_carry[25];
    assign final_bypass = divide_carry[24];
    assign final_start_time = divide_carry[23:0];

    // S35: event time
    wire event_found;
    wire [23:0] event_time;

    assign event_found = ~final_no_event & (final_bypass | ~quotient[16]);
    assign event_time = final_bypass ? final_start_time : final_start_time + {8'd0, quotient[15:0]};

    always @(posedge clk) begin
        res_event <= event_found;
        res_time <= event_found ? event_time : 24'd0;
    end

endmodule
