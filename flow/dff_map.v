// Flop mapping

// Map each synchronous reset as its own gate in front of the flop. Folded
// into the next-state logic by Yosys, a reset can leave a register unknown
// in four-state simulation (D = w & ~w with w unknown).

module $_DFF_P_ (input D, input C, output Q);
    wire QN;
    DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));
    \$_NOT_ _TECHMAP_REPLACE_.output_inverter (.A(QN), .Y(Q));
endmodule

module $_SDFF_PP0_ (input D, input C, input R, output Q);
    wire QN;
    wire D_bar;
    wire gated;
    \$_NOT_ _TECHMAP_REPLACE_.data_inverter (.A(D), .Y(D_bar));
    NOR2x1_ASAP7_75t_L _TECHMAP_REPLACE_.reset_gate (.A(D_bar), .B(R), .Y(gated));
    DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(gated), .QN(QN));
    \$_NOT_ _TECHMAP_REPLACE_.output_inverter (.A(QN), .Y(Q));
endmodule

module $_SDFF_PP1_ (input D, input C, input R, output Q);
    wire QN;
    wire gated;
    OR2x2_ASAP7_75t_L _TECHMAP_REPLACE_.reset_gate (.A(D), .B(R), .Y(gated));
    DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(gated), .QN(QN));
    \$_NOT_ _TECHMAP_REPLACE_.output_inverter (.A(QN), .Y(Q));
endmodule

module $_DFF_PN0_ (input D, input C, input R, output Q);
    wire QN;
    DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESETN(R), .SETN(1'b1), .QN(QN));
    \$_NOT_ _TECHMAP_REPLACE_.output_inverter (.A(QN), .Y(Q));
endmodule

module $_DFF_PN1_ (input D, input C, input R, output Q);
    wire QN;
    DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESETN(1'b1), .SETN(R), .QN(QN));
    \$_NOT_ _TECHMAP_REPLACE_.output_inverter (.A(QN), .Y(Q));
endmodule
