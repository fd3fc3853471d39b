#!/usr/bin/env python3
"""Gates whose inputs were exchanged between two databases"""

import sys


def read(path):
    gates = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if not fields:
                sys.exit(f"pin_swaps: FAIL empty line {number} of {path}")
            pins = {}
            for field in fields[1:]:
                if "=" not in field:
                    sys.exit(f"pin_swaps: FAIL unreadable line {number} of {path}")
                pin, root = field.split("=", 1)
                pins[pin] = root
            gates[fields[0]] = pins
    return gates


def main():
    args = sys.argv[1:]
    revert = None
    if "--revert" in args:
        i = args.index("--revert")
        revert = args[i + 1]
        del args[i:i + 2]
    if len(args) != 2:
        sys.exit("usage: pin_swaps.py BEFORE AFTER [--revert FILE]")
    before, after = read(args[0]), read(args[1])
    # Swapped: the same pins and root drivers, on other pins. Any other
    # change to a gate's inputs fails
    swapped, changed = [], []
    for name, pins in before.items():
        later = after.get(name)
        if later is None or later == pins:
            continue
        if set(later) == set(pins) and sorted(later.values()) == sorted(pins.values()):
            swapped.append((name, pins, later))
        else:
            changed.append(name)
    print(f"pin_swaps: {len(swapped)} gates with inputs exchanged")
    if changed:
        print(f"pin_swaps: FAIL {len(changed)} gates changed otherwise, first {changed[0]}")
        return 1
    # An OpenROAD script that puts the inputs back on the later database
    if revert:
        with open(revert, "w") as out:
            out.write("read_db $::env(DB)\nset block [ord::get_db_block]\n")
            for name, pins, later in swapped:
                # Pin p gets the net that now sits on the pin with p's old driver
                source = {p: next(q for q in later if later[q] == pins[p]) for p in pins}
                out.write("set inst [$block findInst {%s}]\n" % name.replace("\\", ""))
                for p in sorted(pins):
                    out.write("set net(%s) [[$inst findITerm %s] getNet]\n" % (p, p))
                for p in sorted(pins):
                    if source[p] != p:
                        out.write("[$inst findITerm %s] disconnect\n" % p)
                for p in sorted(pins):
                    if source[p] != p:
                        out.write("[$inst findITerm %s] connect $net(%s)\n" % (p, source[p]))
            out.write("write_db $::env(OUT)\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
