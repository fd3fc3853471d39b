#!/usr/bin/env python3
# Chiton-DMD case generator

import argparse
import os
import random
import sys

import dmd_arith as da
import dmd_model as dm

GENERATOR = "model/gen_cases.py"
CELL = dm.CELL
WINDOW_LOG2 = dm.WORKLOAD_WINDOW_LOG2
TABLE = dm.workload_table()


def at(x, y, z):
    """Position from coordinates in cells."""
    return [int(round(c * CELL)) for c in (x, y, z)]


def particle_flits(op, pos, vel, type, tag, time=0):
    halo = int(op == dm.OP_HALO_ARRIVE)
    return [dm.header(op, time=time, type=type, tag=tag), da.pack_state(pos, vel, type, halo, 1)]


class Case:
    def __init__(self, name, table=TABLE, window_log2=WINDOW_LOG2):
        self.name = name
        self.table = table
        self.window_log2 = window_log2
        self.loads = []
        self.run = []
        self.tag = 0

    def local(self, pos, vel, type=0, time=0):
        self.loads += particle_flits(dm.OP_LOAD, pos, vel, type, self.tag, time)
        self.tag += 1

    def halo(self, pos, vel, type=0, time=0):
        self.loads += particle_flits(dm.OP_HALO_ARRIVE, pos, vel, type, self.tag, time)
        self.tag += 1

    def update(self, id, time, pos, vel, type=0):
        self.run += [dm.header(dm.OP_HALO_UPDATE, id=id, time=time, type=type),
                     da.pack_state(pos, vel, type, 1, 1)]

    def horizon(self, time):
        self.run.append(dm.header(dm.OP_HORIZON, time=time))

    def remove(self, id):
        self.run.append(dm.header(dm.OP_REMOVE, id=id))

    def wait(self):
        """Wait until every event before this point has committed."""
        self.run.append(WAIT)

    def config(self):
        return dm.table_writes(self.table) + [(dm.REG_WINDOW_LOG2, self.window_log2)]

    def simulate(self):
        engine = dm.Engine()
        for address, data in self.config():
            engine.write_register(address, data)
        engine.deliver(self.loads)
        engine.loaded = dict(engine.stats, queue_entries=len(engine.queue))
        engine.write_register(dm.REG_CONTROL, 1)

        # Deliver the run in segments, each wait counting the events before it
        self.run_flits = []
        segment = []
        for flit in self.run + [WAIT]:
            if flit is WAIT:
                engine.deliver(segment)
                self.run_flits += segment
                segment = []
                self.run_flits.append(dm.header(0) | engine.stats["events"])
            else:
                segment.append(flit)
        self.run_flits.pop()
        return engine


WAIT = "wait"


def head_time(engine):
    times = [dm.parse_header(flit)["time"] for flit in engine.outbox
             if dm.parse_header(flit)["op"] == dm.OUT_HEAD_TIME]
    return times[-1] if times else 0


def outbound_messages(engine):
    return dm.split_outbound(engine.outbox)


def stale_entries(engine):
    return sum(1 for entry in engine.queue if engine.counter(entry.owner) != entry.owner_counter
               or engine.counter(entry.partner) != entry.partner_counter)


def id_assigned(engine):
    return sum(1 for head, _ in outbound_messages(engine) if head["op"] == dm.OUT_ID_ASSIGNED)


# Cases

def case_workload():
    case = Case("workload")
    particles, _ = dm.make_workload()
    for tag, (pos, vel, type) in enumerate(particles):
        case.loads += particle_flits(dm.OP_LOAD, pos, vel, type, tag)
    case.horizon(dm.WORKLOAD_HORIZON)
    return case


def case_core_pair():
    case = Case("core_pair")
    case.local(at(3.3, 3.5, 3.5), [20000, 0, 0])
    case.local(at(3.9, 3.5, 3.5), [-20000, 0, 0])
    case.horizon(4000)
    return case


