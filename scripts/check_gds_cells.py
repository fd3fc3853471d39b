#!/usr/bin/env python3
# GDS cells against the netlist

import re
import sys
from collections import Counter

import klayout.db as kdb

DESIGN = "dmd_engine"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    print(f"check_gds: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: check_gds_cells.py GDS NETLIST DATABASE_CELLS")
gds_path, netlist_path, database_path = sys.argv[1:]

# Count the netlist's instances by cell
netlist = Counter()
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
try:
    with open(netlist_path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in KEYWORDS:
                netlist[match.group(1)] += 1
except OSError as error:
    fail(f"cannot read {netlist_path}: {error}")
if not netlist:
    fail(f"no instances in {netlist_path}")
print(f"check_gds: netlist {netlist_path}, {sum(netlist.values())} instances of {len(netlist)} cells")

# Read the database's count and kind of each master
database = {}
try:
    with open(database_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[2] not in {"cell", "macro", "physical"}:
                fail(f"unparsed line in {database_path}: {line.strip()}")
            database[fields[0]] = (int(fields[1]), fields[2])
except OSError as error:
    fail(f"cannot read {database_path}: {error}")

# Count the references of the GDS top cell by cell, arrays by their size
layout = kdb.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
top = layout.cell(DESIGN)
if top is None:
    fail(f"{gds_path} has no cell {DESIGN}")
gds = Counter()
for reference in top.each_inst():
    gds[reference.cell.name] += reference.size() if reference.is_regular_array() else 1
print(f"check_gds: GDS {gds_path}, {sum(gds.values())} references to {len(gds)} cells")

# Every master of the database, in the GDS as often as in the database, and
# in the netlist as often unless it is physical only
problems = []
totals = Counter()
for name, (count, kind) in sorted(database.items()):
    totals[kind] += count
    if gds[name] != count:
        problems.append(f"{name}: {gds[name]} in the GDS, {count} in the database")
    expected = 0 if kind == "physical" else count
    if netlist[name] != expected:
        problems.append(f"{name} ({kind}): {netlist[name]} in the netlist, {expected} expected")
    if kind != "physical" and layout.cell(name) is not None and layout.cell(name).is_empty():
        print(f"check_gds: note, {name} ({kind}) is an empty cell in the GDS")
for name in sorted(set(netlist) - set(database)):
    problems.append(f"{name}: {netlist[name]} in the netlist, none in the database")

# References to anything else must be via cells without instances of their own
others = Counter()
for name in sorted(set(gds) - set(database)):
    cell = layout.cell(name)
    if cell.child_cells() or not name.upper().startswith("VIA"):
        problems.append(f"{name}: {gds[name]} references in the GDS, no master of the database")
    others[name] = gds[name]
print(f"check_gds: database {totals['cell']} cells, {totals['macro']} macros, {totals['physical']} physical-only cells")
print(f"check_gds: {sum(others.values())} via references of {len(others)} via cells in the GDS")

for problem in problems[:20]:
    print(f"check_gds: FAIL {problem}")
if problems:
    fail(f"{len(problems)} cells differ between {gds_path}, {netlist_path} and the database")
print(f"check_gds: PASS, every cell of the netlist is in the GDS as often, and the GDS adds only "
      f"{totals['physical']} physical-only cells and via cells")
