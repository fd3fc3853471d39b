#!/usr/bin/env python3
# Prediction unit vector generator

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dmd_arith as arith

CELL = 1 << 19
FRAME = 1 << 22
END_MARK = 0xFF
IDLE_BETWEEN_SEGMENTS = 64


def pair_path(walked, state, time_word, table, halo_walk):
    fields_i = arith.unpack_state(walked["state"])
    fields_j = arith.unpack_state(state)
    if halo_walk and fields_j["halo"]:
        return "halo"
    delta = arith.time_diff(arith.time_of(time_word), arith.time_of(walked["time"]))
    position_i = fields_i["pos"]
    position_j = fields_j["pos"]
    if delta >= 0:
        position_i = arith.advance(position_i, fields_i["vel"], min(delta, arith.DT_LIMIT))
    else:
        position_j = arith.advance(position_j, fields_j["vel"], min(-delta, arith.DT_LIMIT))
    terms = arith.separation(position_i, fields_i["vel"], position_j, fields_j["vel"])
    core2, well2, _ = table[arith.pair_class(walked["state"], state)]
    a, b, q = terms["a"], terms["b"], terms["q"]
    if terms["far"]:
        return "far"
    if a == 0:
        return "still"
    if q < core2 and b < 0:
        return "now"
    if well2 > core2 and q < well2:
        if b < 0 and b * b - a * (q - core2) >= 0:
            path = "inside_core"
        else:
            path = "escape"
    elif b >= 0:
        return "leaving"
    elif b * b - a * (q - (well2 if well2 > core2 else core2)) < 0:
        return "miss"
    else:
        path = "outside"
    if arith.boundary_time(a, b, q, core2, well2) >= arith.Q_LIMIT:
        path += "_late"
    return path


def random_velocity(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([-131072, 131071, -131071, 0])
    if choice < 0.15:
        return rng.randint(-40, 40)
    if choice < 0.6:
        return int(rng.gauss(0, 6000))
    return rng.randint(-131072, 131071)


def clamp_velocity(value):
    return max(-131072, min(131071, value))


def clamp_position(value):
    return max(0, min(FRAME - 1, value))


def random_time(rng, base):
    choice = rng.random()
    if choice < 0.35:
        offset = rng.randint(-3000, 3000)
    elif choice < 0.55:
        offset = rng.choice([-1, 1]) * rng.randint(65530, 65540)
    elif choice < 0.75:
        offset = rng.randint(-70000, 70000)
    elif choice < 0.85:
        offset = rng.choice([-1, 1]) * rng.randint(1 << 22, (1 << 23) + 5)
    else:
        offset = rng.randint(-(1 << 24), 1 << 24)
    return (base + offset) & arith.TIME_MASK


def random_table(rng):
    table = []
    for _ in range(3):
        kind = rng.random()
        diameter = rng.uniform(0.03, 0.7) * CELL / 128
        core2 = int(diameter * diameter)
        if kind < 0.5:
            well2 = min(int(core2 * rng.uniform(1.05, 3.0)), 1 << 24)
        elif kind < 0.65:
            well2 = core2 - rng.randint(0, 1000) if core2 > 1000 else 0
        elif kind < 0.75:
            well2 = core2
        elif kind < 0.85:
            core2 = rng.randint(0, (1 << 26) - 1)
            well2 = rng.randint(0, (1 << 26) - 1)
        else:
            core2 = 0 if rng.random() < 0.5 else core2
            well2 = rng.randint(core2, 1 << 24)
        table.append((core2, max(well2, 0), 0))
    return table


def make_partner(rng, walked, table, category):
    si = arith.unpack_state(walked["state"])
    t_i = arith.time_of(walked["time"])
    type_j = rng.randint(0, 15)
    pair = (si["type"] & 1) + (type_j & 1)
    core2, well2, _ = table[pair]
    halo = 1 if rng.random() < 0.2 else 0
    t_j = random_time(rng, t_i)
    vel_j = [random_velocity(rng) for _ in range(3)]

    # Place j relative to i at a chosen separation
    if category == "random":
        pos_j = [rng.randint(0, FRAME - 1) for _ in range(3)]
    else:
        if category == "far":
            scale = rng.uniform(1 << 20, 1 << 21)
        elif category == "overlap":
            scale = math.sqrt(core2) * 128 * rng.uniform(0.0, 1.0)
        elif category == "well":
            scale = math.sqrt(max(well2, core2)) * 128 * rng.uniform(0.9, 1.1)
        else:
            scale = math.sqrt(core2) * 128 * rng.uniform(0.9, 2.5)
        direction = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(d * d for d in direction)) or 1.0
        pos_j = [clamp_position(int(p + scale * d / norm)) for p, d in zip(si["pos"], direction)]
        if rng.random() < 0.5:
            # Set j's time near i's so the pair is still close after the advance
            t_j = (t_i + rng.randint(-500, 500)) & arith.TIME_MASK
        if category == "still":
            vel_j = [clamp_velocity(v + rng.randint(-31, 31)) for v in si["vel"]]
        elif rng.random() < 0.6:
            # Aim j at i
            speed = rng.uniform(100, 60000)
            vel_j = [clamp_velocity(int(v - speed * d / norm)) for v, d in zip(si["vel"], direction)]
    state = arith.pack_state(pos_j, vel_j, type_j, halo, 1)
    if category == "random" and rng.random() < 0.3:
        state = rng.getrandbits(128)
    time_word = arith.pack_time(t_j, rng.randint(0, 15), rng.randint(0, 15))
    if category == "random" and rng.random() < 0.3:
        time_word = rng.getrandbits(32)
    return state, time_word


