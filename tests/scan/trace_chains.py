#!/usr/bin/env python3
# Scan chain tracer for structural netlists

import argparse
import re
import sys

CHAINS = 16
BALANCE = 0.10

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"unparsed character {match.group()!r} on line {line}")
        yield match.group()


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"statement without a semicolon: {' '.join(statement[:8])}")


def directions(model_files):
    # Output pins of every cell and macro model
    outputs = {}
    for path in model_files:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read model {path}: {error}")
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = module.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)[;)]",
                                           body):
                pins.update(pin.strip() for pin in declaration.group(1).split(",") if pin.strip())
            outputs[name] = pins
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs


class Netlist:
    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        found = False
        inside = False
        for statement in statements(text):
            head = statement[0] if statement else ""
            if head == "module":
                inside = statement[1] == top
                found = found or inside
                if inside:
                    self.header(statement)
            elif head == "endmodule":
                inside = False
            elif not inside:
                continue
            elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(statement)
            elif head == "assign":
                self.assignment(statement)
            elif len(statement) > 2 and (statement[1] == "#" or statement[2] == "("):
                self.instance(statement)
            else:
                raise NetlistError(f"unparsed statement: {' '.join(statement[:12])}")
        if not found:
            raise NetlistError(f"module {top} not found in {path}")
        if not self.instances:
            raise NetlistError(f"module {top} has no instances")

    def header(self, statement):
        # ANSI port lists declare directions in the header
        if "input" in statement or "output" in statement:
            group = []
            for token in statement[3:]:
                if token in (",", ")") and group:
                    if group[0] in ("input", "output", "inout"):
                        self.declaration(group)
                    elif group and group[-1] != ")":
                        self.declaration([self.last_direction] + group)
                    group = []
                elif token not in (",", ")"):
                    group.append(token)

    def declaration(self, statement):
        kind = statement[0]
        if kind in ("input", "output", "inout"):
            self.last_direction = kind
        words = [word for word in statement[1:] if word not in ("wire", "reg", "signed")]
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            width = (msb, lsb)
            words = words[close + 1:]
        for name in [word for word in words if word != ","]:
            if width:
                self.ranges[name] = width
            bits = self.expand_name(name) if width else [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def expand_name(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, words):
        # Expand a connection into bit nets, most significant first
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                width = int(size) if size else 32
                if base == "b":
                    text = digits.zfill(width)[-width:]
                elif base == "h":
                    text = bin(int(digits, 16))[2:].zfill(width)[-width:]
                elif base == "d":
                    text = bin(int(digits))[2:].zfill(width)[-width:]
                else:
                    raise NetlistError(f"unparsed constant {word}")
                bits += [f"constant {digit}" for digit in text]
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == "[":
                close = words.index("]", index)
                selector = words[index + 2:close]
                if len(selector) == 1:
                    bits.append(f"{word}[{selector[0]}]")
                elif len(selector) == 3 and selector[1] == ":":
                    msb, lsb = int(selector[0]), int(selector[2])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
                else:
                    raise NetlistError(f"unparsed selector {word}[{' '.join(selector)}]")
                index = close + 1
                continue
            if not re.match(r"[A-Za-z_\\]", word):
                raise NetlistError(f"unparsed connection {' '.join(words)}")
            bits += self.expand_name(word)
            index += 1
        return bits

    def assignment(self, statement):
        equal = statement.index("=")
        left = self.expression(statement[1:equal])
        right = self.expression(statement[equal + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {' '.join(statement[:12])}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, statement):
        master = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                index += 1
                if depth == 0:
                    break
        name = statement[index]
        pins = {}
        words = statement[index + 2:-1]
        position = 0
        while position < len(words):
            if words[position] != ".":
                if words[position] == ",":
                    position += 1
                    continue
                raise NetlistError(f"instance {name} of {master} connects pins by order")
            pin = words[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
                if depth == 0:
                    break
            pins[pin] = self.expression(words[position + 3:end - 1])
            position = end
        self.instances[name] = (master, pins)


def first_stages(rtl_files, top, module):
    # Hierarchical names of the first flop of every instance of the synchronizer module
    bodies = {}
    for path in rtl_files:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read RTL {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    if module not in bodies or top not in bodies:
        raise NetlistError(f"module {module} or {top} not found in the RTL")

    # The first stage is the register loaded from the data input
    inputs = set(re.findall(r"\binput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", bodies[module]))
    loaded = [target for target, source in re.findall(r"(\w+)\s*<=\s*(\w+)\s*;", bodies[module])
              if source in inputs]
    if len(set(loaded)) != 1:
        raise NetlistError(f"cannot tell the first stage of {module} (registers loaded from inputs: {loaded})")
    stage = loaded[0]

    instances = {}
    for name, body in bodies.items():
        found = []
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", body, re.M):
            if match.group(1) in bodies:
                found.append((match.group(1), match.group(2)))
        instances[name] = found

    paths = []

    def descend(name, prefix):
        if name == module:
            paths.append(f"{prefix}.{stage}" if prefix else stage)
            return
        for child, instance in instances[name]:
            descend(child, f"{prefix}.{instance}" if prefix else instance)
    descend(top, "")
    if not paths:
        raise NetlistError(f"no instance of {module} under {top}")
    return paths


def register_name(instance):
    # RTL register of a netlist flop, without the synthesis suffix
    return instance.lstrip("\\").split("$")[0]


def classify(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)
    if re.match(r"(BUF|HB|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"SDF[HL]", base):
        return "flop"
    if re.match(r"D[HL]L", base):
        return "latch"
    if re.match(r"DFF", base):
        return "plain flop"
    if re.match(r"ICG", base):
        return "gate"
    return "other"


def trace(netlist, outputs):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in outputs:
            raise NetlistError(f"no model for cell {master} (instance {name})")
        for pin in outputs[master]:
            for bit in pins.get(pin, []):
                if bit in drivers:
                    raise NetlistError(f"net {bit} has two drivers, {drivers[bit][0]} and {name}")
                drivers[bit] = (name, pin)

    def resolve(net):
        seen = set()
        while net in netlist.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = netlist.aliases[net]
        return net

    def single(name, pin):
        bits = netlist.instances[name][1].get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"pin {pin} of {name} is not connected to one net")
        return bits[0]

    def clock_root(net):
        # Follow a clock pin back through buffers, inverters and clock gates
        for _ in range(200):
            net = resolve(net)
            if net in netlist.inputs:
                return net
            if net not in drivers:
                return f"undriven {net}"
            name, pin = drivers[net]
            kind = classify(netlist.instances[name][0])
            if kind in ("buffer", "inverter"):
                net = single(name, "A")
            elif kind == "gate":
                net = single(name, "CLK")
            else:
                return f"{netlist.instances[name][0]} {name}"
        return "too deep"

    chains = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if end not in netlist.outputs or start not in netlist.inputs:
            raise NetlistError(f"the netlist has no port {start} or {end}")
        net = end
        elements = []
        inversions = 0
        visited = set()
        while True:
            net = resolve(net)
            if net == start:
                break
            if net in netlist.inputs or net.startswith("constant"):
                raise NetlistError(f"chain {chain} starts at {net}, not at {start}")
            if net not in drivers:
                raise NetlistError(f"chain {chain}: net {net} has no driver")
            name, pin = drivers[net]
            if name in visited:
                raise NetlistError(f"chain {chain} loops through {name}")
            visited.add(name)
            master = netlist.instances[name][0]
            kind = classify(master)
            if kind == "buffer":
                net = single(name, "A")
            elif kind == "inverter":
                inversions += 1
                net = single(name, "A")
            elif kind == "flop":
                if pin != "QN":
                    raise NetlistError(f"chain {chain} leaves flop {name} by pin {pin}")
                inversions += 1
                clock = clock_root(single(name, "CLK"))
                elements.append(("flop", name, clock))
                net = single(name, "SI")
            elif kind == "latch":
                clock = clock_root(single(name, "CLK"))
                elements.append(("latch", name, clock))
                net = single(name, "D")
            else:
                raise NetlistError(f"chain {chain} passes through {master} {name} (pin {pin})")
        elements.reverse()
        chains.append((elements, inversions % 2))
    return chains


def check(chains, stages=None, netlist=None):
    problems = []
    lengths = []

    # Find every synchronizer first stage among the netlist's flops
    ends = set()
    if stages is not None:
        registers = {}
        for name, (master, _) in netlist.instances.items():
            if classify(master) in ("flop", "plain flop"):
                registers.setdefault(register_name(name), []).append(name)
        for stage in stages:
            if stage not in registers:
                problems.append(f"synchronizer first stage {stage} is not a flop of the netlist")
            ends.update(registers.get(stage, []))
        print(f"trace_chains: {len(stages)} synchronizer first stages, {len(ends)} found in the netlist")

    for chain, (elements, inversion) in enumerate(chains):
        flops = [element for element in elements if element[0] == "flop"]
        lengths.append(len(flops))
        domains = []
        for kind, name, clock in elements:
            if kind == "flop" and " " in clock:
                problems.append(f"chain {chain}: flop {name} has clock {clock}")

        # Require a lockup latch wherever the clock root changes
        previous = None
        latch = False
        for kind, name, clock in elements:
            if kind == "latch":
                latch = True
                continue
            if previous is not None and clock != previous:
                domains.append(f"{previous} to {clock}")
                if not latch:
                    problems.append(f"chain {chain}: {previous} to {clock} at {name} without a lockup latch")
            previous = clock
            latch = False
        latches = [name for kind, name, _ in elements if kind == "latch"]
        last = flops[-1][1] if flops else "none"
        print(f"trace_chains: chain {chain:2d}  {len(flops):5d} flops  {len(latches)} latches  "
              f"{'inverting' if inversion else 'non-inverting'}  ends on {register_name(last)}"
              + (f"  crossing {', '.join(domains)}" if domains else "")
              + (f"  lockup {', '.join(latches)}" if latches else ""))
        if not flops:
            problems.append(f"chain {chain} has no flops")
        elif stages is not None and last in ends:
            problems.append(f"chain {chain} ends on synchronizer first stage {register_name(last)}")

    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / longest if longest else 1.0
    lockups = sum(1 for elements, _ in chains for element in elements if element[0] == "latch")
    print(f"trace_chains: {sum(lengths)} flops in {len(lengths)} chains, "
          f"lengths {shortest} to {longest}, spread {100 * spread:.1f}% of the longest, "
          f"{lockups} lockup latches")
    if spread > BALANCE:
        problems.append(f"chain lengths differ by {100 * spread:.1f}%, more than {100 * BALANCE:.0f}%")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="dmd_engine")
    parser.add_argument("--chains", help="hex file of lengths and inversions for the testbench")
    parser.add_argument("--all-flops", action="store_true", help="also require every scan flop to be on a chain")
    parser.add_argument("--rtl", nargs="+", help="RTL files, to keep chains off synchronizer first stages")
    parser.add_argument("--sync-module", default="sync_bit")
    arguments = parser.parse_args()

    try:
        print(f"trace_chains: reading {arguments.netlist}")
        outputs = directions(arguments.models)
        netlist = Netlist(arguments.netlist, arguments.top)
        print(f"trace_chains: {len(netlist.instances)} instances, {len(netlist.aliases)} assigned bits")
        chains = trace(netlist, outputs)
        stages = first_stages(arguments.rtl, arguments.top, arguments.sync_module) if arguments.rtl else None
    except NetlistError as error:
        print(f"trace_chains: FAIL {error}")
        return 1
    problems = check(chains, stages, netlist)

    # Flops left off every chain
    on_chain = {name for elements, _ in chains for _, name, _ in elements}
    off_chain = sorted(name for name, (master, _) in netlist.instances.items()
                       if classify(master) == "flop" and name not in on_chain)
    plain = sum(1 for master, _ in netlist.instances.values() if classify(master) == "plain flop")
    print(f"trace_chains: {len(off_chain)} scan flops on no chain, {plain} flops without scan")
    if off_chain and arguments.all_flops:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    if arguments.chains:
        with open(arguments.chains, "w") as handle:
            for elements, inversion in chains:
                length = sum(1 for element in elements if element[0] == "flop")
                handle.write(f"{(inversion << 31) | length:08x}\n")
        print(f"trace_chains: wrote {arguments.chains}")

    for problem in problems:
        print(f"trace_chains: FAIL {problem}")
    if problems:
        return 1
    print("trace_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
