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

    // Cycle count from the owner's read (step 0) to the result (step 26)
    localparam STEP_ADVANCE_OWNER   = 5'd2;
    localparam STEP_SUM_OWNER       = 5'd4;
    localparam STEP_SUM_PARTNER     = 5'd5;
    localparam STEP_SEPARATION      = 5'd6;
    localparam STEP_PRODUCTS        = 5'd7;
    localparam STEP_DOTS            = 5'd8;
    localparam STEP_SQUARES         = 5'd9;
    localparam STEP_KIND            = 5'd10;
    localparam STEP_TRY_FIRST       = 5'd13;
    localparam STEP_TRY_LAST        = 5'd16;
    localparam STEP_SPEED           = 5'd18;
    localparam STEP_NUMERATOR       = 5'd19;
    localparam STEP_DIVIDE          = 5'd20;
    localparam STEP_RESULT          = 5'd26;

    reg  [4:0]  step;
    reg         busy;
    reg  [23:0] time_reg;
    reg         crossing_reg;

    // Step counter
    always @(posedge clk) begin
        if (reset) begin
            step         <= 5'd0;
            busy         <= 1'b0;
            done         <= 1'b0;
            time_reg     <= 24'd0;
            crossing_reg <= 1'b0;
        end else if (start) begin
            step         <= 5'd1;
            busy         <= 1'b1;
            done         <= 1'b0;
            time_reg     <= event_time;
            crossing_reg <= crossing;
        end else if (busy) begin
            step <= step + 5'd1;
            if (step == STEP_RESULT) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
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

    // Pair class tables
    wire [1:0]  pair_class;
    wire [25:0] core2;
    wire [25:0] well2;
    wire [23:0] depth;

    assign pair_class = {1'b0, owner_state[4]} + {1'b0, partner_state[4]};
    assign core2 = (pair_class == 2'd0) ? core2_table[25:0] : ((pair_class == 2'd1) ? core2_table[51:26] : core2_table[77:52]);
    assign well2 = (pair_class == 2'd0) ? well2_table[25:0] : ((pair_class == 2'd1) ? well2_table[51:26] : well2_table[77:52]);
    assign depth = (pair_class == 2'd0) ? depth_table[23:0] : ((pair_class == 2'd1) ? depth_table[47:24] : depth_table[71:48]);

    // Advance, stage 1: elapsed ticks, limited to 16 bits
    wire [127:0] advance_state;
    wire [31:0]  advance_time;
    wire [23:0]  elapsed;
    wire [15:0]  advance_ticks;

    assign advance_state = (step == STEP_ADVANCE_OWNER) ? owner_state : partner_state;
    assign advance_time  = (step == STEP_ADVANCE_OWNER) ? owner_time : partner_time;
    assign elapsed       = time_reg - advance_time[31:8];
    assign advance_ticks = (elapsed[23:16] != 8'd0) ? 16'hFFFF : elapsed[15:0];

    reg  [15:0] ticks_1;
    reg  [65:0] position_1;
    reg  [53:0] velocity_1;

    always @(posedge clk) begin
        if (reset) begin
            ticks_1    <= 16'd0;
            position_1 <= 66'd0;
            velocity_1 <= 54'd0;
        end else begin
            ticks_1    <= advance_ticks;
            position_1 <= advance_state[127:62];
            velocity_1 <= advance_state[61:8];
        end
    end

    // Advance, stage 2: velocity times ticks as two partial products
    reg  [80:0] product_low_2;
    reg  [80:0] product_high_2;
    reg  [65:0] position_2;
    reg  [2:0]  moving_back_2;

    // Advance, stage 3: P = p + trunc0(v * dt / 2^10) in 26 bits
    wire [77:0] advanced;

    reg  [77:0] owner_advanced;
    reg  [77:0] partner_advanced;

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : advance_axis
            wire signed [17:0] velocity;
            wire signed [8:0]  ticks_low;
            wire signed [8:0]  ticks_high;
            wire signed [26:0] product_low;
            wire signed [26:0] product_high;

            assign velocity     = velocity_1[53 - 18 * axis -: 18];
            assign ticks_low    = {1'b0, ticks_1[7:0]};
            assign ticks_high   = {1'b0, ticks_1[15:8]};
            assign product_low  = velocity * ticks_low;
            assign product_high = velocity * ticks_high;

            always @(posedge clk) begin
                if (reset) begin
                    product_low_2[27 * axis +: 27]  <= 27'd0;
                    product_high_2[27 * axis +: 27] <= 27'd0;
                    position_2[65 - 22 * axis -: 22] <= 22'd0;
                    moving_back_2[axis]             <= 1'b0;
                end else begin
                    product_low_2[27 * axis +: 27]  <= product_low;
                    product_high_2[27 * axis +: 27] <= product_high;
                    position_2[65 - 22 * axis -: 22] <= position_1[65 - 22 * axis -: 22];
                    moving_back_2[axis]             <= velocity_1[53 - 18 * axis];
                end
            end

            // A negative product is rounded toward zero by a bias of 1023
            wire [26:0] low;
            wire [26:0] high;
            wire [35:0] sum;

            assign low  = product_low_2[27 * axis +: 27];
            assign high = product_high_2[27 * axis +: 27];
            assign sum  = {4'b0, position_2[65 - 22 * axis -: 22], 10'b0}
                        + {{9{low[26]}}, low}
                        + {{1{high[26]}}, high, 8'b0}
                        + {26'b0, {10{moving_back_2[axis]}}};

            assign advanced[26 * axis +: 26] = sum[35:10];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            owner_advanced   <= 78'd0;
            partner_advanced <= 78'd0;
        end else begin
            if (step == STEP_SUM_OWNER)
                owner_advanced <= advanced;
            if (step == STEP_SUM_PARTNER)
                partner_advanced <= advanced;
        end
    end

    // Separation: dr, dr_s, dv_s and the far test
    reg  [41:0] scaled_dr;
    reg  [41:0] scaled_dv;
    reg  [2:0]  dr_positive;
    reg  [2:0]  dr_negative;
    reg  [2:0]  far_axis;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : separation_axis
            wire [25:0]        owner_position;
            wire [25:0]        partner_position;
            wire signed [26:0] dr;
            wire [26:0]        dr_rounded;
            wire [17:0]        owner_velocity;
            wire [17:0]        partner_velocity;
            wire signed [18:0] dv;
            wire [18:0]        dv_rounded;
            wire               far;

            assign owner_position   = owner_advanced[26 * axis +: 26];
            assign partner_position = partner_advanced[26 * axis +: 26];
            assign dr = {partner_position[25], partner_position} - {owner_position[25], owner_position};
            assign dr_rounded = dr + (dr[26] ? 27'd127 : 27'd0);
            assign far = (dr >= 27'sd1048576) || (dr <= -27'sd1048576);

            assign owner_velocity   = owner_state[61 - 18 * axis -: 18];
            assign partner_velocity = partner_state[61 - 18 * axis -: 18];
            assign dv = {partner_velocity[17], partner_velocity} - {owner_velocity[17], owner_velocity};
            assign dv_rounded = dv + (dv[18] ? 19'd31 : 19'd0);

            always @(posedge clk) begin
                if (reset) begin
                    scaled_dr[14 * axis +: 14] <= 14'd0;
                    scaled_dv[14 * axis +: 14] <= 14'd0;
                    dr_positive[axis]          <= 1'b0;
                    dr_negative[axis]          <= 1'b0;
                    far_axis[axis]             <= 1'b0;
                end else if (step == STEP_SEPARATION) begin
                    scaled_dr[14 * axis +: 14] <= dr_rounded[20:7];
                    scaled_dv[14 * axis +: 14] <= dv_rounded[18:5];
                    dr_positive[axis]          <= ~dr[26] & (dr != 27'sd0);
                    dr_negative[axis]          <= dr[26];
                    far_axis[axis]             <= far;
                end
            end
        end
    endgenerate

    // Nudge tries: stored positions moved 0 to 3 steps of 512
    reg  [65:0] try_owner;
    reg  [65:0] try_partner;
    reg  [2:0]  move_up;
    reg  [2:0]  move_down;
    reg         toward;
    reg  [41:0] try_dr;
    reg         try_far;

    wire [41:0] try_dr_next;
    wire [2:0]  try_far_axis;
    wire [65:0] try_owner_next;
    wire [65:0] try_partner_next;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : nudge_axis
            wire [21:0] owner_position;
            wire [21:0] partner_position;
            wire [22:0] dr;
            wire [22:0] dr_rounded;
            wire [15:0] dr_scaled;
            wire [21:0] step_up;

            assign owner_position   = try_owner[65 - 22 * axis -: 22];
            assign partner_position = try_partner[65 - 22 * axis -: 22];
            assign dr         = {1'b0, partner_position} - {1'b0, owner_position};
            assign dr_rounded = dr + (dr[22] ? 23'd127 : 23'd0);
            assign dr_scaled  = dr_rounded[22:7];

            // Far when |dr_s| >= 2^13, since its square then exceeds any well2
            assign try_far_axis[axis] = (dr_scaled[15:13] != 3'b000) && (dr_scaled[15:13] != 3'b111);
            assign try_dr_next[14 * axis +: 14] = dr_scaled[13:0];

            assign step_up = move_up[axis] ? 22'd512 : (move_down[axis] ? 22'h3FFE00 : 22'd0);
            assign try_owner_next[65 - 22 * axis -: 22]   = owner_position + step_up;
            assign try_partner_next[65 - 22 * axis -: 22] = partner_position - step_up;
        end
    endgenerate

    // Squarers shared by the first q and the nudge tries
    wire [41:0] square_input;

    assign square_input = (step == STEP_PRODUCTS) ? scaled_dr : try_dr;

    reg  [83:0] dot_terms;
    reg  [83:0] square_terms;
    reg  [38:0] dr_magnitude;
    reg  [2:0]  dr_sign;
    reg         square_far;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : product_axis
            wire signed [13:0] dr_term;
            wire signed [13:0] dv_term;
            wire signed [13:0] square_term;
            wire signed [27:0] dot;
            wire signed [27:0] square;
            wire [13:0]        magnitude;

            assign dr_term     = scaled_dr[14 * axis +: 14];
            assign dv_term     = scaled_dv[14 * axis +: 14];
            assign square_term = square_input[14 * axis +: 14];
            assign dot         = dr_term * dv_term;
            assign square      = square_term * square_term;
            assign magnitude   = dr_term[13] ? (14'd0 - dr_term) : dr_term;

            always @(posedge clk) begin
                if (reset) begin
                    dot_terms[28 * axis +: 28]    <= 28'd0;
                    square_terms[28 * axis +: 28] <= 28'd0;
                    dr_magnitude[13 * axis +: 13] <= 13'd0;
                    dr_sign[axis]                 <= 1'b0;
                end else begin
                    dot_terms[28 * axis +: 28]    <= dot;
                    square_terms[28 * axis +: 28] <= square;
                    if (step == STEP_PRODUCTS) begin
                        dr_magnitude[13 * axis +: 13] <= magnitude[12:0];
                        dr_sign[axis]                 <= dr_term[13];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            try_owner   <= 66'd0;
            try_partner <= 66'd0;
            try_dr      <= 42'd0;
            try_far     <= 1'b0;
            square_far  <= 1'b0;
        end else begin
            if (step == STEP_KIND) begin
                try_owner   <= {owner_advanced[21:0], owner_advanced[47:26], owner_advanced[73:52]};
                try_partner <= {partner_advanced[21:0], partner_advanced[47:26], partner_advanced[73:52]};
            end else if (busy) begin
                try_owner   <= try_owner_next;
                try_partner <= try_partner_next;
            end
            try_dr     <= try_dr_next;
            try_far    <= try_far_axis != 3'b000;
            square_far <= try_far;
        end
    end

    // Sums: b, q and |b|
    wire [29:0] dot_sum;
    wire [27:0] square_sum;

    assign dot_sum = {{2{dot_terms[27]}}, dot_terms[27:0]}
                   + {{2{dot_terms[55]}}, dot_terms[55:28]}
                   + {{2{dot_terms[83]}}, dot_terms[83:56]};
    assign square_sum = square_terms[27:0] + square_terms[55:28] + square_terms[83:56];

    reg  [27:0] b_magnitude;
    reg         b_negative;
    reg  [27:0] q;
    reg  [3:0]  try_pass;

    wire try_inside;

    assign try_inside = (square_sum < {2'b0, well2}) && !square_far;

    always @(posedge clk) begin
        if (reset) begin
            b_magnitude <= 28'd0;
            b_negative  <= 1'b0;
            q           <= 28'd0;
            try_pass    <= 4'd0;
        end else begin
            if (step == STEP_DOTS) begin
                b_magnitude <= dot_sum[29] ? (28'd0 - dot_sum[27:0]) : dot_sum[27:0];
                b_negative  <= dot_sum[29];
                q           <= square_sum;
            end
            if (step >= STEP_TRY_FIRST && step <= STEP_TRY_LAST)
                try_pass <= {try_inside == toward, try_pass[3:1]};
        end
    end

    // Squares of b and 4 * depth * q as partial products
    wire [13:0] b_high;
    wire [13:0] b_low;

    assign b_high = b_magnitude[27:14];
    assign b_low  = b_magnitude[13:0];

    reg  [27:0] b_high_high;
    reg  [27:0] b_high_low;
    reg  [27:0] b_low_low;
    reg  [37:0] depth_q_high;
    reg  [37:0] depth_q_low;
    reg         core_region;
    reg  [29:0] q_triple;

    always @(posedge clk) begin
        if (reset) begin
            b_high_high  <= 28'd0;
            b_high_low   <= 28'd0;
            b_low_low    <= 28'd0;
            depth_q_high <= 38'd0;
            depth_q_low  <= 38'd0;
            core_region  <= 1'b0;
            q_triple     <= 30'd0;
        end else if (step == STEP_SQUARES) begin
            b_high_high  <= b_high * b_high;
            b_high_low   <= b_high * b_low;
            b_low_low    <= b_low * b_low;
            depth_q_high <= depth * q[27:14];
            depth_q_low  <= depth * q[13:0];
            core_region  <= (well2 <= core2) || ({q, 1'b0} <= ({3'b0, core2} + {3'b0, well2}));
            q_triple     <= {2'b0, q} + {1'b0, q, 1'b0};
        end
    end

    // Event kind and the radicand b^2 +- 4 * depth * q
    wire [56:0] b_square;
    wire [56:0] depth_q4;
    wire [56:0] radicand_plus;
    wire [56:0] radicand_minus;
    wire        pair_far;

    assign b_square = {1'b0, b_high_high, 28'b0} + {14'b0, b_high_low, 15'b0} + {29'b0, b_low_low};
    assign depth_q4 = {3'b0, depth_q_high, 16'b0} + {17'b0, depth_q_low, 2'b0};
    assign radicand_plus  = b_square + depth_q4;
    assign radicand_minus = b_square - depth_q4;
    assign pair_far = far_axis != 3'b000;

    reg [2:0] kind_next;

    always @(*) begin
        if (crossing_reg || pair_far)
            kind_next = KIND_NONE;
        else if (core_region)
            kind_next = b_negative ? KIND_CORE : KIND_NONE;
        else if (b_negative)
            kind_next = KIND_CAPTURE;
        else if (!radicand_minus[56])
            kind_next = KIND_ESCAPE;
        else
            kind_next = KIND_BOUNCE_BACK;
    end

    wire kind_toward;

    assign kind_toward = (kind_next == KIND_CAPTURE) || (kind_next == KIND_BOUNCE_BACK);

    always @(posedge clk) begin
        if (reset) begin
            kind      <= KIND_NONE;
            toward    <= 1'b0;
            move_up   <= 3'd0;
            move_down <= 3'd0;
        end else if (step == STEP_KIND) begin
            kind      <= kind_next;
            toward    <= kind_toward;
            move_up   <= kind_toward ? dr_positive : dr_negative;
            move_down <= kind_toward ? dr_negative : dr_positive;
        end
    end

    // Square root of the well event's radicand
    wire [27:0] root;

    commit_isqrt u_isqrt (
        .clk      (clk),
        .reset    (reset),
        .start    (step == STEP_KIND),
        .radicand ((kind_next == KIND_CAPTURE) ? radicand_plus[55:0] : radicand_minus[55:0]),
        .root     (root)
    );

    // Speed change |b - U|, negative only for a core bounce
    reg  [28:0] speed_change;
    reg         speed_negative;

    always @(posedge clk) begin
        if (reset) begin
            speed_change   <= 29'd0;
            speed_negative <= 1'b0;
        end else if (step == STEP_SPEED) begin
            if (kind == KIND_CAPTURE)
                speed_change <= {1'b0, root - b_magnitude};
            else if (kind == KIND_ESCAPE)
                speed_change <= {1'b0, b_magnitude - root};
            else
                speed_change <= {b_magnitude, 1'b0};
            speed_negative <= (kind == KIND_CORE);
        end
    end

    // Impulse numerator |b - U| * |dr_s| * 16, and three divisions by q
    wire [59:0] quotients;
    reg  [2:0]  impulse_negative;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : impulse_axis
            wire [12:0] magnitude;
            wire [27:0] part_high;
            wire [26:0] part_low;
            reg  [27:0] part_high_reg;
            reg  [26:0] part_low_reg;
            wire [45:0] numerator;

            assign magnitude = dr_magnitude[13 * axis +: 13];
            assign part_high = speed_change[28:14] * magnitude;
            assign part_low  = speed_change[13:0] * magnitude;

            always @(posedge clk) begin
                if (reset) begin
                    part_high_reg          <= 28'd0;
                    part_low_reg           <= 27'd0;
                    impulse_negative[axis] <= 1'b0;
                end else if (step == STEP_NUMERATOR) begin
                    part_high_reg          <= part_high;
                    part_low_reg           <= part_low;
                    impulse_negative[axis] <= speed_negative ^ dr_sign[axis];
                end
            end

            assign numerator = {part_high_reg, 18'b0} + {15'b0, part_low_reg, 4'b0};

            commit_divide u_divide (
                .clk            (clk),
                .reset          (reset),
                .start          (step == STEP_DIVIDE),
                .dividend       (numerator),
                .divisor        (q),
                .divisor_triple (q_triple),
                .quotient       (quotients[20 * axis +: 20])
            );
        end
    endgenerate

    // New velocities, saturated to 18 bits
    wire        no_impulse;
    wire [53:0] owner_velocity_next;
    wire [53:0] partner_velocity_next;

    assign no_impulse = (kind == KIND_NONE) || (q == 28'd0);

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : velocity_axis
            wire [19:0]        quotient;
            wire signed [21:0] delta;
            wire [17:0]        owner_velocity;
            wire [17:0]        partner_velocity;
            wire signed [21:0] owner_sum;
            wire signed [21:0] partner_sum;

            assign quotient = quotients[20 * axis +: 20];
            assign delta = no_impulse ? 22'sd0 : (impulse_negative[axis] ? (22'sd0 - {2'b0, quotient}) : {2'b0, quotient});

            assign owner_velocity   = owner_state[61 - 18 * axis -: 18];
            assign partner_velocity = partner_state[61 - 18 * axis -: 18];
            assign owner_sum   = {{4{owner_velocity[17]}}, owner_velocity} + delta;
            assign partner_sum = {{4{partner_velocity[17]}}, partner_velocity} - delta;

            assign owner_velocity_next[53 - 18 * axis -: 18] = (owner_sum > 22'sd131071) ? 18'h1FFFF :
                                                               (owner_sum < -22'sd131072) ? 18'h20000 :
                                                               owner_sum[17:0];
            assign partner_velocity_next[53 - 18 * axis -: 18] = (partner_sum > 22'sd131071) ? 18'h1FFFF :
                                                                 (partner_sum < -22'sd131072) ? 18'h20000 :
                                                                 partner_sum[17:0];
        end
    endgenerate

    // Nudge count: the first try that passes, or 4
    wire        well_event;
    wire [2:0]  nudge_count;
    wire [21:0] nudge_offset;

    assign well_event  = (kind == KIND_CAPTURE) || (kind == KIND_ESCAPE) || (kind == KIND_BOUNCE_BACK);
    assign nudge_count = !well_event ? 3'd0 :
                         try_pass[0] ? 3'd0 :
                         try_pass[1] ? 3'd1 :
                         try_pass[2] ? 3'd2 :
                         try_pass[3] ? 3'd3 : 3'd4;
    assign nudge_offset = {10'b0, nudge_count, 9'b0};

    wire [65:0] owner_position_next;
    wire [65:0] partner_position_next;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : position_axis
            wire [21:0] owner_position;
            wire [21:0] partner_position;
            wire [21:0] offset;

            assign owner_position   = owner_advanced[26 * axis +: 22];
            assign partner_position = partner_advanced[26 * axis +: 22];
            assign offset = move_up[axis] ? nudge_offset : (move_down[axis] ? (22'd0 - nudge_offset) : 22'd0);

            assign owner_position_next[65 - 22 * axis -: 22]   = owner_position + offset;
            assign partner_position_next[65 - 22 * axis -: 22] = partner_position - offset;
        end
    endgenerate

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
        end else if (step == STEP_RESULT) begin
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
