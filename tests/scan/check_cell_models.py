#!/usr/bin/env python3
# Exactness of the simulation cell models against Liberty

import argparse
import itertools
import pathlib
import re
import subprocess
import sys

import liberty_cells

DIGITS = "01x"


def ternary(code, width):
    return [DIGITS[(code // 3 ** index) % 3] for index in range(width)]


def statetable_next(table, inputs, values):
    # Next state of a clock gate's latch while its clock is low, over every resolution
    rows = [row.split(":") for row in table.split(",") if row.strip()]
    results = set()
    unknown = [name for name in inputs if values[name] == "x"]
    for choice in itertools.product("01", repeat=len(unknown)):
        resolved = dict(values)
        resolved.update(zip(unknown, choice))
        for row in rows:
            levels = row[0].split()
            if all(level == "-" or (level == "H") == (resolved[name] == "1")
                   for name, level in zip(inputs, levels)):
                results.add(row[2].strip())
                break
    if results == {"H"}:
        return "1"
    if results == {"L"}:
        return "0"
    return "x"


def plan(cell):
    # Stimulus pins, steps and the expected value of each output for every code
    kind = cell.storage
    if kind is None:
        pins = list(cell.inputs)
        nodes = {pin: liberty_cells.parse_function(cell.functions[pin]) for pin in cell.outputs}

        def expect(values):
            known = {name: int(value) for name, value in values.items() if value != "x"}
            return [str(liberty_cells.exact(nodes[pin], known)) for pin in cell.outputs]
        return "comb", pins, {}, expect
    if kind == "ff":
        clock = cell.attributes["clocked_on"]
        clock_pin = clock.lstrip("!")
        fixed = {pin: "1" for pin in cell.inputs if pin in ("SETN", "RESETN")}
        pins = [pin for pin in cell.inputs if pin != clock_pin and pin not in fixed]
        node = liberty_cells.parse_function(cell.attributes["next_state"])
        fixed[clock_pin] = "1" if clock.startswith("!") else "0"

        def expect(values):
            known = {name: int(value) for name, value in values.items() if value != "x"}
            return [str(liberty_cells.exact(node, known))]
        return "ff", pins, fixed, expect
    if kind == "latch":
        enable = cell.attributes["enable"]
        clock_pin = enable.lstrip("!")
        fixed = {clock_pin: "0" if enable.startswith("!") else "1"}
        pins = [pin for pin in cell.inputs if pin != clock_pin]

        def expect(values):
            return [values[cell.attributes["data_in"]]]
        return "latch", pins, fixed, expect
    if kind == "statetable":
        pins = [pin for pin in cell.inputs if pin != "CLK"]

        def expect(values):
            return [statetable_next(cell.attributes["table"], ["CLK"] + pins, dict(values, CLK="0"))]
        return "gate", pins, {"CLK": "0"}, expect
    raise liberty_cells.LibertyError(f"no plan for {cell.name}")


def bench(entries):
    lines = ["`timescale 1ns/10ps", "module check_cell_models;", "    integer code;", "    integer digit;"]
    for index, (name, cell, (kind, pins, fixed, _)) in enumerate(entries):
        width = max(len(pins), 1)
        lines.append(f"    reg [{width - 1}:0] in{index};")
        lines.append(f"    reg clock{index};")
        lines.append(f"    wire [{len(cell.outputs) - 1}:0] out{index};")
        connections = []
        for position, pin in enumerate(pins):
            connections.append(f".{pin}(in{index}[{position}])")
        for pin, level in fixed.items():
            if kind in ("ff", "gate") and pin in ("CLK",):
                connections.append(f".{pin}(clock{index})")
            else:
                connections.append(f".{pin}(1'b{level})")
        for position, pin in enumerate(cell.outputs):
            connections.append(f".{pin}(out{index}[{position}])")
        lines.append(f"    {name} cell{index} ({', '.join(connections)});")
    lines.append("    initial begin")
    for index, (name, cell, (kind, pins, fixed, _)) in enumerate(entries):
        count = 3 ** len(pins)
        rest = fixed.get("CLK", "0")
        active = "0" if rest == "1" else "1"
        lines.append(f"        clock{index} = 1'b{rest};")
        lines.append(f"        for (code = 0; code < {count}; code = code + 1) begin")
        for position in range(len(pins)):
            lines.append(f"            digit = (code / {3 ** position}) % 3;")
            lines.append(f"            in{index}[{position}] = digit == 0 ? 1'b0 : digit == 1 ? 1'b1 : 1'bx;")
        if kind == "ff":
            lines.append(f"            #1 clock{index} = 1'b{active};")
            lines.append(f"            #1 $display(\"cell {index} %0d %b\", code, out{index});")
            lines.append(f"            clock{index} = 1'b{rest};")
        elif kind == "gate":
            lines.append(f"            #1 clock{index} = 1'b1;")
            lines.append(f"            #1 $display(\"cell {index} %0d %b\", code, out{index});")
            lines.append(f"            clock{index} = 1'b0;")
        else:
            lines.append(f"            #1 $display(\"cell {index} %0d %b\", code, out{index});")
        lines.append("        end")
    lines.append("        $display(\"check_cell_models: done\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", help="cell models as kit_cells.py writes them")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--cells", help="regular expression of the cells to check")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # Pick every Liberty cell that has a model
    library = liberty_cells.read_library()
    text = pathlib.Path(arguments.models).read_text()
    modelled = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    entries = []
    missing = []
    for name in sorted(library):
        if arguments.cells and not re.search(arguments.cells, name):
            continue
        if name not in modelled:
            missing.append(name)
            continue
        entries.append((name, library[name], plan(library[name])))
    print(f"check_cell_models: {len(entries)} cells with models, {len(missing)} without")
    if not entries:
        print("check_cell_models: FAIL no cells to check")
        return 1

    # Simulate every code of every cell
    source = folder / "check_cell_models.v"
    source.write_text(bench(entries))
    program = folder / "check_cell_models.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "check_cell_models",
                               str(source), arguments.models], capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("check_cell_models: FAIL the bench does not compile")
        return 1
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=1800)
    if run.returncode != 0 or "check_cell_models: done" not in run.stdout:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print("check_cell_models: FAIL the bench did not finish")
        return 1

    # Compare with the Liberty functions
    seen = {}
    for line in run.stdout.splitlines():
        match = re.match(r"cell (\d+) (\d+) ([01xz]+)$", line)
        if match:
            seen[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    wrong = {}
    checked = 0
    for index, (name, cell, (kind, pins, fixed, expect)) in enumerate(entries):
        for code in range(3 ** len(pins)):
            values = dict(zip(pins, ternary(code, len(pins))))
            expected = "".join(reversed(expect(values)))
            got = seen.get((index, code))
            checked += 1
            if got is None:
                wrong.setdefault(name, []).append(f"no output for {values}")
            elif got.replace("z", "x") != expected:
                wrong.setdefault(name, []).append(f"{values} gives {got}, Liberty {expected}")
    for name, problems in sorted(wrong.items()):
        print(f"check_cell_models: FAIL {name}: {len(problems)} of {3 ** len(plan(library[name])[1])} "
              f"combinations, first {problems[0]}")
    print(f"check_cell_models: {checked} input combinations of {len(entries)} cells compared, "
          f"{len(wrong)} cells differ from Liberty")
    if wrong:
        return 1
    print("check_cell_models: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
