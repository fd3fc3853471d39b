#!/usr/bin/env python3
# Commit datapath vectors from the reference arithmetic

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import dmd_arith as da

# Field offsets in one 1024-bit line, least significant first
FIELDS = [
    ("alias_p", 4), ("alias_o", 4), ("kind", 4),
    ("new_time_p", 32), ("new_state_p", 128), ("new_time_o", 32), ("new_state_o", 128),
    ("depth", 72), ("well2", 80), ("core2", 80), ("window_log2", 8), ("crossing", 4),
    ("time", 24), ("time_p", 32), ("state_p", 128), ("time_o", 32), ("state_o", 128),
]
CELL = 1 << da.CELL_SHIFT


def pack_line(values):
    word = 0
    offset = 0
    for name, width in FIELDS:
        word |= (values.get(name, 0) & ((1 << width) - 1)) << offset
        offset += width
    return "%0256x" % word


def table_fields(table):
    core2 = well2 = depth = 0
    for k, (c, w, d) in enumerate(table):
        core2 |= c << (26 * k)
        well2 |= w << (26 * k)
        depth |= d << (24 * k)
    return core2, well2, depth


def migrate(state):
    # A local particle that ends in a halo cell is written as a halo copy
    fields = da.unpack_state(state)
    cells = da.cell_of(fields["pos"])
    if not fields["halo"] and any(c in (0, 7) for c in cells):
        state |= 1 << 3
    return state


def random_table(rng):
    table = []
    for _ in range(3):
        core = rng.randint(100, 3000)
        core2 = core * core
        if rng.random() < 0.25:
            well2 = rng.randint(0, core2)
        else:
            well = min(4096, int(core * rng.uniform(1.1, 1.8)))
            well2 = well * well
        depth = rng.choice([0, 1, rng.randint(0, 1 << 12), rng.randint(0, 1 << 20), rng.randint(0, (1 << 24) - 1)])
        table.append((core2, well2, depth))
    return table


