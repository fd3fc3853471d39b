#!/usr/bin/env python3
# Unknown signals in a design snapshot

import collections
import sys

IGNORED = {"notifier"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: x_report.py SNAPSHOT.vcd")
    try:
        lines = open(sys.argv[1]).read().split("\n")
    except OSError as error:
        sys.exit(f"x_report: cannot read the snapshot: {error}")

    # Read the declarations
    scope = []
    signals = collections.defaultdict(list)
    values = {}
    body = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            kind, code, name = words[1], words[3], words[4]
            signals[code].append((kind, ".".join(scope[1:] + [name])))
        elif words[0] == "$enddefinitions":
            body = number + 1
            break
    if body is None or not signals:
        sys.exit("x_report: the snapshot has no declarations")

    # Keep the last value of each signal
    for line in lines[body:]:
        line = line.strip()
        if not line or line[0] in "#$":
            continue
        if line[0] in "bBrR":
            value, code = line[1:].split()
        elif line[0] in "01xXzZ":
            value, code = line[0], line[1:]
        else:
            sys.exit(f"x_report: unparsed line: {line}")
        values[code] = value.lower()
    if not values:
        sys.exit("x_report: the snapshot holds no values")

    # List registers first, then nets, grouped by instance
    unknown = collections.defaultdict(list)
    for code, names in signals.items():
        value = values.get(code, "x")
        if "x" not in value and "z" not in value:
            continue
        for kind, name in names:
            if name.split(".")[-1] in IGNORED:
                continue
            group = "registers" if kind in ("reg", "integer") else "nets"
            unknown[group].append((name, value))
    total = sum(len(names) for names in unknown.values())
    print(f"x_report: {total} unknown signals in the snapshot")
    for group in ("registers", "nets"):
        names = sorted(unknown[group])
        by_instance = collections.Counter(name.rsplit(".", 1)[0] if "." in name else "(top)"
                                          for name, _ in names)
        print(f"x_report: {len(names)} unknown {group}")
        for instance, count in by_instance.most_common(15):
            print(f"  {count:6d}  {instance}")
        for name, value in names[:40]:
            print(f"    {name} = {value if len(value) <= 32 else value[:32] + '...'}")


if __name__ == "__main__":
    main()
