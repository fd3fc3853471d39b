#!/usr/bin/env python3
# Simulation copy of the ASAP7 cell models

import argparse
import pathlib
import re
import sys

import liberty_cells

KIT = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["L", "SL"]

# Give flop and latch outputs 20 ps, because the clock tree cells have no
# delay and would otherwise race the data between two flops
OUTPUT_DELAY = "#0.02"


def kit_models(output):
    # Read the RVT models in place
    text = []
    for name in FILES:
        path = KIT / name
        if not path.is_file():
            sys.exit(f"kit_cells: missing kit model {path}")
        print(f"kit_cells: reading {path}")
        body = path.read_text()

        # Drop ifnone paths, which Icarus does not support on edges
        body = "\n".join(line for line in body.splitlines() if "ifnone" not in line)

        if "SEQ" in name:
            body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                  rf"buf {OUTPUT_DELAY} (\1, \2);", body)
            if count == 0:
                sys.exit(f"kit_cells: no flop outputs found in {path}")
            print(f"kit_cells: delayed {count} flop and latch outputs")
        text.append(f"`timescale 1ns/10ps\n{body}\n")

    # Copy every module for the other threshold flavours
    modules = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", "\n".join(text),
                         flags=re.S | re.M)
    if len(modules) < 200:
        sys.exit(f"kit_cells: only {len(modules)} modules found in the kit models")
    for flavour in FLAVOURS:
        text.append("`timescale 1ns/10ps\n")
        for module in modules:
            text.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", module) + "\n")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(text))
    print(f"kit_cells: wrote {len(modules)} cells in {1 + len(FLAVOURS)} flavours to {output}")


def expression(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{expression(node[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(expression(child) for child in node[1:]) + ")"


def storage_block(cell):
    # Two-state behaviour of a flop, latch or clock gate
    lines = []
    if cell.storage == "ff":
        clock = cell.attributes["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        state = liberty_cells.parse_function(cell.attributes["next_state"])
        clear = cell.attributes.get("clear")
        preset = cell.attributes.get("preset")
        events = [edge]
        conditions = []
        for value, text in (("1'b0", clear), ("1'b1", preset)):
            if text:
                match = re.fullmatch(r"!(\w+)", text.strip())
                if not match:
                    sys.exit(f"kit_cells: unparsed set or reset {text!r} of {cell.name}")
                events.append(f"negedge {match.group(1)}")
                conditions.append((f"!{match.group(1)}", value))
        lines.append("    reg state;")
        lines.append(f"    always @({' or '.join(events)}) begin")
        keyword = "if"
        for condition, value in conditions:
            lines.append(f"        {keyword} ({condition})")
            lines.append(f"            state <= {value};")
            keyword = "else if"
        if conditions:
            lines.append("        else")
            lines.append(f"            state <= {expression(state)};")
        else:
            lines.append(f"        state <= {expression(state)};")
        lines.append("    end")
    elif cell.storage == "latch":
        enable = liberty_cells.parse_function(cell.attributes["enable"])
        data = liberty_cells.parse_function(cell.attributes["data_in"])
        lines.append("    reg state;")
        lines.append("    /* verilator lint_off LATCH */")
        lines.append("    always @* begin")
        lines.append(f"        if ({expression(enable)})")
        lines.append(f"            state = {expression(data)};")
        lines.append("    end")
        lines.append("    /* verilator lint_on LATCH */")
    elif cell.storage == "statetable":
        # The ICG table loads ENA or SE while the clock is low
        if "L L L : - : L" not in re.sub(r"\s+", " ", cell.attributes.get("table", "")):
            sys.exit(f"kit_cells: unexpected state table in {cell.name}")
        lines.append("    reg state;")
        lines.append("    /* verilator lint_off LATCH */")
        lines.append("    always @* begin")
        lines.append("        if (!CLK)")
        lines.append("            state = ENA | SE;")
        lines.append("    end")
        lines.append("    /* verilator lint_on LATCH */")
    return lines


def liberty_models(output):
    # Write every cell from its Liberty function, in two-state form for Verilator
    cells = liberty_cells.read_library()
    text = ["`timescale 1ns/1ps\n"]
    written = 0
    for name in sorted(cells):
        cell = cells[name]
        if not cell.outputs:
            continue
        pins = cell.outputs + cell.inputs
        lines = [f"module {name} ({', '.join(pins)});"]
        lines += [f"    output {pin};" for pin in cell.outputs]
        lines += [f"    input {pin};" for pin in cell.inputs]
        lines += storage_block(cell)
        for pin in cell.outputs:
            function = cell.functions.get(pin)
            if function is None:
                sys.exit(f"kit_cells: no function for {name} pin {pin}")
            node = liberty_cells.parse_function(function)
            text_function = expression(node)
            if cell.sequential:
                text_function = re.sub(r"\bI(Q|QN|QNN)\b", "state", text_function)
            lines.append(f"    assign {pin} = {text_function};")
        lines.append("endmodule\n")
        text.append("\n".join(lines) + "\n")
        written += 1

    # Physical cells have no function
    for module in re.findall(r"^module\s+\w+.*?^endmodule", (KIT / "empty.v").read_text(), flags=re.S | re.M):
        text.append(module + "\n")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text))
    print(f"kit_cells: wrote {written} cells from Liberty to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--liberty", action="store_true",
                        help="write two-state models from the Liberty functions, for Verilator")
    arguments = parser.parse_args()
    try:
        if arguments.liberty:
            liberty_models(pathlib.Path(arguments.output))
        else:
            kit_models(pathlib.Path(arguments.output))
    except liberty_cells.LibertyError as error:
        sys.exit(f"kit_cells: {error}")


if __name__ == "__main__":
    main()
