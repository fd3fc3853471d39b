#!/usr/bin/env python3
# Cone of an unknown net in a netlist simulation

import argparse
import collections
import itertools
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan"))
import liberty_cells  # noqa: E402
import trace_chains  # noqa: E402

# Flop and latch outputs change this long after their clock edge (kit_cells.py)
OUTPUT_DELAY = 20.0
LEAF_LIMIT = 18


def read_dump(path):
    # Every change of every bit net in the dump, in picoseconds
    codes = collections.defaultdict(list)
    history = collections.defaultdict(list)
    scale = None
    body = False
    time = 0.0
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not body:
                if words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 1 else next(lines).strip()
                    text = text.replace("$end", "").strip()
                    number = int("".join(character for character in text if character.isdigit()))
                    unit = text.lstrip("0123456789 ")
                    scale = number * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[unit]
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    bits = [name]
                    if len(words) > 6 and words[5].startswith("["):
                        msb, lsb = (int(part) for part in words[5].strip("[]").split(":"))
                        step = -1 if msb >= lsb else 1
                        bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                    elif width != 1:
                        raise SystemExit(f"x_cone: unparsed declaration {line.strip()}")
                    codes[code].append(bits)
                elif words[0] == "$enddefinitions":
                    if scale is None:
                        raise SystemExit(f"x_cone: no timescale in {path}")
                    body = True
                continue
            head = words[0]
            if head[0] == "#":
                time = int(head[1:]) * scale
                continue
            if head[0] == "$":
                continue
            if head[0] in "bB":
                value, code = head[1:].lower(), words[1]
            elif head[0] in "01xXzZ":
                value, code = head[0].lower(), head[1:]
            else:
                raise SystemExit(f"x_cone: unparsed line {line.strip()}")
            for bits in codes.get(code, []):
                padded = value.rjust(len(bits), "x" if value[0] in "xz" else "0")
                for bit, digit in zip(bits, padded):
                    changes = history[bit]
                    if changes and changes[-1][0] == time:
                        changes[-1] = (time, digit)
                    else:
                        changes.append((time, digit))
    if not history:
        raise SystemExit(f"x_cone: no values in {path}")
    return history


def relevant(node, values):
    # Unknown inputs whose value can change the function, given the known ones
    unknown = [pin for pin in liberty_cells.variables(node) if values.get(pin) not in ("0", "1")]
    known = {pin: int(values[pin]) for pin in liberty_cells.variables(node) if values.get(pin) in ("0", "1")}
    found = []
    for pin in unknown:
        others = [other for other in unknown if other != pin]
        for choice in itertools.product((0, 1), repeat=len(others)):
            assigned = dict(known, **dict(zip(others, choice)))
            if liberty_cells.evaluate(node, dict(assigned, **{pin: 0})) != \
                    liberty_cells.evaluate(node, dict(assigned, **{pin: 1})):
                found.append(pin)
                break
    return found


