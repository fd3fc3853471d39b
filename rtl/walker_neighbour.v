// Neighbour cell of a walk

module walker_neighbour (
    input  wire [2:0] x,
    input  wire [2:0] y,
    input  wire [2:0] z,
    input  wire [4:0] index,
    input  wire       halo,
    output wire [8:0] location,
    output wire       present
);

    // Split the index into offsets, dx fastest, each coded 0 to 2 for -1 to +1
    reg [1:0] code_x;
    reg [1:0] code_y;
    reg [1:0] code_z;

    always @* begin
        case (index)
            5'd0:    {code_z, code_y, code_x} = {2'd0, 2'd0, 2'd0};
            5'd1:    {code_z, code_y, code_x} = {2'd0, 2'd0, 2'd1};
            5'd2:    {code_z, code_y, code_x} = {2'd0, 2'd0, 2'd2};
            5'd3:    {code_z, code_y, code_x} = {2'd0, 2'd1, 2'd0};
            5'd4:    {code_z, code_y, code_x} = {2'd0, 2'd1, 2'd1};
            5'd5:    {code_z, code_y, code_x} = {2'd0, 2'd1, 2'd2};
            5'd6:    {code_z, code_y, code_x} = {2'd0, 2'd2, 2'd0};
            5'd7:    {code_z, code_y, code_x} = {2'd0, 2'd2, 2'd1};
            5'd8:    {code_z, code_y, code_x} = {2'd0, 2'd2, 2'd2};
            5'd9:    {code_z, code_y, code_x} = {2'd1, 2'd0, 2'd0};
            5'd10:   {code_z, code_y, code_x} = {2'd1, 2'd0, 2'd1};
            5'd11:   {code_z, code_y, code_x} = {2'd1, 2'd0, 2'd2};
            5'd12:   {code_z, code_y, code_x} = {2'd1, 2'd1, 2'd0};
            5'd13:   {code_z, code_y, code_x} = {2'd1, 2'd1, 2'd1};
            5'd14:   {code_z, code_y, code_x} = {2'd1, 2'd1, 2'd2};
            5'd15:   {code_z, code_y, code_x} = {2'd1, 2'd2, 2'd0};
            5'd16:   {code_z, code_y, code_x} = {2'd1, 2'd2, 2'd1};
            5'd17:   {code_z, code_y, code_x} = {2'd1, 2'd2, 2'd2};
            5'd18:   {code_z, code_y, code_x} = {2'd2, 2'd0, 2'd0};
            5'd19:   {code_z, code_y, code_x} = {2'd2, 2'd0, 2'd1};
            5'd20:   {code_z, code_y, code_x} = {2'd2, 2'd0, 2'd2};
            5'd21:   {code_z, code_y, code_x} = {2'd2, 2'd1, 2'd0};
            5'd22:   {code_z, code_y, code_x} = {2'd2, 2'd1, 2'd1};
            5'd23:   {code_z, code_y, code_x} = {2'd2, 2'd1, 2'd2};
            5'd24:   {code_z, code_y, code_x} = {2'd2, 2'd2, 2'd0};
            5'd25:   {code_z, code_y, code_x} = {2'd2, 2'd2, 2'd1};
            default: {code_z, code_y, code_x} = {2'd2, 2'd2, 2'd2};
        endcase
    end

    // Offset each axis, giving -1 as 15 and 8 as 8
    wire [3:0] next_x;
    wire [3:0] next_y;
    wire [3:0] next_z;

    assign next_x = {1'b0, x} + {2'b0, code_x} - 4'd1;
    assign next_y = {1'b0, y} + {2'b0, code_y} - 4'd1;
    assign next_z = {1'b0, z} + {2'b0, code_z} - 4'd1;

    assign location = {next_x[2:0], next_y[2:0], next_z[2:0]};

    // Keep cells in the frame, and for a halo walk only local cells
    wire in_frame;
    wire local_x;
    wire local_y;
    wire local_z;

    assign in_frame = ~next_x[3] & ~next_y[3] & ~next_z[3];
    assign local_x  = (next_x[2:0] != 3'd0) & (next_x[2:0] != 3'd7);
    assign local_y  = (next_y[2:0] != 3'd0) & (next_y[2:0] != 3'd7);
    assign local_z  = (next_z[2:0] != 3'd0) & (next_z[2:0] != 3'd7);
    assign present  = in_frame & (~halo | (local_x & local_y & local_z));

endmodule
