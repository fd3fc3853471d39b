#!/usr/bin/env python3
# Small scan-stitched netlist for the self-checks

import argparse
import pathlib

FAULTS = ["none", "unbalanced", "crossed", "tied_enable", "through_logic",
          "no_lockup", "skewed", "slvt"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--fault", choices=FAULTS, default="none")
    parser.add_argument("--length", type=int, default=6)
    arguments = parser.parse_args()
    fault = arguments.fault
    flavour = "SL" if fault == "slvt" else "R"

    def cell(name):
        return f"{name}_ASAP7_75t_{flavour}"

    wires = []
    body = []

    def wire(name):
        wires.append(name)
        return name

    def place(master, instance, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        body.append(f"  {cell(master)} {instance} ({connections});")

    # Tie cell and scan enable buffer
    place("TIELOx1", "tie_low", {"L": wire("tie_low_net")})
    place("BUFx4", "scan_enable_buffer", {"A": "scan_enable", "Y": wire("scan_enable_net")})
    place("OR2x2", "test_enable_or", {"A": "test_mode", "B": "scan_enable", "Y": wire("test_enable_net")})

    # Clock leaves, one of them gated and one behind a long buffer chain when skewed
    place("BUFx4", "ring_clk_root", {"A": "ring_clk", "Y": wire("ring_clk_net")})
    place("ICGx1", "clk_gate", {"CLK": "clk", "ENA": "mesh_in_valid", "SE": "test_enable_net",
                                "GCLK": wire("clk_gated_net")})
    leaf = ["clk", "clk", "clk_gated_net"]
    if fault == "skewed":
        previous = "clk"
        for stage in range(8):
            net = wire(f"clk_deep_{stage}")
            place("BUFx2", f"clk_deep_buffer_{stage}", {"A": previous, "Y": net})
            previous = net
        leaf[1] = previous

    # Sixteen chains with buffers, inverters and lockup latches on the way
    for chain in range(16):
        length = arguments.length + (2 if fault == "unbalanced" and chain == 5 else 0)
        ring_flops = 2 if chain < 4 else 0
        source = f"scan_in[{chain}]"
        outputs = []
        for index in range(length):
            link = source
            if (chain + index) % 4 == 1:
                link = wire(f"\\chain[{chain}].hold[{index}] ")
                place("HB1xp67", f"\\chain[{chain}].hold_buffer[{index}] ", {"A": source, "Y": link})
            elif (chain + index) % 5 == 2:
                link = wire(f"chain{chain}_inverted{index}")
                place("INVx1", f"chain{chain}_inverter{index}", {"A": source, "Y": link})
            if fault == "through_logic" and chain == 9 and index == 3:
                gated = wire("chain9_logic")
                place("NAND2xp5", "chain9_nand", {"A": link, "B": "mesh_in_data[0]", "Y": gated})
                link = gated
            if fault == "crossed" and chain == 3 and index == 3:
                link = "chain4_q2"
            if index == ring_flops and ring_flops and fault != "no_lockup":
                latched = wire(f"chain{chain}_lockup")
                place("DLLx1", f"chain{chain}_lockup_latch", {"D": link, "CLK": "ring_clk_net", "Q": latched})
                link = latched
            clock = "ring_clk_net" if index < ring_flops else leaf[(chain + index) % 3]
            enable = "tie_low_net" if fault == "tied_enable" and chain == 7 and index == 2 else "scan_enable_net"
            output = wire(f"chain{chain}_q{index}")
            place("SDFHx1", f"\\chain[{chain}].flop[{index}] ",
                  {"D": f"mesh_in_data[{(chain * 8 + index) % 128}]", "SE": enable, "SI": link,
                   "CLK": clock, "QN": output})
            outputs.append(output)
            source = output
        if chain % 2:
            place("INVx1", f"scan_out_inverter{chain}", {"A": source, "Y": wire(f"scan_out_net{chain}")})
        else:
            place("BUFx2", f"scan_out_buffer{chain}", {"A": source, "Y": wire(f"scan_out_net{chain}")})
        body.append(f"  assign scan_out[{chain}] = scan_out_net{chain};")

    # One register file on the ring clock
    wires.append("[45:0] queue_data")
    body.append("  fakeregfile_32x46 queue_memory (.rclk(ring_clk), .ren_in(mesh_in_valid), .raddr_in(mesh_in_data[4:0]), "
                ".rdata_out(queue_data), .wclk(ring_clk), .wen_in(mesh_in_valid), .waddr_in(mesh_in_data[9:5]), "
                ".wdata_in(mesh_in_data[55:10]), .wmask_in(mesh_in_data[101:56]));")

    # Remaining outputs tied low
    for port, width in [("ring_out_valid", 1), ("ring_out_data", 32), ("mesh_in_ready", 1),
                        ("mesh_out_valid", 1), ("mesh_out_data", 128)]:
        for bit in range(width):
            target = f"{port}[{bit}]" if width > 1 else port
            body.append(f"  assign {target} = tie_low_net;")

    ports = """  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input ring_in_valid;
  input [31:0] ring_in_data;
  output ring_out_valid;
  output [31:0] ring_out_data;
  input mesh_in_valid;
  output mesh_in_ready;
  input [127:0] mesh_in_data;
  output mesh_out_valid;
  input mesh_out_ready;
  output [127:0] mesh_out_data;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input scan_enable;
  input test_mode;
"""
    names = ("clk, rst_n, ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, "
             "mesh_in_valid, mesh_in_ready, mesh_in_data, mesh_out_valid, mesh_out_ready, mesh_out_data, "
             "scan_in, scan_out, scan_enable, test_mode")
    text = [f"module dmd_engine ({names});", ports]
    text += [f"  wire {name};" for name in wires]
    text += body
    text.append("endmodule")
    path = pathlib.Path(arguments.output)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")
    print(f"make_fixture: wrote {path} ({len(body)} statements, fault {fault})")


if __name__ == "__main__":
    main()