def shallow_table():
    core2, well2, _ = TABLE[2]
    return [TABLE[0], TABLE[1], (core2, well2, 400000)]


def case_well_pair():
    case = Case("well_pair", table=shallow_table())

    # Capture, core bounce and escape of a pair that comes in from outside
    case.local(at(2.2, 2.5, 2.5), [15000, 1500, 0], type=1)
    case.local(at(2.95, 2.5, 2.5), [-15000, -1500, 0], type=1)

    # Bounce back of a bound pair that moves apart slowly
    case.local(at(4.3, 4.5, 4.6), [0, 0, 4000], type=1)
    case.local(at(4.3, 4.5, 4.1), [0, 0, -4000], type=1)
    case.horizon(16000)
    return case


def case_mirror():
    case = Case("mirror", table=shallow_table())

    # Bind B and C to A, so that A has a chain of events with both
    case.local(at(3.5, 3.5, 3.5), [0, 0, 0], type=1)
    case.local(at(3.95, 3.5, 3.5), [-9000, 0, 0], type=1)
    case.local(at(3.5, 3.95, 3.52), [1000, -9000, 0], type=1)
    case.horizon(24000)
    return case


def core_diameter():
    return int(round((TABLE[0][0] << 14) ** 0.5))


def case_halo_update():
    case = Case("halo_update")
    a_pos = at(6.8, 3.5, 3.5)
    case.local(a_pos, [0, 0, 0])
    case.halo(at(7.6, 3.5, 3.5), [20000, 0, 0])

    # Send H back toward A so that they meet at about t = 60
    speed = 100000
    gap = core_diameter() + speed * 20 // 1024
    h_pos = [a_pos[0] + gap, a_pos[1] + 3000, a_pos[2]]
    case.update(1, 40, h_pos, [-speed, 0, 0])
    case.horizon(400)
    return case


def case_halo_early():
    case = Case("halo_early")
    a_pos = at(6.75, 3.5, 3.5)
    h_pos = [a_pos[0] + core_diameter() + 3000, a_pos[1] + 5000, a_pos[2]]
    case.halo(h_pos, [-80000, 0, 0])
    case.local(a_pos, [0, 0, 0])

    # Send H's path after a later event of its own, at t = 80
    a_word = da.pack_state(a_pos, [0, 0, 0], 0, 0, 1)
    h_word = da.pack_state(h_pos, [-80000, 0, 0], 0, 1, 1)
    zero = da.pack_time(0, 1, 1)
    has_event, shared = da.predict_pair(h_word, zero, a_word, zero, TABLE, WINDOW_LOG2)
    assert has_event and shared < 80
    _, h_after, _ = da.commit_pair(a_word, zero, h_word, zero, shared, TABLE)
    h_later = da.unpack_state(da.commit_crossing(h_after, da.pack_time(shared, 1, 1), 80))
    case.update(0, 80, h_later["pos"], [h_later["vel"][0], 30000, 0])
    case.horizon(300)
    return case


def case_halo_meet():
    case = Case("halo_meet")
    case.local(at(6.6, 2.5, 4.5), [25000, 2000, 0])
    case.halo(at(7.3, 2.52, 4.5), [-25000, 0, 0])
    case.horizon(5000)
    return case


def same_tick_positions():
    """A at rest in a border cell, C and the copy of B closing on it from either side, mirrored."""
    y = z = int(3.5 * CELL)
    a = int(1.2 * CELL)
    gap = 288358
    return a, a + gap, a - gap, y, z


def case_same_tick():
    case = Case("same_tick")
    a, c, b, y, z = same_tick_positions()

    # Load C first, so that its entry heads the two entries of the same tick
    case.local([c, y, z], [-20000, 0, 0])
    case.local([a, y, z], [0, 0, 0])
    case.halo([b, y, z], [20000, 0, 0])
    case.horizon(20000)
    return case


