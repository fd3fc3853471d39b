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

    // Cycle count from the owner's read (step 0) to the result (step 27);
    // three multiplier lanes take turns through the steps
    localparam STEP_TICKS_OWNER     = 5'd2;
    localparam STEP_ADVANCE_OWNER   = 5'd3;
    localparam STEP_ADVANCE_PARTNER = 5'd4;
    localparam STEP_SUM_PARTNER     = 5'd5;
    localparam STEP_SEPARATION      = 5'd6;
    localparam STEP_SQUARES         = 5'd7;
    localparam STEP_DOTS            = 5'd8;
    localparam STEP_DEPTH           = 5'd9;
    localparam STEP_B_HIGH          = 5'd10;
    localparam STEP_B_LOW           = 5'd11;
    localparam STEP_KIND            = 5'd12;
    localparam STEP_SPEED_LOW       = 5'd13;
    localparam STEP_SPEED_HIGH      = 5'd14;
    localparam STEP_SPEED_SUM       = 5'd15;
    localparam STEP_TRY_ONE         = 5'd15;
    localparam STEP_TRY_TWO         = 5'd16;
    localparam STEP_TRY_THREE       = 5'd17;
    localparam STEP_ROOT_HIGH       = 5'd18;
    localparam STEP_ROOT_SUM        = 5'd19;
    localparam STEP_ROOT_LOW        = 5'd20;
    localparam STEP_DIVIDE          = 5'd21;
    localparam STEP_RESULT          = 5'd27;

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

    // Elapsed ticks, limited to 16 bits
    wire [31:0] advance_time;
    wire [23:0] elapsed;
    reg  [15:0] ticks;

    assign advance_time = (step == STEP_TICKS_OWNER) ? owner_time : partner_time;
    assign elapsed      = time_reg - advance_time[31:8];

    always @(posedge clk) begin
        if (reset)
            ticks <= 16'd0;
        else
            ticks <= (elapsed[23:16] != 8'd0) ? 16'hFFFF : elapsed[15:0];
    end

    // Registers that feed the lanes
    reg  [41:0] scaled_dr;
    reg  [41:0] scaled_dv;
    reg  [38:0] dr_magnitude;
    reg  [2:0]  dr_sign;
    reg  [27:0] q;
    reg  [27:0] b_magnitude;
    reg         b_negative;
    reg  [41:0] try_dr;
    wire [27:0] root;

    // Shared multiplier lanes: operands by step
    wire [104:0] lane_product;

    // High depth half, negated unless the radicand is b^2 + 4 * depth * q
    wire [17:0] depth_high_term;

    assign depth_high_term = b_negative ? {6'd0, depth[23:12]} : (18'd0 - {6'd0, depth[23:12]});

    // Impulse terms: capture root - |b|, escape |b| - root, else 2|b|
    wire        kind_capture;
    wire        kind_escape;

    assign kind_capture = (kind == KIND_CAPTURE);
    assign kind_escape  = (kind == KIND_ESCAPE);

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : lane
            wire [17:0] owner_velocity;
            wire [17:0] partner_velocity;
            wire [17:0] dr_term;
            wire [16:0] dr_right;
            wire [16:0] dv_right;
            wire [17:0] try_term;
            wire [16:0] try_right;
            wire [17:0] magnitude;
            wire [17:0] speed_left;
            wire [17:0] root_left;

            assign owner_velocity   = owner_state[61 - 18 * axis -: 18];
            assign partner_velocity = partner_state[61 - 18 * axis -: 18];
            assign dr_term    = {{4{scaled_dr[14 * axis + 13]}}, scaled_dr[14 * axis +: 14]};
            assign dr_right   = {{3{scaled_dr[14 * axis + 13]}}, scaled_dr[14 * axis +: 14]};
            assign dv_right   = {{3{scaled_dv[14 * axis + 13]}}, scaled_dv[14 * axis +: 14]};
            assign try_term   = {{4{try_dr[14 * axis + 13]}}, try_dr[14 * axis +: 14]};
            assign try_right  = {{3{try_dr[14 * axis + 13]}}, try_dr[14 * axis +: 14]};
            assign magnitude  = {5'd0, dr_magnitude[13 * axis +: 13]};
            assign speed_left = kind_capture ? (18'd0 - magnitude) : (kind_escape ? magnitude : {magnitude[16:0], 1'b0});
            assign root_left  = kind_capture ? magnitude : (kind_escape ? (18'd0 - magnitude) : 18'd0);

            // Radicand products by lane
            wire [17:0] depth_left;
            wire [16:0] depth_right;
            wire [17:0] square_left;
            wire [16:0] square_right;
            wire [17:0] last_left;
            wire [16:0] last_right;

            assign depth_left   = (axis == 2) ? {6'd0, depth[23:12]} : {6'd0, depth[11:0]};
            assign depth_right  = (axis == 1) ? {3'd0, q[27:14]} : {3'd0, q[13:0]};
            assign square_left  = (axis == 0) ? depth_high_term : {4'd0, b_magnitude[27:14]};
            assign square_right = (axis == 0) ? {3'd0, q[27:14]} : ((axis == 1) ? {3'd0, b_magnitude[27:14]} : {3'd0, b_magnitude[13:0]});
            assign last_left    = (axis == 0) ? {4'd0, b_magnitude[13:0]} : 18'd0;
            assign last_right   = (axis == 0) ? {3'd0, b_magnitude[13:0]} : 17'd0;

            reg [17:0] left;
            reg [16:0] right;

            always @(*) begin
                case (step)
                    STEP_ADVANCE_OWNER: begin
                        left  = owner_velocity;
                        right = {1'b0, ticks};
                    end
                    STEP_ADVANCE_PARTNER: begin
                        left  = partner_velocity;
                        right = {1'b0, ticks};
                    end
                    STEP_SQUARES: begin
                        left  = dr_term;
                        right = dr_right;
                    end
                    STEP_DOTS: begin
                        left  = dr_term;
                        right = dv_right;
                    end
                    STEP_DEPTH: begin
                        left  = depth_left;
                        right = depth_right;
                    end
                    STEP_B_HIGH: begin
                        left  = square_left;
                        right = square_right;
                    end
                    STEP_B_LOW: begin
                        left  = last_left;
                        right = last_right;
                    end
                    STEP_KIND, STEP_TRY_ONE, STEP_TRY_TWO, STEP_TRY_THREE: begin
                        left  = try_term;
                        right = try_right;
                    end
                    STEP_SPEED_LOW: begin
                        left  = speed_left;
                        right = {3'd0, b_magnitude[13:0]};
                    end
                    STEP_SPEED_HIGH: begin
                        left  = speed_left;
                        right = {3'd0, b_magnitude[27:14]};
                    end
                    STEP_ROOT_HIGH: begin
                        left  = root_left;
                        right = {1'b0, root[19:4]};
                    end
                    STEP_ROOT_LOW: begin
                        left  = root_left;
                        right = {5'd0, root[11:0]};
                    end
                    default: begin
                        left  = 18'd0;
                        right = 17'd0;
                    end
                endcase
            end

            commit_dp_multiply u_multiply (
                .clk          (clk),
                .reset        (reset),
                .multiplicand (left),
                .multiplier   (right),
                .product      (lane_product[35 * axis +: 35])
            );
        end
    endgenerate

    wire [34:0] product_0;
    wire [34:0] product_1;
    wire [34:0] product_2;

    assign product_0 = lane_product[34:0];
    assign product_1 = lane_product[69:35];
    assign product_2 = lane_product[104:70];

    // Advance: P = p + trunc0(v * dt / 2^10) in 26 bits, owner then partner
    wire [127:0] advance_state;
    wire [77:0]  advanced;

    assign advance_state = (step == STEP_ADVANCE_PARTNER) ? owner_state : partner_state;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : advance_axis
            wire [34:0] product;
            wire [35:0] sum;

            // A negative product is rounded toward zero by a bias of 1023
            assign product = lane_product[35 * axis +: 35];
            assign sum = {4'b0, advance_state[127 - 22 * axis -: 22], 10'b0}
                       + {product[34], product}
                       + {26'b0, {10{product[34]}}};

            assign advanced[26 * axis +: 26] = sum[35:10];
        end
    endgenerate

    reg  [77:0] owner_advanced;
    reg  [77:0] partner_advanced;

    always @(posedge clk) begin
        if (reset) begin
            owner_advanced   <= 78'd0;
            partner_advanced <= 78'd0;
        end else begin
            if (step == STEP_ADVANCE_PARTNER)
                owner_advanced <= advanced;
            if (step == STEP_SUM_PARTNER)
                partner_advanced <= advanced;
        end
    end

    // Separation: dr, dr_s, dv_s and the far test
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
            wire [13:0]        dr_term;
            wire [13:0]        magnitude;

            assign owner_position   = owner_advanced[26 * axis +: 26];
            assign partner_position = partner_advanced[26 * axis +: 26];
            assign dr = {partner_position[25], partner_position} - {owner_position[25], owner_position};
            assign dr_rounded = dr + (dr[26] ? 27'd127 : 27'd0);
            assign far = (dr >= 27'sd1048576) || (dr <= -27'sd1048576);

            assign owner_velocity   = owner_state[61 - 18 * axis -: 18];
            assign partner_velocity = partner_state[61 - 18 * axis -: 18];
            assign dv = {partner_velocity[17], partner_velocity} - {owner_velocity[17], owner_velocity};
            assign dv_rounded = dv + (dv[18] ? 19'd31 : 19'd0);

            assign dr_term   = scaled_dr[14 * axis +: 14];
            assign magnitude = dr_term[13] ? (14'd0 - dr_term) : dr_term;

            always @(posedge clk) begin
                if (reset) begin
                    scaled_dr[14 * axis +: 14]    <= 14'd0;
                    scaled_dv[14 * axis +: 14]    <= 14'd0;
                    dr_positive[axis]             <= 1'b0;
                    dr_negative[axis]             <= 1'b0;
                    far_axis[axis]                <= 1'b0;
                    dr_magnitude[13 * axis +: 13] <= 13'd0;
                    dr_sign[axis]                 <= 1'b0;
                end else begin
                    if (step == STEP_SEPARATION) begin
                        scaled_dr[14 * axis +: 14] <= dr_rounded[20:7];
                        scaled_dv[14 * axis +: 14] <= dv_rounded[18:5];
                        dr_positive[axis]          <= ~dr[26] & (dr != 27'sd0);
                        dr_negative[axis]          <= dr[26];
                        far_axis[axis]             <= far;
                    end
                    if (step == STEP_SQUARES) begin
                        dr_magnitude[13 * axis +: 13] <= magnitude[12:0];
                        dr_sign[axis]                 <= dr_term[13];
                    end
                end
            end
        end
    endgenerate

    // Sums of the lane products: q, then b
    wire [27:0] square_sum;
    wire [29:0] dot_sum;

    assign square_sum = product_0[27:0] + product_1[27:0] + product_2[27:0];
    assign dot_sum    = product_0[29:0] + product_1[29:0] + product_2[29:0];

    reg  [29:0] q_triple;
    reg         core_region;

    always @(posedge clk) begin
        if (reset) begin
            q           <= 28'd0;
            b_magnitude <= 28'd0;
            b_negative  <= 1'b0;
            q_triple    <= 30'd0;
            core_region <= 1'b0;
        end else begin
            if (step == STEP_DOTS)
                q <= square_sum;
            if (step == STEP_DEPTH) begin
                b_magnitude <= dot_sum[29] ? (28'd0 - dot_sum[27:0]) : dot_sum[27:0];
                b_negative  <= dot_sum[29];
                q_triple    <= {2'b0, q} + {1'b0, q, 1'b0};
                core_region <= (well2 <= core2) || ({q, 1'b0} <= ({3'b0, core2} + {3'b0, well2}));
            end
        end
    end

    // Radicand b^2 + 4 * depth * q for b < 0, else b^2 - 4 * depth * q
    wire [57:0] extended_0;
    wire [57:0] extended_1;
    wire [57:0] extended_2;
    wire [57:0] radicand;
    reg  [57:0] radicand_sum;

    assign extended_0 = {{23{product_0[34]}}, product_0};
    assign extended_1 = {{23{product_1[34]}}, product_1};
    assign extended_2 = {{23{product_2[34]}}, product_2};
    assign radicand   = radicand_sum + extended_0;

    // The first depth products come before the sign of b, so negate them here
    wire        flip;
    wire [57:0] depth_term_0;
    wire [57:0] depth_term_1;
    wire [57:0] depth_term_2;

    assign flip         = ~b_negative;
    assign depth_term_0 = {extended_0[55:0], 2'b0} ^ {58{flip}};
    assign depth_term_1 = {extended_1[41:0], 16'b0} ^ {58{flip}};
    assign depth_term_2 = {extended_2[43:0], 14'b0} ^ {58{flip}};

    always @(posedge clk) begin
        if (reset)
            radicand_sum <= 58'd0;
        else if (step == STEP_B_HIGH)
            radicand_sum <= depth_term_0 + depth_term_1 + depth_term_2 + {56'd0, flip, flip};
        else if (step == STEP_B_LOW)
            radicand_sum <= radicand_sum + {extended_0[29:0], 28'b0} + {extended_1[29:0], 28'b0} + {extended_2[42:0], 15'b0};
    end

    // Event kind
    wire       pair_far;
    reg  [2:0] kind_next;

    assign pair_far = far_axis != 3'b000;

    always @(*) begin
        if (crossing_reg || pair_far)
            kind_next = KIND_NONE;
        else if (core_region)
            kind_next = b_negative ? KIND_CORE : KIND_NONE;
        else if (b_negative)
            kind_next = KIND_CAPTURE;
        else if (!radicand[57])
            kind_next = KIND_ESCAPE;
        else
            kind_next = KIND_BOUNCE_BACK;
    end

    wire kind_toward;

    assign kind_toward = (kind_next == KIND_CAPTURE) || (kind_next == KIND_BOUNCE_BACK);

    reg  [2:0] move_up;
    reg  [2:0] move_down;
    reg        toward;

    always @(posedge clk) begin
        if (reset) begin
            kind  <= KIND_NONE;
            toward    <= 1'b0;
            move_up   <= 3'd0;
            move_down <= 3'd0;
        end else if (step == STEP_KIND) begin
            kind  <= kind_next;
            toward    <= kind_toward;
            move_up   <= kind_toward ? dr_positive : dr_negative;
            move_down <= kind_toward ? dr_negative : dr_positive;
        end
    end

    // Square root of the well event's radicand
    commit_isqrt u_isqrt (
        .clk      (clk),
        .reset    (reset),
        .start    (step == STEP_KIND),
        .radicand (radicand[55:0]),
        .root     (root)
    );

    // Nudge tries: stored positions moved 0 to 3 steps of 512
    reg  [65:0] try_owner;
    reg  [65:0] try_partner;
    reg         try_far;
    reg         square_far;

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

    wire       try_inside;
    wire       try_compare;
    reg  [3:0] try_pass;

    assign try_inside  = (square_sum < {2'b0, well2}) && !square_far;
    assign try_compare = (step == STEP_SPEED_LOW) || (step == STEP_TRY_TWO) || (step == STEP_TRY_THREE) || (step == STEP_ROOT_HIGH);

    always @(posedge clk) begin
        if (reset) begin
            try_owner   <= 66'd0;
            try_partner <= 66'd0;
            try_dr      <= 42'd0;
            try_far     <= 1'b0;
            square_far  <= 1'b0;
            try_pass    <= 4'd0;
        end else begin
            if (step == STEP_B_HIGH) begin
                try_owner   <= {owner_advanced[21:0], owner_advanced[47:26], owner_advanced[73:52]};
                try_partner <= {partner_advanced[21:0], partner_advanced[47:26], partner_advanced[73:52]};
            end else if ((step == STEP_SPEED_LOW) || (step == STEP_SPEED_HIGH) || (step == STEP_SPEED_SUM)) begin
                try_owner   <= try_owner_next;
                try_partner <= try_partner_next;
            end
            try_dr     <= try_dr_next;
            try_far    <= try_far_axis != 3'b000;
            square_far <= try_far;
            if (try_compare)
                try_pass <= {try_inside == toward, try_pass[3:1]};
        end
    end

    // Impulse numerators |b - U| * |dr_s| * 16, and three divisions by q
    wire [59:0] quotients;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : impulse_axis
            wire [34:0] product;
            wire [43:0] extended;
            wire [43:0] numerator;
            reg  [43:0] speed_sum;

            assign product   = lane_product[35 * axis +: 35];
            assign extended  = {{9{product[34]}}, product};
            assign numerator = speed_sum + extended;

            always @(posedge clk) begin
                if (reset)
                    speed_sum <= 44'd0;
                else if (step == STEP_SPEED_HIGH)
                    speed_sum <= extended;
                else if (step == STEP_SPEED_SUM)
                    speed_sum <= speed_sum + {extended[29:0], 14'b0};
                else if (step == STEP_ROOT_SUM)
                    speed_sum <= speed_sum + {extended[31:0], 12'b0};
            end

            commit_divide u_divide (
                .clk            (clk),
                .reset          (reset),
                .start          (step == STEP_DIVIDE),
                .dividend       ({numerator[41:0], 4'b0}),
                .divisor        (q),
                .divisor_triple (q_triple),
                .quotient       (quotients[20 * axis +: 20])
            );
        end
    endgenerate

    // New velocities, saturated to 18 bits
    wire        no_impulse;
    wire        speed_negative;
    wire [53:0] owner_velocity_next;
    wire [53:0] partner_velocity_next;

    assign no_impulse     = (kind == KIND_NONE) || (q == 28'd0);
    assign speed_negative = (kind == KIND_CORE);

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : velocity_axis
            wire [19:0]        quotient;
            wire               negative;
            wire signed [21:0] delta;
            wire [17:0]        owner_velocity;
            wire [17:0]        partner_velocity;
            wire signed [21:0] owner_sum;
            wire signed [21:0] partner_sum;

            assign quotient = quotients[20 * axis +: 20];
            assign negative = speed_negative ^ dr_sign[axis];
            assign delta = no_impulse ? 22'sd0 : (negative ? (22'sd0 - {2'b0, quotient}) : {2'b0, quotient});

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
