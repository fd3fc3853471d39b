// Partner slots of a cell word

module walker_slots (
    input  wire [33:0] word,
    input  wire        read,
    input  wire [8:0]  walked,
    output wire [2:0]  mask
);

    assign mask[0] = read & word[9] & (word[8:0] != walked);
    assign mask[1] = read & word[19] & (word[18:10] != walked);
    assign mask[2] = read & word[29] & (word[28:20] != walked);

endmodule
