// Cell crossing time of the walked particle

module predict_crossing (
    input  wire        clk,
    input  wire [4:0]  window_log2,
    input  wire [56:0] fraction,
    input  wire [53:0] velocity,
    output reg  [16:0] crossing
);

    // Per-axis stage outputs
    wire [59:0] distance;
    wire [53:0] speed;
    wire [2:0]  never;
    wire [41:0] reciprocal;
    wire [14:0] shift;
    wire [50:0] axis_time;

    reg [59:0] c1_distance;
    reg [53:0] c1_speed;
    reg [2:0]  c1_never;
    reg [59:0] c2_distance;
    reg [41:0] c2_reciprocal;
    reg [14:0] c2_shift;
    reg [2:0]  c2_never;
    reg [80:0] c3_product_high;
    reg [80:0] c3_product_low;
    reg [14:0] c3_shift;
    reg [2:0]  c3_never;
    reg [50:0] c4_axis_time;

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_axis
            wire        [18:0] axis_fraction;
            wire signed [17:0] axis_velocity;

            assign axis_fraction = fraction[19*axis +: 19];
            assign axis_velocity = velocity[18*axis +: 18];

            // Distance to the face ahead and speed
            wire [17:0] magnitude;

            assign magnitude = axis_velocity[17] ? 18'd0 - axis_velocity : axis_velocity;
            assign speed[18*axis +: 18] = magnitude;
            assign distance[20*axis +: 20] = axis_velocity[17] ? {1'b0, axis_fraction} + 20'd1 : 20'h80000 - {1'b0, axis_fraction};
            assign never[axis] = magnitude[17:4] == 14'd0;

            // Find the leading one of the speed
            wire [17:0] c1_axis_speed;
            reg  [4:0]  lead;
            integer     bit_index;

            assign c1_axis_speed = c1_speed[18*axis +: 18];

            always @(*) begin
                lead = 5'd4;
                for (bit_index = 5; bit_index < 18; bit_index = bit_index + 1) begin
                    if (c1_axis_speed[bit_index]) begin
                        lead = bit_index[4:0];
                    end
                end
            end

            // Round the speed down to four bits
            wire [4:0]  low_bits;
            wire [17:0] mantissa_wide;
            wire [3:0]  mantissa;
            reg  [13:0] axis_reciprocal;

            assign low_bits = lead - 5'd3;
            assign mantissa_wide = c1_axis_speed >> low_bits;
            assign mantissa = mantissa_wide[3:0];
            assign shift[5*axis +: 5] = lead + 5'd3;

            // Look up 2^16 / m rounded up, so the time is never early
            always @(*) begin
                case (mantissa[2:0])
                    3'd0: axis_reciprocal = 14'd8192;
                    3'd1: axis_reciprocal = 14'd7282;
                    3'd2: axis_reciprocal = 14'd6554;
                    3'd3: axis_reciprocal = 14'd5958;
                    3'd4: axis_reciprocal = 14'd5462;
                    3'd5: axis_reciprocal = 14'd5042;
                    3'd6: axis_reciprocal = 14'd4682;
                    default: axis_reciprocal = 14'd4370;
                endcase
            end

            assign reciprocal[14*axis +: 14] = axis_reciprocal;

            // Scale, add one tick and saturate
            wire [33:0] product;
            wire [33:0] scaled;

            assign product = {c3_product_high[27*axis +: 27], 7'd0} + {7'd0, c3_product_low[27*axis +: 27]};
            assign scaled = product >> c3_shift[5*axis +: 5];
            assign axis_time[17*axis +: 17] = (c3_never[axis] || (|scaled[33:16])) ? 17'h1ffff : scaled[16:0] + 17'd1;
        end
    endgenerate

    // Pick the earliest axis and the window end
    wire [16:0] window_end;
    wire [16:0] time_x;
    wire [16:0] time_y;
    wire [16:0] time_z;
    wire [16:0] earlier_xy;
    wire [16:0] earlier_zw;

    assign window_end = (window_log2 >= 5'd16) ? 17'h10000 : (17'd1 << window_log2);
    assign time_z = c4_axis_time[16:0];
    assign time_y = c4_axis_time[33:17];
    assign time_x = c4_axis_time[50:34];
    assign earlier_xy = (time_y < time_x) ? time_y : time_x;
    assign earlier_zw = (window_end < time_z) ? window_end : time_z;

    // Pipeline
    always @(posedge clk) begin
        c1_distance <= distance;
        c1_speed <= speed;
        c1_never <= never;

        c2_distance <= c1_distance;
        c2_reciprocal <= reciprocal;
        c2_shift <= shift;
        c2_never <= c1_never;

        c3_product_high[26:0] <= c2_distance[19:0] * c2_reciprocal[13:7];
        c3_product_high[53:27] <= c2_distance[39:20] * c2_reciprocal[27:21];
        c3_product_high[80:54] <= c2_distance[59:40] * c2_reciprocal[41:35];
        c3_product_low[26:0] <= c2_distance[19:0] * c2_reciprocal[6:0];
        c3_product_low[53:27] <= c2_distance[39:20] * c2_reciprocal[20:14];
        c3_product_low[80:54] <= c2_distance[59:40] * c2_reciprocal[34:28];
        c3_shift <= c2_shift;
        c3_never <= c2_never;

        c4_axis_time <= axis_time;

        crossing <= (earlier_zw < earlier_xy) ? earlier_zw : earlier_xy;
    end

endmodule
