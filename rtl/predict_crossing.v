// Per-axis terms of the walked particle's cell crossing

module predict_crossing (
    input  wire        clk,
    input  wire [56:0] fraction,
    input  wire [53:0] velocity,
    output reg  [59:0] distance,
    output reg  [41:0] reciprocal,
    output reg  [11:0] scale,
    output reg  [2:0]  never
);

    // Registered every cycle from the walk registers. A self pair that
    // directly follows its start item reads them in its S1 cycle, the first
    // cycle in which they hold the new walk's values
    wire [59:0] axis_distance;
    wire [41:0] axis_reciprocal;
    wire [11:0] axis_scale;
    wire [2:0]  axis_never;

    genvar axis;
    genvar bit_index;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_axis
            wire        [18:0] axis_fraction;
            wire signed [17:0] axis_velocity;

            assign axis_fraction = fraction[19*axis +: 19];
            assign axis_velocity = velocity[18*axis +: 18];

            // Distance to the face ahead and speed
            wire [17:0] speed;

            assign speed = axis_velocity[17] ? 18'd0 - axis_velocity : axis_velocity;
            assign axis_distance[20*axis +: 20] = axis_velocity[17] ? {1'b0, axis_fraction} + 20'd1 : 20'h80000 - {1'b0, axis_fraction};
            assign axis_never[axis] = speed[17:4] == 14'd0;

            // Leading one of the speed as a one-hot vector over bits 4 to 17,
            // bit 4 standing for every speed below 32
            wire [17:4] leading;
            wire [17:4] above;

            assign above[17] = 1'b0;
            assign leading[4] = ~above[4];

            for (bit_index = 5; bit_index < 18; bit_index = bit_index + 1) begin : gen_leading
                assign above[bit_index-1] = above[bit_index] | speed[bit_index];
                assign leading[bit_index] = speed[bit_index] & ~above[bit_index];
            end

            // The three bits below the leading one, and its place less four
            reg     [2:0]  mantissa;
            reg     [3:0]  axis_shift;
            reg     [13:0] axis_value;
            integer        place;
            integer        shift;

            always @(*) begin
                mantissa = 3'd0;
                axis_shift = 4'd0;
                for (place = 4; place < 18; place = place + 1) begin
                    shift = place - 4;
                    if (leading[place]) begin
                        mantissa = mantissa | speed[place-1 -: 3];
                        axis_shift = axis_shift | shift[3:0];
                    end
                end
            end

            // Look up 2^16 / m rounded up, so the time is never early
            always @(*) begin
                case (mantissa)
                    3'd0: axis_value = 14'd8192;
                    3'd1: axis_value = 14'd7282;
                    3'd2: axis_value = 14'd6554;
                    3'd3: axis_value = 14'd5958;
                    3'd4: axis_value = 14'd5462;
                    3'd5: axis_value = 14'd5042;
                    3'd6: axis_value = 14'd4682;
                    default: axis_value = 14'd4370;
                endcase
            end

            // Shift of the product beyond its first 7 bits
            assign axis_reciprocal[14*axis +: 14] = axis_value;
            assign axis_scale[4*axis +: 4] = axis_shift;
        end
    endgenerate

    always @(posedge clk) begin
        distance <= axis_distance;
        reciprocal <= axis_reciprocal;
        scale <= axis_scale;
        never <= axis_never;
    end

endmodule