def case_same_tick_neighbour():
    case = Case("same_tick_neighbour")
    a, c, b, y, z = same_tick_positions()

    # The neighbour's frame is six cells further on x, and C is a copy there
    shift = 6 * CELL
    case.local([b + shift, y, z], [20000, 0, 0])
    case.halo([a + shift, y, z], [0, 0, 0])
    case.halo([c + shift, y, z], [-20000, 0, 0])
    case.horizon(20000)
    return case


def conflict_positions():
    """A at rest in a border edge cell, with a copy closing on it along x and one along y."""
    a = int(1.2 * CELL)
    gap = 288358
    z = int(3.5 * CELL)
    return a, a - gap, z


def case_tick_tie():
    case = Case("tick_tie")
    a, b, z = conflict_positions()

    # Load the copies first, so that only A's walk sees both events
    case.halo([b, a, z], [20000, 0, 0])
    case.halo([a, b, z], [0, 20000, 0])
    case.local([a, a, z], [0, 0, 0])
    case.horizon(20000)
    return case


def case_tick_stale():
    case = Case("tick_stale")
    a, b, z = conflict_positions()

    # Load A first, so that each copy owns its event with A
    case.local([a, a, z], [0, 0, 0])
    case.halo([b, a, z], [20000, 0, 0])
    case.halo([a, b, z], [0, 20000, 0])
    case.horizon(20000)
    return case


def case_tick_born():
    case = Case("tick_born")
    y = z = int(3.5 * CELL)
    a = int(1.2 * CELL)

    # The copy rests against A inside its core, and C strikes A from the far side
    case.halo([a - int(0.34 * CELL), y, z], [0, 0, 0])
    case.local([a, y, z], [0, 0, 0])
    case.local([a + 288358, y, z], [-20000, 0, 0])
    case.horizon(20000)
    return case


def case_tick_mirror():
    case = Case("tick_mirror", table=shallow_table())

    # A class-1 copy inside A's well bounces at the core, then back at the well
    case.local(at(1.45, 3.5, 3.5), [0, 0, 0], type=1)
    case.halo(at(1.0, 3.52, 3.5), [30000, 0, 0], type=1)
    case.horizon(8000)
    return case


def case_horizon():
    case = Case("horizon")

    # A and C close slowly on x, B strikes A on y first
    case.local(at(3.5, 3.5, 3.5), [20000, 0, 0])
    case.local(at(4.3, 3.5, 3.5), [-20000, 0, 0])
    case.local(at(3.5, 3.05, 3.5), [0, 40000, 0])

    # Set the horizon exactly at the first event
    case.horizon(100000)
    first = case.simulate().events[0][0]
    case.run = []
    case.horizon(first)
    return case


def case_alias():
    core2 = TABLE[2][0]
    well2 = int(((0.4 * CELL) ** 2)) >> 14
    table = [TABLE[0], TABLE[1], (core2, well2, 4000000)]
    case = Case("alias", table=table)
    case.local(at(3.5, 3.31, 3.5), [0, 60000, 0], type=1)
    case.local(at(3.5, 3.69, 3.5), [0, -60000, 0], type=1)
    case.horizon(8000)
    return case


def case_store_full():
    case = Case("store_full")
    rng = random.Random(5)
    cells = [(x, y, z) for z in range(8) for y in range(8) for x in range(8)]
    for x, y, z in cells:
        pos = at(x + rng.uniform(0.3, 0.7), y + rng.uniform(0.3, 0.7), z + rng.uniform(0.3, 0.7))
        if any(c in (0, 7) for c in (x, y, z)):
            case.halo(pos, [0, 0, 0])
        else:
            case.local(pos, [0, 0, 0])
    case.local(at(3.2, 3.2, 3.2), [0, 0, 0])
    case.horizon(20000)
    return case


def case_cell_overflow():
    case = Case("cell_overflow")
    case.local(at(4.2, 3.2, 3.5), [0, 0, 0])
    case.local(at(4.2, 3.8, 3.5), [0, 0, 0])
    case.local(at(4.75, 3.5, 3.5), [0, 0, 0])
    case.local(at(3.85, 3.5, 3.92), [30000, 0, 0])
    case.horizon(6000)
    return case


