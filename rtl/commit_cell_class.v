// Cell class of a position

module commit_cell_class (
    input  wire [65:0] position,
    output wire        halo_cell,
    output wire        border
);

    wire [2:0] cell_x;
    wire [2:0] cell_y;
    wire [2:0] cell_z;

    assign cell_x = position[65:63];
    assign cell_y = position[43:41];
    assign cell_z = position[21:19];

    // Halo cells have index 0 or 7 on some axis, border cells 1 or 6
    wire [2:0] edge_index;
    wire [2:0] inner_index;

    assign edge_index[0]  = (cell_x == 3'd0) || (cell_x == 3'd7);
    assign edge_index[1]  = (cell_y == 3'd0) || (cell_y == 3'd7);
    assign edge_index[2]  = (cell_z == 3'd0) || (cell_z == 3'd7);
    assign inner_index[0] = (cell_x == 3'd1) || (cell_x == 3'd6);
    assign inner_index[1] = (cell_y == 3'd1) || (cell_y == 3'd6);
    assign inner_index[2] = (cell_z == 3'd1) || (cell_z == 3'd6);

    assign halo_cell = edge_index != 3'b000;
    assign border    = !halo_cell && (inner_index != 3'b000);

endmodule