def make_walked(rng):
    pos = [rng.randint(0, FRAME - 1) for _ in range(3)]
    vel = [random_velocity(rng) for _ in range(3)]
    state = arith.pack_state(pos, vel, rng.randint(0, 15), 0, 1)
    time_word = arith.pack_time(rng.getrandbits(24), rng.randint(0, 15), rng.randint(0, 15))
    return dict(state=state, time=time_word)


def pack_line(control, pr_i, pr_j, state, time_word, window_log2, table, expect):
    core2_table = 0
    well2_table = 0
    for k, (core2, well2, _) in enumerate(table):
        core2_table |= (core2 & ((1 << 26) - 1)) << (26 * k)
        well2_table |= (well2 & ((1 << 26) - 1)) << (26 * k)
    word = control
    word = (word << 16) | pr_i
    word = (word << 16) | pr_j
    word = (word << 128) | state
    word = (word << 32) | time_word
    word = (word << 8) | window_log2
    word = (word << 80) | core2_table
    word = (word << 80) | well2_table
    word = (word << 32) | expect
    return "%0100x" % word


CATEGORIES = ("near", "near", "near", "well", "well", "overlap", "far", "still", "random")


def generate(pairs, seed):
    rng = random.Random(seed)
    lines = []
    paths = {}
    counts = dict(pairs=0, events=0, self=0, walks=0, halo_walks=0, squash=0, confirm=0, model_differs=0)

    def control_pulses():
        draw = rng.random()
        if draw < 0.015:
            counts["squash"] += 1
            return 0x80
        if draw < 0.03:
            counts["confirm"] += 1
            return 0x40
        return 0

    def idle(table, window_log2):
        lines.append(pack_line(control_pulses(), rng.getrandbits(9), rng.getrandbits(9), rng.getrandbits(128), rng.getrandbits(32), window_log2, table, 0))

    while counts["pairs"] < pairs:
        table = random_table(rng)
        window_log2 = rng.randint(8, 16)
        for _ in range(rng.randint(5, 40)):
            walked = make_walked(rng)
            walked_id = rng.getrandbits(9)
            halo_walk = 1 if rng.random() < 0.15 else 0
            tag = 1 if rng.random() < 0.3 else 0
            items = []
            if not halo_walk:
                items.append(("self", walked_id, walked["state"] ^ rng.getrandbits(128), rng.getrandbits(32)))
            for _ in range(rng.randint(0, 30)):
                state, time_word = make_partner(rng, walked, table, rng.choice(CATEGORIES))
                items.append(("pair", rng.getrandbits(9), state, time_word))
            if not items:
                continue
            counts["walks"] += 1
            counts["halo_walks"] += halo_walk

            # Start item
            lines.append(pack_line(control_pulses() | 0x20 | 0x10 | (tag << 1) | halo_walk, walked_id, walked_id, walked["state"], walked["time"], window_log2, table, 0))
            for index, (kind, partner, state, time_word) in enumerate(items):
                while rng.random() < 0.2:
                    idle(table, window_log2)
                last = 1 if index == len(items) - 1 else 0
                if kind == "self":
                    event = 1
                    event_time = arith.cell_crossing(walked["state"], walked["time"], window_log2)
                    partner = walked_id
                    counts["self"] += 1
                else:
                    found, event_time = arith.predict_pair(walked["state"], walked["time"], state, time_word, table, window_log2, bool(halo_walk))
                    event = 1 if found else 0
                    path = pair_path(walked, state, time_word, table, halo_walk)
                    paths[path] = paths.get(path, 0) + 1
                    counts["pairs"] += 1
                    counts["events"] += event
                control = control_pulses() | 0x20 | ((1 if kind == "self" else 0) << 3) | (last << 2) | (tag << 1) | halo_walk
                lines.append(pack_line(control, walked_id, partner, state, time_word, window_log2, table, (event << 24) | event_time))
        for _ in range(IDLE_BETWEEN_SEGMENTS):
            lines.append(pack_line(0, 0, 0, 0, 0, window_log2, table, 0))
    lines.append(pack_line(END_MARK, 0, 0, 0, 0, 0, [(0, 0, 0)] * 3, 0))
    return lines, counts, paths


def main():
    parser = argparse.ArgumentParser(description="Write prediction unit vectors from the reference arithmetic")
    parser.add_argument("--pairs", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected time bit")
    parser.add_argument("output")
    args = parser.parse_args()

    lines, counts, paths = generate(args.pairs, args.seed)
    if args.corrupt:
        for index, line in enumerate(lines):
            word = int(line, 16)
            control = word >> 392
            if control & 0x20 and not control & 0x12 and (word >> 24) & 1:
                lines[index] = "%0100x" % (word ^ (1 << 3))
                print("gen_predict_vectors: corrupted the expected time of line %d" % index)
                break
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("gen_predict_vectors: %d cycles, %d walks (%d halo), %d pairs with %d events, %d self pairs, %d squash and %d confirm pulses"
          % (len(lines), counts["walks"], counts["halo_walks"], counts["pairs"], counts["events"], counts["self"], counts["squash"], counts["confirm"]))
    print("gen_predict_vectors: paths " + ", ".join("%s %d" % item for item in sorted(paths.items())))


if __name__ == "__main__":
    main()