def case_queue_fill():
    """Over 500 queue entries at the start of the run, then most particles removed and drained."""
    case = Case("queue_fill")
    rng = random.Random(3)

    # Place two slow local particles in every local cell
    for x in range(1, 7):
        for y in range(1, 7):
            for z in range(1, 7):
                for k in range(2):
                    pos = [int((c + 0.25 + 0.5 * k + rng.uniform(-0.1, 0.1)) * CELL) for c in (x, y, z)]
                    case.local(pos, [rng.randint(-3000, 3000) for _ in range(3)])

    # Send a halo copy at the first local particle of each face cell on x
    for side in (0, 1):
        for y in range(1, 7):
            for z in range(1, 7):
                pos = at(0.78 if side == 0 else 7.22, y + 0.25, z + 0.25)
                case.halo(pos, [(1 if side == 0 else -1) * rng.randint(20000, 40000), 0, 0])

    # Remove most particles while stopped, then drain their stale entries
    case.horizon(8000)
    case.wait()
    ids = list(range(504))
    rng.shuffle(ids)
    for id in sorted(ids[:380]):
        case.remove(id)
    case.horizon(40000)
    return case


def queue_key_times():
    """Entry times of case queue_key, in load order."""
    window = 1 << WINDOW_LOG2
    fill = [window + 16 * (index + 1) for index in range(319)]
    tail = window + 0x3FFF
    closer = [tail & ~((2 << bit) - 1) for bit in range(13)]
    return fill + [tail] + closer


