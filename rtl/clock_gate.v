// Clock gate

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire test_enable,
    output wire gated_clk
);

    // Open the gate in reset so that gated registers see the synchronous reset
    wire gate_enable;

    assign gate_enable = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