class Cone:
    def __init__(self, netlist, cells, outputs, history):
        self.netlist = netlist
        self.cells = cells
        self.history = history
        self.functions = {}
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            for pin in outputs.get(master, ()):
                for bit in pins.get(pin, []):
                    self.drivers[bit] = (name, pin)

    def resolve(self, net):
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
        return net

    def value(self, net, time):
        net = self.resolve(net)
        if net.startswith("constant"):
            return net[-1]
        result = "?"
        for moment, digit in self.history.get(net, []):
            if moment > time:
                break
            result = digit
        return result

    def cell(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return None, None, None
        master, pins = self.netlist.instances[driver[0]]
        return driver, self.cells.get(master), pins

    def inputs(self, cell, pins):
        return {pin: self.resolve(pins[pin][0]) for pin in cell.inputs if pins.get(pin)}

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = liberty_cells.parse_function(cell.functions[pin])
        return self.functions[key]

    def storage(self):
        # Output nets of every flop, latch and clock gate
        for net, (name, pin) in self.drivers.items():
            cell = self.cells.get(self.netlist.instances[name][0])
            if cell is not None and cell.sequential:
                yield net, name

    def walk(self, starts, time, depth_limit=400):
        # Follow unknown nets back to storage cells, macros and ports
        found = {"storage": {}, "sources": collections.Counter(), "pessimistic": [], "unseen": set()}
        parent = {}
        queue = collections.deque((self.resolve(net), 0, None) for net in starts)
        while queue:
            net, depth, via = queue.popleft()
            if net in parent or depth > depth_limit:
                continue
            parent[net] = via
            state = self.value(net, time)
            if state == "?":
                found["unseen"].add(net)
                continue
            if state not in ("x", "z"):
                continue
            if net in self.netlist.inputs:
                found["sources"][f"input {net}"] += 1
                continue
            driver, cell, pins = self.cell(net)
            if driver is None:
                found["sources"][f"undriven {net}"] += 1
                continue
            if cell is None:
                found["sources"][f"macro {self.netlist.instances[driver[0]][0]}"] += 1
                continue
            connected = self.inputs(cell, pins)
            values = {pin: self.value(bit, time) for pin, bit in connected.items()}
            master = self.netlist.instances[driver[0]][0]
            if cell.sequential:
                found["storage"][driver[0]] = (master, net, values, depth)
                node = self.next_state(cell)
            else:
                node = self.function(cell, driver[1])
                known = {pin: int(digit) for pin, digit in values.items() if digit in "01"}
                result = liberty_cells.exact(node, known)
                if result != "x":
                    found["pessimistic"].append((driver[0], master, net, result, values))
                    continue
            for pin in relevant(node, values):
                queue.append((connected[pin], depth + 1, net))
        return found

    def next_state(self, cell):
        # Function that a storage cell loads while it is clocked or open
        if cell.storage == "ff":
            return liberty_cells.parse_function(cell.attributes["next_state"])
        if cell.storage == "latch":
            return liberty_cells.parse_function(cell.attributes["data_in"])
        rows = [row.split(":") for row in cell.attributes["table"].split(",") if row.strip()]
        names = ["CLK", "ENA", "SE"]
        terms = []
        for row in rows:
            levels = row[0].split()
            if row[2].strip() == "H" and levels[0] == "L":
                terms.append(" * ".join(("!" if level == "L" else "") + name
                                        for name, level in zip(names[1:], levels[1:]) if level != "-"))
        return liberty_cells.parse_function(" + ".join(f"({term})" for term in terms))

    def decide(self, node, inputs, time):
        # Evaluate a function of unknown nets over every value of their unknown leaves
        leaves, gates = [], {}
        used = liberty_cells.variables(node)
        inputs = {pin: net for pin, net in inputs.items() if pin in used}

        def collect(net, depth):
            net = self.resolve(net)
            if self.value(net, time) not in ("x", "z") or net in gates or net in leaves:
                return
            driver, cell, pins = self.cell(net)
            if cell is None or cell.sequential or depth > 60 or net in self.netlist.inputs:
                leaves.append(net)
                return
            gates[net] = (self.function(cell, driver[1]), self.inputs(cell, pins))
            for bit in gates[net][1].values():
                collect(bit, depth + 1)

        for net in inputs.values():
            collect(net, 0)
        if not leaves:
            known = {pin: int(self.value(net, time)) for pin, net in inputs.items()
                     if self.value(net, time) in "01"}
            return str(liberty_cells.exact(node, known)), leaves, gates
        if len(leaves) > LEAF_LIMIT:
            return "undecided", leaves, gates
        results = set()
        for choice in itertools.product((0, 1), repeat=len(leaves)):
            assigned = dict(zip(leaves, choice))

            def logic(net):
                net = self.resolve(net)
                if net not in assigned:
                    if net in gates:
                        function, connected = gates[net]
                        assigned[net] = liberty_cells.evaluate(
                            function, {pin: logic(bit) for pin, bit in connected.items()})
                    else:
                        assigned[net] = int(self.value(net, time))
                return assigned[net]
            results.add(liberty_cells.evaluate(node, {pin: logic(net) for pin, net in inputs.items()}))
            if len(results) > 1:
                return "unknown", leaves, gates
        return str(results.pop()), leaves, gates

    def describe(self, leaves):
        names = []
        for leaf in leaves[:6]:
            driver = self.drivers.get(leaf)
            names.append(f"{leaf} from {driver[0]}" if driver else f"{leaf} (port)")
        return ", ".join(names) + (", ..." if len(leaves) > 6 else "")


def report_decision(cone, label, verdict, leaves, gates):
    if verdict in ("0", "1") and leaves:
        print(f"x_cone: PESSIMISM {label}: {len(gates)} gates give {verdict} for every value of "
              f"{len(leaves)} unknown leaves ({cone.describe(leaves)})")
    elif verdict == "unknown":
        print(f"x_cone: {label} is truly unknown, it depends on {len(leaves)} unknown leaves "
              f"({cone.describe(leaves)})")
    elif verdict == "undecided":
        print(f"x_cone: {label} is undecided, {len(leaves)} unknown leaves")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("dump", help="VCD of the top level's nets")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", action="append", default=[], help="unknown net to trace")
    parser.add_argument("--at", type=float, help="time in ps to trace at, the dump's end by default")
    parser.add_argument("--reset-end", type=float,
                        help="time in ps at which reset ends, to decide every storage cell still unknown then")
    parser.add_argument("--first-after", type=float,
                        help="trace the first storage cell that turns unknown after this time in ps")
    parser.add_argument("--top", default="dmd_engine")
    arguments = parser.parse_args()
    if not arguments.output and arguments.first_after is None:
        parser.error("give --output or --first-after")

    # Read the netlist, the cell functions and the dump
    print(f"x_cone: reading {arguments.netlist}")
    try:
        cells = liberty_cells.read_library()
        outputs = trace_chains.directions(arguments.models)
        netlist = trace_chains.Netlist(arguments.netlist, arguments.top)
    except (liberty_cells.LibertyError, trace_chains.NetlistError) as error:
        print(f"x_cone: FAIL {error}")
        return 1
    history = read_dump(arguments.dump)
    end = max(changes[-1][0] for changes in history.values())
    print(f"x_cone: {len(history)} bit nets in {arguments.dump}, up to {end:.1f} ps")
    cone = Cone(netlist, cells, outputs, history)
    time = end if arguments.at is None else arguments.at
    starts = [cone.resolve(bit) for net in arguments.output for bit in netlist.expand_name(net)]

    # Find the first storage cell that turns unknown after it was known
    if arguments.first_after is not None:
        first = None
        for net, name in cone.storage():
            known = False
            for moment, digit in history.get(net, []):
                if digit in "01":
                    known = known or moment >= arguments.first_after
                elif known and moment > arguments.first_after:
                    if first is None or moment < first[0]:
                        first = (moment, net, name)
                    break
        if first is None:
            print(f"x_cone: no storage cell turns unknown after {arguments.first_after:.1f} ps")
        else:
            moment, net, name = first
            time = moment - OUTPUT_DELAY - 0.5
            _, cell, pins = cone.cell(net)
            print(f"x_cone: {name} ({netlist.instances[name][0]}) turns unknown at {moment:.1f} ps")
            for pin, bit in cone.inputs(cell, pins).items():
                print(f"x_cone:   input {pin} = {cone.value(bit, time)} ({bit})")
                starts.append(bit)
    for net in starts:
        if net not in history and not net.startswith("constant"):
            print(f"x_cone: FAIL {net} is not in the dump")
            return 1

    # Walk the unknown cone
    print(f"x_cone: tracing {len(starts)} nets at {time:.1f} ps")
    found = cone.walk(starts, time)
    print(f"x_cone: {len(found['storage'])} unknown storage cells in the cone")
    for source, count in found["sources"].most_common(12):
        print(f"x_cone:   source {count:6d}  {source}")
    if found["unseen"]:
        print(f"x_cone:   {len(found['unseen'])} nets are not in the dump, first {sorted(found['unseen'])[:3]}")
    for name, master, net, result, values in found["pessimistic"][:20]:
        print(f"x_cone: PESSIMISM in one cell: {master} {name} drives {net} = x, Liberty gives {result} for {values}")
    nearest = sorted(found["storage"].items(), key=lambda item: item[1][3])
    for name, (master, net, values, depth) in nearest[:12]:
        print(f"x_cone:   {depth:3d} cells deep  {master} {name}  {values}")
    for net in starts:
        if cone.value(net, time) in ("x", "z"):
            verdict, leaves, gates = cone.decide(("var", "A"), {"A": net}, time)
            report_decision(cone, f"{net} at {time:.1f} ps", verdict, leaves, gates)

    # Decide every storage cell of the cone that is still unknown when reset ends
    pessimistic = 0
    if arguments.reset_end is not None:
        before = arguments.reset_end - 1.0
        stuck = [(name, entry) for name, entry in nearest if cone.value(entry[1], before) in ("x", "z")]
        print(f"x_cone: {len(stuck)} storage cells of the cone are unknown at the end of reset")
        verdicts = collections.Counter()
        unknown = []
        for name, (master, net, values, depth) in stuck:
            _, cell, pins = cone.cell(net)
            verdict, leaves, gates = cone.decide(cone.next_state(cell), cone.inputs(cell, pins), before)
            verdicts[verdict] += 1
            if verdict in ("0", "1") and leaves:
                pessimistic += 1
                if pessimistic <= 20:
                    pin = cell.outputs[0] if cell.storage != "statetable" else "latch"
                    report_decision(cone, f"next state ({pin}) of {name} in reset, {depth} cells deep",
                                    verdict, leaves, gates)
            elif verdict in ("0", "1"):
                verdicts["settles"] += 1
            elif verdict == "unknown":
                unknown.append((name, net, depth, leaves))

        # Registers without a reset come next, nearest the output first
        for name, net, depth, leaves in unknown[:10]:
            itself = " (its own output among them, so it has no reset)" if net in leaves else ""
            print(f"x_cone: next state of {name} in reset, {depth} cells deep, is truly unknown, "
                  f"from {len(leaves)} leaves{itself}: {cone.describe(leaves)}")
        print(f"x_cone: next state of those cells in reset: {pessimistic} constant but simulated unknown, "
              f"{verdicts['settles']} known, {verdicts['unknown']} truly unknown, "
              f"{verdicts['undecided']} undecided")
    pessimistic += len(found["pessimistic"])
    print(f"x_cone: {pessimistic} unknowns found to be simulation pessimism")
    return 0


if __name__ == "__main__":
    sys.exit(main())