def case_queue_key():
    """A full node 9 whose tail is approached one key bit at a time."""
    case = Case("queue_key")

    # Rest two particles in each local cell, so each load gives one placeholder a window on
    for index, entry_time in enumerate(queue_key_times()):
        home = index // 2
        cell = (1 + home // 36, 1 + (home // 6) % 6, 1 + home % 6)
        offset = (0.125, 0.25, 0.5) if index % 2 == 0 else (0.625, 0.75, 0.5)
        case.local(at(*[c + d for c, d in zip(cell, offset)]), [0, 0, 0], time=entry_time - (1 << WINDOW_LOG2))
    case.horizon(queue_key_times()[319])
    return case


def squared(diameter):
    """Squared diameter in cells, in table units."""
    return int((diameter * CELL) ** 2) >> 14


def case_dense():
    """Many pairs at all angles, wells in pair classes 1 and 2, a short window."""
    table = [(squared(0.3), squared(0.3), 0), (squared(0.25), squared(0.45), 1500000),
             (squared(0.3), squared(0.6), (1 << 24) - 1)]
    case = Case("dense", table=table, window_log2=11)
    rng = random.Random(5)
    cells = [(x, y, z) for x in range(1, 5) for y in range(1, 6) for z in range(1, 5)]
    placed = []
    while len(placed) < 50:
        cell = rng.choice(cells)
        pos = [c + rng.uniform(0.05, 0.95) for c in cell]
        if any(sum((a - b) ** 2 for a, b in zip(pos, other)) < 0.35 ** 2 for other in placed):
            continue
        if sum(1 for other in placed if tuple(int(c) for c in other) == cell) >= 2:
            continue
        placed.append(pos)
        case.local([int(c * CELL) for c in pos], [rng.randint(-40000, 40000) for _ in range(3)],
                   type=rng.choice((0, 1, 1, 3)))

    # Add halo copies that fly in from the low x face
    for k in range(6):
        pos = [0.8, 2.3 + k * 0.8, 1.5 + (k % 2)]
        case.halo([int(c * CELL) for c in pos], [rng.randint(5000, 30000), rng.randint(-9000, 9000), 0],
                  type=rng.choice((0, 1)))
    case.horizon(20000)
    return case


def case_epoch_capture():
    """Halo updates within one epoch of a short window, and a fast capture in the deepest well."""
    table = [(squared(0.3), squared(0.3), 0), (squared(0.3), squared(0.3), 0),
             (squared(0.3), squared(0.6), (1 << 24) - 1)]
    case = Case("epoch_capture", table=table, window_log2=11)
    case.local(at(3.5, 3.5, 3.5), [0, 0, 0])
    case.halo(at(0.5, 5.5, 5.5), [0, 0, 0])

    # The capture's impulse exceeds 2^18 on x, and both velocities saturate
    case.local(at(5.1, 2.5, 2.5), [75000, 0, 0], type=1)
    case.local(at(5.9, 2.52, 2.5), [-75000, 0, 0], type=1)

    # Glancing bounces of pairs at full speed on every axis: impulses above 2^18 on x, y and z
    for start, offset in (((2.0, 5.3, 2.3), (0.438, 0.329, 0.329)), ((4.3, 4.3, 1.3), (0.329, 0.438, 0.329)),
                          ((2.0, 2.0, 4.6), (0.329, 0.329, 0.438))):
        case.local(at(*start), [131071] * 3)
        case.local(at(*[c + d for c, d in zip(start, offset)]), [-131072] * 3)

    # Each update waits for the one before, so each follows a HORIZON
    for time in (4200, 4300, 4500):
        case.update(1, time, at(0.5, 5.5, 5.5), [0, 0, 0])
        case.horizon(12000)
    return case


def case_full_speed():
    """Four pairs that close at full speed on every axis."""
    table = [(squared(0.6), squared(0.6), 0), TABLE[1], TABLE[2]]
    case = Case("full_speed", table=table)

    # The offsets come from a search with the model. The first two pairs are
    # predicted at |b| above 2^26 with bit 16 set. The last two bounce with an
    # impulse on x from 2^18 to 2^19, which saturates both x velocities, and a
    # divider that went on past its overflow would see its 28-bit remainder
    # wrap below q within six digits. The wide core of class 0 makes q large.
    pairs = (((2.03, 2.1011, 2.1236), (0.6899, 0.781, 0.6692)),
             ((4.03, 2.0893, 4.0694), (0.5767, 0.5516, 0.8875)),
             ((2.03, 4.0473, 4.0849), (0.8164, 0.6721, 0.4623)),
             ((4.03, 4.1071, 2.084), (0.8871, 0.3625, 0.5596)))
    for start, offset in pairs:
        case.local(at(*start), [131071] * 3)
        case.local(at(*[c + d for c, d in zip(start, offset)]), [-131072] * 3)
    case.horizon(3000)
    return case


CASES = [case_workload, case_core_pair, case_well_pair, case_mirror, case_halo_update,
         case_halo_early, case_halo_meet, case_horizon, case_alias, case_store_full,
         case_cell_overflow, case_queue_fill, case_queue_key, case_dense, case_epoch_capture,
         case_full_speed, case_same_tick, case_same_tick_neighbour, case_tick_tie,
         case_tick_stale, case_tick_born, case_tick_mirror]


# Files

def write_hex(path, lines, digits, comment):
    with open(path, "w") as handle:
        handle.write("// Generated by %s: %s\n" % (GENERATOR, comment))
        for value in lines:
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, case):
    engine = case.simulate()
    expect = engine.expected_states()
    cfg = [(address << 16) | data for address, data in case.config()]
    stats = engine.stats
    outbound = [flit for head, payload in outbound_messages(engine)
                if head["op"] in (dm.OUT_HALO_EXPORT, dm.OUT_MIGRATE)
                for flit in (dm.header(head["op"], id=head["id"], time=head["time"], type=head["type"],
                                       time_bits=head["time_bits"]), payload)]
    meta = [len(cfg), len(case.loads), len(case.run_flits), len(expect), stats["events"],
            head_time(engine), id_assigned(engine), engine.error_word(),
            stats["pairs"] - engine.loaded["pairs"], stats["walks"] - engine.loaded["walks"],
            stats["stale_owner"] + stats["stale_partner"], engine.loaded["queue_entries"],
            sum(engine.taken), stats["max_epoch_count"], engine.now, len(outbound),
            stale_entries(engine)] + list(engine.conflict or (0, 0, 0))
    base = os.path.join(directory, case.name)
    write_hex(base + ".meta.hex", meta, 8, "case %s summary" % case.name)
    write_hex(base + ".cfg.hex", cfg, 6, "case %s configuration writes" % case.name)
    write_hex(base + ".load.hex", case.loads, 32, "case %s load flits" % case.name)
    write_hex(base + ".run.hex", case.run_flits, 32, "case %s run flits" % case.name)
    write_hex(base + ".expect.hex", expect, 32, "case %s STATE answers" % case.name)
    write_hex(base + ".out.hex", outbound, 32, "case %s HALO_EXPORT and MIGRATE messages" % case.name)
    return engine, meta