def make_pair(rng, table, scenario):
    T = rng.randint(0, da.TIME_MASK)
    type_o = rng.randint(0, 15)
    type_p = rng.randint(0, 15)
    core2, well2, _ = table[(type_o & 1) + (type_p & 1)]
    has_well = well2 > core2

    # Separation at T in units of 2^7 pu
    if scenario == "core":
        radius = (core2 ** 0.5) * rng.uniform(0.9, 1.01)
    elif scenario == "well" and has_well:
        radius = (well2 ** 0.5) * rng.uniform(0.97, 1.01)
    elif scenario == "zero":
        radius = 0.0
    elif scenario == "far":
        radius = rng.uniform(8200, 12000)
    else:
        radius = rng.uniform(0, 8000)
    direction = [rng.gauss(0, 1) for _ in range(3)]
    norm = sum(d * d for d in direction) ** 0.5 or 1.0
    offset = [int(radius * 128 * d / norm) for d in direction]

    # Velocities, with extreme values for saturation
    if scenario == "saturate":
        limit = (1 << 17) - 1
        vel_o = [rng.choice([limit, -limit - 1, rng.randint(-limit, limit)]) for _ in range(3)]
        vel_p = [rng.choice([limit, -limit - 1, rng.randint(-limit, limit)]) for _ in range(3)]
    else:
        scale = rng.choice([64, 1024, 16384, (1 << 17) - 1])
        vel_o = [rng.randint(-scale, scale) for _ in range(3)]
        vel_p = [rng.randint(-scale, scale) for _ in range(3)]

    # Place the pair at T, then move each back to its own update time
    centre = [rng.randint(CELL, 7 * CELL) for _ in range(3)]
    at_t_o = centre
    at_t_p = [c + o for c, o in zip(centre, offset)]
    dt_o = rng.choice([0, rng.randint(0, 4096), rng.randint(0, 70000)])
    dt_p = rng.choice([0, rng.randint(0, 4096), rng.randint(0, 70000)])
    pos_o = [(p - v * dt_o // 1024) & da.POS_MASK for p, v in zip(at_t_o, vel_o)]
    pos_p = [(p - v * dt_p // 1024) & da.POS_MASK for p, v in zip(at_t_p, vel_p)]
    if scenario == "zero":
        vel_p = list(vel_o)
        dt_p = dt_o
        pos_p = list(pos_o)

    state_o = da.pack_state(pos_o, vel_o, type_o, rng.random() < 0.2, 1)
    state_p = da.pack_state(pos_p, vel_p, type_p, rng.random() < 0.2, 1)
    time_o = da.pack_time(T - dt_o, rng.randint(0, 15), rng.randint(0, 15))
    time_p = da.pack_time(T - dt_p, rng.randint(0, 15), rng.randint(0, 15))
    return state_o, time_o, state_p, time_p, T & da.TIME_MASK


def expected(state_o, time_o, state_p, time_p, T, table, window_log2, crossing):
    new_to, alias_o = da.writeback_time(time_o, T, window_log2)
    if crossing:
        new_o = migrate(da.commit_crossing(state_o, time_o, T))
        return dict(new_state_o=new_o, new_time_o=new_to, new_state_p=new_o, new_time_p=new_to,
                    kind=0, alias_o=alias_o, alias_p=alias_o)
    new_tp, alias_p = da.writeback_time(time_p, T, window_log2)

    # A pair that is far at T changes no velocity; the arithmetic covers |dr| < 2^20
    so = da.unpack_state(state_o)
    sp = da.unpack_state(state_p)
    pos_o = da.advance(so["pos"], so["vel"], da.advance_dt(da.time_of(time_o), T))
    pos_p = da.advance(sp["pos"], sp["vel"], da.advance_dt(da.time_of(time_p), T))
    if da.separation(pos_o, so["vel"], pos_p, sp["vel"])["far"]:
        new_o = da.commit_crossing(state_o, time_o, T)
        new_p = da.commit_crossing(state_p, time_p, T)
        kind = "none"
    else:
        new_o, new_p, kind = da.commit_pair(state_o, time_o, state_p, time_p, T, table)
    return dict(new_state_o=migrate(new_o), new_time_o=new_to, new_state_p=migrate(new_p),
                new_time_p=new_tp, kind=da.KINDS.index(kind), alias_o=alias_o, alias_p=alias_p)


def convert(path, output):
    # Read the case file's vectors, oldest field first, into this bench's lines
    widths = [128, 32, 128, 32, 32] + [28] * 9 + [8, 8, 128, 128, 32, 32, 8]
    lines = []
    adjusted = 0
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            value = int(text, 16)
            fields = []
            for width in reversed(widths):
                fields.append(value & ((1 << width) - 1))
                value >>= width
            fields.reverse()
            state_o, time_o, state_p, time_p, T = fields[0:5]
            table = [tuple(fields[5 + 3 * k:8 + 3 * k]) for k in range(3)]
            window_log2, flags, new_o, new_p, new_to, new_tp, result = fields[14:21]
            crossing = flags & 1
            kind = result & 0xF
            values = dict(new_state_o=migrate(new_o), new_time_o=new_to, new_state_p=migrate(new_p),
                          new_time_p=new_tp, kind=0 if kind == 5 else kind,
                          alias_o=(result >> 4) & 1, alias_p=(result >> 5) & 1)

            # Apply the two rules that the reference arithmetic leaves to the engine
            if not crossing:
                mine = expected(state_o, time_o, state_p, time_p, T, table, window_log2, False)
                if mine["kind"] == 0 and kind != 0:
                    values = mine
            if values["new_state_o"] != new_o or values["new_state_p"] != new_p:
                adjusted += 1
            core2, well2, depth = table_fields(table)
            values.update(state_o=state_o, time_o=time_o, state_p=state_p, time_p=time_p, time=T,
                          crossing=crossing, window_log2=window_log2, core2=core2, well2=well2, depth=depth)
            lines.append(pack_line(values))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("commit_vectors: %d case vectors in %s, %d with a migration or far pair" % (len(lines), output, adjusted))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--convert", help="case vector file to rewrite in this bench's format")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected bit in this vector, to show that the testbench fails")
    args = parser.parse_args()
    if args.convert:
        convert(args.convert, args.output)
        return

    rng = random.Random(args.seed)
    kinds = {}
    scenarios = ["core", "well", "well", "random", "saturate", "zero", "far", "crossing"]
    lines = []
    for index in range(args.count):
        scenario = scenarios[index % len(scenarios)]
        table = random_table(rng)
        window_log2 = rng.randint(8, 16)
        state_o, time_o, state_p, time_p, T = make_pair(rng, table, scenario)
        crossing = scenario == "crossing"
        values = expected(state_o, time_o, state_p, time_p, T, table, window_log2, crossing)
        if index == args.corrupt:
            values["new_state_p"] ^= 1 << 50
        core2, well2, depth = table_fields(table)
        values.update(state_o=state_o, time_o=time_o, state_p=state_p, time_p=time_p, time=T,
                      crossing=int(crossing), window_log2=window_log2, core2=core2, well2=well2, depth=depth)
        key = "crossing" if crossing else da.KINDS[values["kind"]]
        kinds[key] = kinds.get(key, 0) + 1
        lines.append(pack_line(values))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("commit_vectors: %d vectors in %s" % (len(lines), args.output))
    print("commit_vectors: " + ", ".join("%s %d" % item for item in sorted(kinds.items())))


if __name__ == "__main__":
    main()
