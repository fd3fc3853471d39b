// Commit lane total

module commit_lane_total (
    input  wire [107:0] lane_sum,
    input  wire [107:0] lane_carry,
    output wire [29:0]  total
);

    // Synthesis keeps this module apart and maps it for its own delay.
    // Mapped with the rest of the design, the add was relaxed to the
    // slowest path of the whole netlist, which gave close-2's worst setup.
    assign total = lane_sum[29:0] + lane_carry[29:0]
                 + lane_sum[65:36] + lane_carry[65:36]
                 + lane_sum[101:72] + lane_carry[101:72];

endmodule