# Unit vectors

def random_state(rng, cell_low=1, cell_high=6, speed=60000, type=None):
    pos = [rng.randint(cell_low * CELL, (cell_high + 1) * CELL - 1) for _ in range(3)]
    vel = [rng.randint(-speed, speed) for _ in range(3)]
    if type is None:
        type = rng.randrange(16)
    return da.pack_state(pos, vel, type, rng.randint(0, 1), 1)


def random_time(rng, base=None):
    if base is None:
        base = rng.randrange(1 << 24)
    return da.pack_time(base & da.TIME_MASK, rng.randint(1, 7), rng.randrange(16))


def random_table(rng):
    table = []
    for _ in range(3):
        core2 = rng.randint(0, 4 << 20)
        well2 = rng.choice((core2, rng.randint(core2, 1 << 24), rng.randint(0, core2)))
        table.append((core2, well2, rng.randrange(1 << 24)))
    return table


def near_pair(rng, scale=0.7, dt_range=2000):
    base = [rng.randint(2 * CELL, 6 * CELL) for _ in range(3)]
    other = [b + int(rng.uniform(-scale, scale) * CELL) for b in base]
    vel_i = [rng.randint(-40000, 40000) for _ in range(3)]
    vel_j = [rng.randint(-40000, 40000) for _ in range(3)]
    state_i = da.pack_state(base, vel_i, rng.randrange(16), 0, 1)
    state_j = da.pack_state(other, vel_j, rng.randrange(16), rng.randint(0, 1), 1)
    t_i = rng.randrange(1 << 24)
    t_j = (t_i + rng.randint(-dt_range, dt_range)) & da.TIME_MASK
    return state_i, random_time(rng, t_i), state_j, random_time(rng, t_j)


def predict_line(state_i, time_i, state_j, time_j, table, window_log2, halo_walk):
    self_pair = state_i == state_j and time_i == time_j
    if self_pair:
        result = (True, da.cell_crossing(state_i, time_i, window_log2))
    else:
        result = da.predict_pair(state_i, time_i, state_j, time_j, table, window_log2, halo_walk)
    value = state_i
    value = (value << 32) | time_i
    value = (value << 128) | state_j
    value = (value << 32) | time_j
    for core2, well2, _ in table:
        value = (value << 28) | core2
        value = (value << 28) | well2
    value = (value << 8) | window_log2
    value = (value << 8) | (int(halo_walk) << 1) | int(self_pair)
    value = (value << 32) | (int(result[0]) << 24) | result[1]
    return value


PREDICT_DIGITS = (128 + 32 + 128 + 32 + 6 * 28 + 8 + 8 + 32) // 4
PREDICT_FORMAT = ("state_i[127:0] time_i[31:0] state_j[127:0] time_j[31:0], then core2 and "
                  "well2 of pair classes 0, 1, 2 (28 bits each), window_log2[7:0], flags[7:0] "
                  "(bit 0 self pair, bit 1 halo walk), expected {7'b0, event, time[23:0]}; "
                  "%d hex digits a line" % PREDICT_DIGITS)


