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

    // Registered once a cycle from the walk registers; a self pair reads
    // them two cycles after its start item
    wire [59:0] axis_distance;
    wire [41:0] axis_reciprocal;
    wire [11:0] axis_scale;
    wire [2:0]  axis_never;

    genvar axis;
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

            // Leading one of the speed
            reg     [4:0] leading_one;
            integer       bit_index;

            always @(*) begin
                leading_one = 5'd4;
                for (bit_index = 5; bit_index < 18; bit_index = bit_index + 1) begin
                    if (speed[bit_index]) begin
                        leading_one = bit_index[4:0];
                    end
                end
            end

            // Speed rounded down to four bits
            wire [4:0]  low_bits;
            wire [17:0] mantissa_wide;
            reg  [13:0] axis_value;

            assign low_bits = leading_one - 5'd3;
            assign mantissa_wide = speed >> low_bits;

            // Look up 2^16 / m rounded up, so the time is never early
            always @(*) begin
                case (mantissa_wide[2:0])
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
            wire [4:0] axis_shift;

            assign axis_shift = leading_one - 5'd4;
            assign axis_reciprocal[14*axis +: 14] = axis_value;
            assign axis_scale[4*axis +: 4] = axis_shift[3:0];
        end
    endgenerate

    always @(posedge clk) begin
        distance <= axis_distance;
        reciprocal <= axis_reciprocal;
        scale <= axis_scale;
        never <= axis_never;
    end

endmodule
