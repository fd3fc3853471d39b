#!/usr/bin/env python3
# Simulation copy of the ASAP7 cell models

import pathlib
import re
import sys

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


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: kit_cells.py OUTPUT.v")
    output = pathlib.Path(sys.argv[1])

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


if __name__ == "__main__":
    main()