def predict_vectors(rng):
    lines = []

    # Add pairs from the workload
    engine, _, _ = dm.run_workload(6000)
    ids = [id for id in range(dm.IDS) if engine.taken[id]]
    for _ in range(500):
        i, j = rng.sample(ids, 2)
        lines.append(predict_line(engine.state[i], engine.time[i], engine.state[j], engine.time[j],
                                  engine.table, WINDOW_LOG2, False))

    # Add near pairs with random tables and times
    for _ in range(900):
        table = TABLE if rng.random() < 0.5 else random_table(rng)
        state_i, time_i, state_j, time_j = near_pair(rng, dt_range=rng.choice((0, 300, 5000, 90000)))
        halo_walk = rng.random() < 0.1
        if halo_walk:
            state_i |= 1 << 3
        lines.append(predict_line(state_i, time_i, state_j, time_j, table,
                                  rng.randint(8, 16), halo_walk))

    # Add self pairs
    for _ in range(400):
        speed = rng.choice((20, 1000, 40000, 131071))
        state = random_state(rng, 0, 7, speed)
        time = random_time(rng)
        lines.append(predict_line(state, time, state, time, TABLE, rng.randint(8, 16), False))

    # Add corners: equal velocities, cores touching, far pairs, full-scale values
    corners = []
    zero = da.pack_time(100, 1, 3)
    a = da.pack_state(at(3.5, 3.5, 3.5), [5000, 0, 0], 0, 0, 1)
    corners.append((a, zero, da.pack_state(at(3.9, 3.5, 3.5), [5000, 0, 0], 0, 0, 1), zero))
    corners.append((a, zero, da.pack_state(at(3.8, 3.5, 3.5), [-5000, 0, 0], 0, 0, 1), zero))
    corners.append((a, zero, da.pack_state(at(5.51, 3.5, 3.5), [-90000, 0, 0], 0, 0, 1), zero))
    corners.append((a, zero, da.pack_state(at(5.49, 3.5, 3.5), [-90000, 0, 0], 0, 0, 1), zero))
    wrap = da.pack_time(da.TIME_MASK - 10, 1, 0)
    corners.append((a, wrap, da.pack_state(at(3.95, 3.5, 3.5), [-5000, 0, 0], 0, 0, 1),
                    da.pack_time(20, 1, 0)))
    corners.append((da.pack_state([0, 0, 0], [131071, 131071, 131071], 1, 0, 1), zero,
                    da.pack_state([CELL // 4] * 3, [-131072] * 3, 1, 0, 1), zero))
    corners.append((da.pack_state([da.POS_MASK] * 3, [-131072] * 3, 1, 0, 1), zero,
                    da.pack_state([da.POS_MASK - CELL // 3] * 3, [131071] * 3, 1, 0, 1), zero))
    for state_i, time_i, state_j, time_j in corners:
        for table in (TABLE, [(TABLE[2][1], TABLE[2][1], 0)] * 3, [TABLE[2]] * 3):
            lines.append(predict_line(state_i, time_i, state_j, time_j, table, 14, False))
            lines.append(predict_line(state_j, time_j, state_i, time_i, table, 14, False))
    while len(lines) < 2000:
        state_i, time_i, state_j, time_j = near_pair(rng, scale=0.4, dt_range=100)
        lines.append(predict_line(state_i, time_i, state_j, time_j, TABLE, 14, False))
    return lines


KIND_CODES = {"none": 0, "core": 1, "capture": 2, "escape": 3, "bounce_back": 4, "crossing": 5}
COMMIT_DIGITS = (128 + 32 + 128 + 32 + 32 + 9 * 28 + 8 + 8 + 128 + 128 + 32 + 32 + 8) // 4
COMMIT_FORMAT = ("state_o[127:0] time_o[31:0] state_p[127:0] time_p[31:0] T[31:0] (24 bits used), "
                 "then core2, well2 and depth of pair classes 0, 1, 2 (28 bits each), "
                 "window_log2[7:0], flags[7:0] (bit 0 cell crossing), expected new_state_o[127:0] "
                 "new_state_p[127:0] new_time_o[31:0] new_time_p[31:0] and result[7:0] "
                 "(bits 3:0 kind: 0 none, 1 core, 2 capture, 3 escape, 4 bounce back, 5 crossing; "
                 "bit 4 alias of o, bit 5 alias of p); %d hex digits a line" % COMMIT_DIGITS)


def commit_line(state_o, time_o, state_p, time_p, T, table, window_log2, crossing):
    if crossing:
        new_o = da.commit_crossing(state_o, time_o, T)
        new_p = new_o
        kind = "crossing"
        time_p = time_o
        state_p = state_o
    else:
        new_o, new_p, kind = da.commit_pair(state_o, time_o, state_p, time_p, T, table)
    new_time_o, alias_o = da.writeback_time(time_o, T, window_log2)
    new_time_p, alias_p = da.writeback_time(time_p, T, window_log2)
    value = state_o
    value = (value << 32) | time_o
    value = (value << 128) | state_p
    value = (value << 32) | time_p
    value = (value << 32) | T
    for entry in table:
        for field in entry:
            value = (value << 28) | field
    value = (value << 8) | window_log2
    value = (value << 8) | int(crossing)
    value = (value << 128) | new_o
    value = (value << 128) | new_p
    value = (value << 32) | new_time_o
    value = (value << 32) | new_time_p
    value = (value << 8) | KIND_CODES[kind] | (int(alias_o) << 4) | (int(alias_p) << 5)
    return value


def commit_vectors(rng):
    lines = []

    # Commit predicted events, as the engine does
    while len(lines) < 700:
        table = TABLE if rng.random() < 0.6 else shallow_table()
        state_o, time_o, state_p, time_p = near_pair(rng, scale=0.6, dt_range=3000)
        has_event, T = da.predict_pair(state_o, time_o, state_p, time_p, table, WINDOW_LOG2)
        if not has_event:
            continue
        lines.append(commit_line(state_o, time_o, state_p, time_p, T, table,
                                 rng.choice((10, 14, 16)), False))

    # Commit at arbitrary times, including pairs that separate
    for _ in range(150):
        table = random_table(rng)
        state_o, time_o, state_p, time_p = near_pair(rng, scale=0.5, dt_range=500)
        T = (max(da.time_of(time_o), da.time_of(time_p)) + rng.randint(0, 2000)) & da.TIME_MASK
        lines.append(commit_line(state_o, time_o, state_p, time_p, T, table, 14, False))

    # Commit cell crossings
    for _ in range(150):
        state = random_state(rng, 1, 6, rng.choice((1000, 40000, 131071)))
        time = random_time(rng)
        T = da.cell_crossing(state, time, 14)
        lines.append(commit_line(state, time, state, time, T, TABLE, 14, True))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the Chiton-DMD case files.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--no-vectors", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for make in CASES:
        case = make()
        if args.only and case.name not in args.only:
            continue
        print("case %-14s" % case.name, end=" ", flush=True)
        engine, meta = write_case(args.out, case)
        print("loads %4d  run %2d  expect %4d  events %5d  head %6d  ids %3d  errors %x" % (
            meta[1], meta[2], meta[3], meta[4], meta[5], meta[6], meta[7]), flush=True)

    if not args.no_vectors:
        rng = random.Random(11)
        print("writing predict_vectors.hex", flush=True)
        write_hex(os.path.join(args.out, "predict_vectors.hex"), predict_vectors(rng),
                  PREDICT_DIGITS, PREDICT_FORMAT)
        print("writing commit_vectors.hex", flush=True)
        write_hex(os.path.join(args.out, "commit_vectors.hex"), commit_vectors(rng),
                  COMMIT_DIGITS, COMMIT_FORMAT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
