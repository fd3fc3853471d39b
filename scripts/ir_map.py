#!/usr/bin/env python3
"""Static IR drop map"""

import csv
import re
import struct
import sys
import zlib

DIE_UM = 223.83
BIN_UM = 1.0

GROUPS = [
    ("queue SRAMs (u_queue.node[*])", re.compile(r"^u_queue\.node\\?\[\d+\\?\]\..*u_macro$")),
    ("state banks (u_store.u_state*)", re.compile(r"^u_store\.u_state\d\..*u_macro$")),
    ("time banks (u_store.u_time*)", re.compile(r"^u_store\.u_time\d\..*u_macro$")),
    ("cell lists (u_walker / u_store cells)", re.compile(r"^u_(walker|store)\..*cells.*u_macro$")),
    ("other macros", re.compile(r".*u_macro$")),
    ("standard cells", re.compile(r".*")),
]


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(1)


def write_png(path, width, height, rows):
    """Write an RGB PNG from rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        fail("usage: ir_map.py NET VOLTAGE_CSV SUPPLY_V PNG")
    net, path, supply_text, png = sys.argv[1:]
    if net not in ("VDD", "VSS"):
        fail(f"net must be VDD or VSS, not {net}")
    try:
        supply = float(supply_text)
    except ValueError:
        fail(f"supply {supply_text} is not a number")
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    points = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: unparsed line {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
            drop = supply - volts if net == "VDD" else volts
            points.append((row[0], x, y, drop))
    if not points:
        fail(f"no points in {path}")

    worst = {}
    for instance, x, y, drop in points:
        for name, pattern in GROUPS:
            if pattern.match(instance):
                if name not in worst or drop > worst[name][0]:
                    worst[name] = (drop, instance, x, y)
                break
    overall = max(points, key=lambda point: point[3])
    print(f"ir_map: {net} {len(points)} points, worst {overall[3] * 1000:.2f} mV "
          f"({overall[3] / supply * 100:.2f}% of {supply} V) at {overall[0]} ({overall[1]:.2f}, {overall[2]:.2f})")
    for name, _ in GROUPS:
        if name in worst:
            drop, instance, x, y = worst[name]
            print(f"ir_map:   {name:40s} worst {drop * 1000:6.2f} mV ({drop / supply * 100:.2f}%) at {instance} ({x:.1f}, {y:.1f})")

    # Map: the worst drop in each bin, white to red
    size = int(DIE_UM / BIN_UM) + 1
    grid = [[None] * size for _ in range(size)]
    for _, x, y, drop in points:
        i = min(size - 1, max(0, int(x / BIN_UM)))
        j = min(size - 1, max(0, int(y / BIN_UM)))
        if grid[j][i] is None or drop > grid[j][i]:
            grid[j][i] = drop
    top = overall[3] if overall[3] > 0 else 1.0
    rows = []
    for j in reversed(range(size)):
        row = []
        for i in range(size):
            value = grid[j][i]
            if value is None:
                row.append((200, 200, 200))
            else:
                shade = int(255 * (1 - max(0.0, min(1.0, value / top))))
                row.append((255, shade, shade))
        rows.append(row)
    write_png(png, size, size, rows)
    print(f"ir_map: wrote {png} ({size} x {size} bins of {BIN_UM} um, grey where no supply pin lies)")


if __name__ == "__main__":
    main()
