#!/usr/bin/env python3
# Chiton-DMD event-level model

import argparse
import bisect
import math
import random
import sys

import dmd_arith as da

IDS = 512
SLOTS = 3
CELL = 1 << da.CELL_SHIFT

OP_LOAD = 1
OP_HALO_ARRIVE = 2
OP_HALO_UPDATE = 3
OP_REMOVE = 4
OP_HORIZON = 5
OP_READ = 6

OUT_ID_ASSIGNED = 1
OUT_HALO_EXPORT = 2
OUT_MIGRATE = 3
OUT_STATE = 4
OUT_HEAD_TIME = 5

ERROR_BITS = {"queue_overflow": 0, "cell_overflow": 1, "store_full": 2, "counter_alias": 3,
              "tick_conflict": 4}

# Queue key {T mod 2^18, local, tie}, compared by the sign of a 20-bit difference
KEY_TIME_BITS = 18
KEY_TIME_MASK = (1 << KEY_TIME_BITS) - 1
KEY_MASK = (1 << (KEY_TIME_BITS + 2)) - 1
MIRROR_PAIRS = 4

# Table register addresses
REG_CONTROL = 0x00
REG_WINDOW_LOG2 = 0x01


def table_writes(table):
    writes = []
    for k, (core2, well2, depth) in enumerate(table):
        base = 0x08 + 6 * k
        for offset, value in ((0, core2), (2, well2), (4, depth)):
            writes.append((base + offset, value & 0xFFFF))
            writes.append((base + offset + 1, value >> 16))
    return writes


# Flits

def header(op, id=0, time=0, type=0, tag=0, refused=0, time_bits=0):
    return ((op & 0xF) << 124) | ((id & 0x1FF) << 115) | ((time & da.TIME_MASK) << 91) \
        | ((type & 0xF) << 87) | ((tag & 0xFFFF) << 71) | ((refused & 1) << 70) \
        | ((time_bits & 0xFF) << 62)


def parse_header(flit):
    return dict(op=(flit >> 124) & 0xF, id=(flit >> 115) & 0x1FF, time=(flit >> 91) & da.TIME_MASK,
                type=(flit >> 87) & 0xF, tag=(flit >> 71) & 0xFFFF, refused=(flit >> 70) & 1,
                time_bits=(flit >> 62) & 0xFF)


def has_payload(op):
    return op in (OP_LOAD, OP_HALO_ARRIVE, OP_HALO_UPDATE)


def split_messages(flits):
    messages = []
    index = 0
    while index < len(flits):
        head = parse_header(flits[index])
        payload = None
        if has_payload(head["op"]):
            payload = flits[index + 1]
            index += 1
        messages.append((head, payload))
        index += 1
    return messages


def split_outbound(flits):
    messages = []
    index = 0
    while index < len(flits):
        head = parse_header(flits[index])
        payload = None
        if head["op"] in (OUT_HALO_EXPORT, OUT_MIGRATE, OUT_STATE):
            payload = flits[index + 1]
            index += 1
        messages.append((head, payload))
        index += 1
    return messages


def cell_index(cell):
    return (cell[0] << 6) | (cell[1] << 3) | cell[2]


def cell_address(cell):
    """Bank and word of a cell."""
    x, y, z = cell
    return ((x + y + z) & 1, (x << 5) | (y << 2) | (z >> 1))


def is_halo_cell(cell):
    return any(c in (0, 7) for c in cell)


def is_border_cell(cell):
    return not is_halo_cell(cell) and any(c in (1, 6) for c in cell)


def queue_key(time, local, tie):
    return ((time & KEY_TIME_MASK) << 2) | (int(local) << 1) | int(tie)


class Entry:
    __slots__ = ("key", "absolute", "owner", "partner", "owner_counter", "partner_counter")

    def __init__(self, key, absolute, owner, partner, owner_counter, partner_counter):
        self.key = key
        self.absolute = absolute
        self.owner = owner
        self.partner = partner
        self.owner_counter = owner_counter
        self.partner_counter = partner_counter

    @property
    def local(self):
        return bool(self.key & 2)

    @property
    def tie(self):
        return bool(self.key & 1)


class Engine:
    def __init__(self, queue_nodes=16, log=None):
        self.capacity = 32 * queue_nodes
        self.log = log
        self.window_log2 = 14
        self.table = [(0, 0, 0)] * 3
        self.state = [0] * IDS
        self.time = [0] * IDS
        self.taken = [False] * IDS
        self.cells = [[None] * SLOTS for _ in range(512)]
        self.cell_overflow = [False] * 512
        self.queue = []
        self.pending = []
        self.now = 0
        self.now_key = 0
        self.conflict = None
        self.mirror_depth = MIRROR_PAIRS
        self.mirror_tick = None
        self.mirror_pairs = []
        self.horizon = None
        self.run = False
        self.reported = False
        self.errors = set()
        self.inbox = []
        self.held = None
        self.outbox = []
        self.events = []

        # Statistics
        self.stats = dict(events=0, pairs=0, walks=0, stale_owner=0, stale_partner=0,
                          updates=0, queue_peak=0, max_epoch_count=0, window_violation=0)
        self.walks_by_kind = dict(event=0, stale=0, halo=0, load=0)
        self.pairs_by_kind = dict(event=0, stale=0, halo=0, load=0)
        self.writebacks = {}
        self.trace = []

    # Configuration

    def write_register(self, address, data):
        if address == REG_CONTROL:
            self.run = bool(data & 1)
            if data & 2:
                self.errors.clear()
                self.conflict = None
        elif address == REG_WINDOW_LOG2:
            self.window_log2 = data
        elif 0x08 <= address < 0x08 + 18:
            k, offset = divmod(address - 0x08, 6)
            entry = list(self.table[k])
            field = offset // 2
            if offset % 2:
                entry[field] = (entry[field] & 0xFFFF) | (data << 16)
            else:
                entry[field] = (entry[field] & ~0xFFFF) | data
            self.table[k] = tuple(entry)

    def configure(self, table, window_log2):
        for address, data in table_writes(table) + [(REG_WINDOW_LOG2, window_log2)]:
            self.write_register(address, data)

    def error_word(self):
        return sum(1 << ERROR_BITS[name] for name in self.errors)

    def set_error(self, name):
        if name not in self.errors and self.log:
            self.log("error %s" % name)
        self.errors.add(name)

    # Particle store

    def fields(self, id):
        return da.unpack_state(self.state[id])

    def counter(self, id):
        return da.counter_of(self.time[id])

    def cell_of_id(self, id):
        return tuple(da.cell_of(self.fields(id)["pos"]))

    def list_in(self, id, cell):
        slots = self.cells[cell_index(cell)]
        for slot in range(SLOTS):
            if slots[slot] is None:
                slots[slot] = id
                return
        self.cell_overflow[cell_index(cell)] = True
        self.set_error("cell_overflow")

    def cell_word(self, cell):
        """Bank, word address and 34-bit cell word of a cell."""
        word = int(self.cell_overflow[cell_index(cell)]) << 30
        for slot, id in enumerate(self.cells[cell_index(cell)]):
            if id is not None:
                word |= (0x200 | id) << (10 * slot)
        bank, address = cell_address(cell)
        return bank, address, word

    def unlist(self, id, cell):
        slots = self.cells[cell_index(cell)]
        for slot in range(SLOTS):
            if slots[slot] == id:
                slots[slot] = None

    def move_cell(self, id, old_cell):
        new_cell = self.cell_of_id(id)
        if new_cell != old_cell:
            self.unlist(id, old_cell)
            self.list_in(id, new_cell)

    def allocate(self):
        for id in range(IDS):
            if not self.taken[id]:
                self.taken[id] = True
                return id
        return None

    def note_writeback(self, id, T):
        self.writebacks.setdefault(id, []).append(T)

    def write_time(self, id, T):
        word, alias = da.writeback_time(self.time[id], T, self.window_log2)
        self.time[id] = word
        self.stats["max_epoch_count"] = max(self.stats["max_epoch_count"], da.epoch_count_of(word))
        self.note_writeback(id, self.now_key + da.time_diff(T, self.now))
        if alias:
            self.set_error("counter_alias")

    def send(self, flit, payload=None):
        self.outbox.append(flit)
        if payload is not None:
            self.outbox.append(payload)

    def send_particle(self, op, id):
        fields = self.fields(id)
        self.send(header(op, id=id, time=da.time_of(self.time[id]), type=fields["type"],
                         time_bits=self.time[id] & 0xFF), self.state[id])

    # Queue

    def key_offset(self, key):
        """Position of a key after now's key, as the 20-bit comparison orders it."""
        return (key - queue_key(self.now, 0, 0)) & KEY_MASK

    def insert(self, time, owner, partner, owner_counter, partner_counter, local=True, tie=False):
        offset = da.time_diff(time, self.now)
        if offset < 0:
            offset = 0
            time = self.now
        if offset >= 1 << (KEY_TIME_BITS - 1):
            self.stats["window_violation"] += 1
        key = queue_key(time, local, tie)
        entry = Entry(key, self.now_key + offset, owner, partner, owner_counter, partner_counter)

        # Go behind every entry that is not later
        position = bisect.bisect_right(self.queue, self.key_offset(key), key=lambda e: self.key_offset(e.key))
        self.queue.insert(position, entry)
        node = position // 32
        cost = 2 + min(32, len(self.queue) - 32 * node)
        if len(self.queue) > self.capacity:
            evicted = self.queue.pop()
            if self.counter(evicted.owner) == evicted.owner_counter:
                self.set_error("queue_overflow")
        self.stats["queue_peak"] = max(self.stats["queue_peak"], len(self.queue))
        return cost

    def pop_head(self):
        return self.queue.pop(0)

    # Walks

    def walk(self, id, kind):
        """Predict particle id against its 27 cells and queue the earliest event."""
        fields = self.fields(id)
        halo_walk = bool(fields["halo"])
        state_i = self.state[id]
        time_i = self.time[id]
        best_time = None
        best_partner = None
        best_shared = False
        shared_at_best = 0
        pairs = 0

        # Time the self pair first
        if not halo_walk:
            best_time = self.emitted(da.cell_crossing(state_i, time_i, self.window_log2))
            best_partner = id
            pairs += 1

        # Stream the 27 cells, dx fastest, slots in order
        cx, cy, cz = da.cell_of(fields["pos"])
        for dz in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    cell = (cx + dx, cy + dy, cz + dz)
                    if not all(0 <= c < 8 for c in cell):
                        continue
                    for partner in self.cells[cell_index(cell)]:
                        if partner is None or partner == id:
                            continue
                        if halo_walk and self.fields(partner)["halo"]:
                            continue
                        pairs += 1
                        has_event, time = da.predict_pair(state_i, time_i, self.state[partner],
                                                          self.time[partner], self.table,
                                                          self.window_log2, halo_walk)
                        if not has_event:
                            continue

                        # Keep the earliest emitted time, a shared candidate over a local one
                        time = self.emitted(time)
                        shared = halo_walk or bool(self.fields(partner)["halo"])
                        difference = None if best_time is None else da.time_diff(time, best_time)
                        if difference is None or difference < 0:
                            best_time, best_partner, best_shared = time, partner, shared
                            shared_at_best = int(shared)
                        elif difference == 0 and shared:
                            shared_at_best += 1
                            if not best_shared:
                                best_partner, best_shared = partner, True

        # A halo walk keeps no event beyond the window
        if best_time is not None and halo_walk:
            if da.time_diff(best_time, self.now) > (1 << self.window_log2):
                best_time = None

        self.stats["walks"] += 1
        self.stats["pairs"] += pairs
        self.walks_by_kind[kind] += 1
        self.pairs_by_kind[kind] += pairs
        entry = None
        if best_time is not None:
            entry = (best_time, id, best_partner, self.counter(id), self.counter(best_partner),
                     not best_shared, best_shared and shared_at_best >= 2)
        self.pending.append(entry)
        self.trace.append(("walk", kind, pairs, entry is not None))

    def emitted(self, time):
        """Time that an entry carries, max(T, now)."""
        return self.now if da.time_diff(time, self.now) < 0 else time

    def settle_walks(self):
        """Insert the entries of every walk in flight, in walk order."""
        for entry in self.pending:
            if entry is not None:
                cost = self.insert(*entry)
                self.trace.append(("insert", cost))
        self.pending = []

    # Mesh requests

    def execute(self, head, payload):
        op = head["op"]
        id = head["id"]
        if op in (OP_LOAD, OP_HALO_ARRIVE):
            self.load(head, payload, op == OP_HALO_ARRIVE)
        elif op == OP_REMOVE:
            if self.taken[id] and self.fields(id)["valid"]:
                self.remove(id)
        elif op == OP_HORIZON:
            self.horizon = head["time"]
            self.reported = False
        elif op == OP_READ:
            self.send_particle(OUT_STATE, id)

    def load(self, head, payload, halo):
        id = self.allocate()
        if id is None:
            self.set_error("store_full")
            self.send(header(OUT_ID_ASSIGNED, tag=head["tag"], refused=1))
            return
        fields = da.unpack_state(payload)
        self.state[id] = da.pack_state(fields["pos"], fields["vel"], head["type"], int(halo), 1)
        self.time[id] = da.load_time(self.time[id], head["time"])
        self.list_in(id, self.cell_of_id(id))
        self.send(header(OUT_ID_ASSIGNED, id=id, tag=head["tag"]))
        self.walk(id, "load")

    def remove(self, id):
        self.unlist(id, self.cell_of_id(id))
        self.state[id] &= ~(1 << 2)
        self.time[id] = (self.time[id] & ~0xF) | ((self.counter(id) + 1) & 0xF)
        self.taken[id] = False

    def update_applicable(self):
        if self.held is None:
            return False
        head, _ = self.held
        if not self.queue:
            return True
        return da.time_diff(self.queue[0].time_24(self), head["time"]) > 0

    def apply_update(self):
        head, payload = self.held
        self.held = None
        id = head["id"]
        self.stats["updates"] += 1
        fields = da.unpack_state(payload)
        old_cell = self.cell_of_id(id)
        own = self.fields(id)
        self.state[id] = da.pack_state(fields["pos"], fields["vel"], own["type"], 1, 1)
        self.write_time(id, head["time"])
        self.move_cell(id, old_cell)
        self.walk(id, "halo")

    # Commit

    def commit(self, entry):
        T24 = entry.time_24(self)
        self.now = T24
        self.now_key = entry.absolute
        owner = entry.owner
        partner = entry.partner
        old_owner_cell = self.cell_of_id(owner)
        old_partner_cell = self.cell_of_id(partner)

        if owner == partner:
            self.state[owner] = da.commit_crossing(self.state[owner], self.time[owner], T24)
            kind = "crossing"
            self.write_time(owner, T24)
            particles = [(owner, old_owner_cell)]
        else:
            new_owner, new_partner, kind = da.commit_pair(self.state[owner], self.time[owner],
                                                         self.state[partner], self.time[partner],
                                                         T24, self.table)
            self.state[owner] = new_owner
            self.state[partner] = new_partner
            self.write_time(owner, T24)
            self.write_time(partner, T24)
            particles = [(owner, old_owner_cell), (partner, old_partner_cell)]

        # Move cells, then export or migrate the local particles
        for id, old_cell in particles:
            self.move_cell(id, old_cell)
        for id, old_cell in particles:
            fields = self.fields(id)
            if fields["halo"]:
                continue
            cell = self.cell_of_id(id)
            if is_halo_cell(cell):
                self.state[id] |= 1 << 3
                self.send_particle(OUT_MIGRATE, id)
            elif is_border_cell(cell):
                self.send_particle(OUT_HALO_EXPORT, id)

        # Keep the shared pairs of this tick for the mirror exception
        if self.mirror_tick != T24:
            self.mirror_tick = T24
            self.mirror_pairs = []
        if not entry.local:
            self.mirror_pairs.append((owner, partner))
            del self.mirror_pairs[:max(0, len(self.mirror_pairs) - self.mirror_depth)]

        self.stats["events"] += 1
        self.events.append((T24, owner, partner, kind))
        if self.log:
            self.log("commit %6d  t=%d  %3d %3d  %s" % (self.stats["events"], T24, owner, partner, kind))
        for id, _ in particles:
            self.walk(id, "event")

    def peek_candidate(self):
        """The head that a peek would read before the walks in flight insert."""
        for entry in self.queue:
            if self.counter(entry.owner) != entry.owner_counter:
                continue
            if self.counter(entry.partner) != entry.partner_counter:
                return None
            return entry
        return None

    def step(self):
        """Take one decision with no walk in flight; return False when the engine waits."""
        candidate = self.peek_candidate() if self.pending else "settled"
        self.settle_walks()

        if self.update_applicable():
            self.apply_update()
            self.trace.append(("decide", "update", candidate not in (None, "settled")))
            return True

        if not self.run or self.horizon is None:
            return False
        if self.errors:
            self.report_head()
            return False
        if not self.queue:
            self.report_head()
            return False

        entry = self.queue[0]
        if self.tick_conflict(entry):
            self.set_error("tick_conflict")
            if self.conflict is None:
                self.conflict = (entry.time_24(self), entry.owner, entry.partner)
            self.report_head()
            return False
        if self.counter(entry.owner) != entry.owner_counter:
            self.pop_head()
            self.stats["stale_owner"] += 1
            self.trace.append(("decide", "drop_owner", False))
            return True
        if self.counter(entry.partner) != entry.partner_counter:
            self.pop_head()
            self.stats["stale_partner"] += 1
            self.trace.append(("decide", "drop_partner", False))
            self.walk(entry.owner, "stale")
            return True

        if da.time_diff(self.horizon, entry.time_24(self)) < 0:
            self.report_head()
            return False

        self.pop_head()
        if candidate == "settled":
            outcome = "settled"
        elif candidate is entry:
            outcome = "hit"
        elif candidate is None:
            outcome = "wait"
        else:
            outcome = "squash"
        self.trace.append(("decide", "commit", outcome))
        self.commit(entry)
        return True

    def tick_conflict(self, entry):
        """Detection of a second shared event of one particle at the head's tick."""
        T = entry.time_24(self)
        owner_live = self.counter(entry.owner) == entry.owner_counter
        partner_live = self.counter(entry.partner) == entry.partner_counter
        ids = (entry.owner, entry.partner)

        # Live heads are judged only when they would commit
        if owner_live and partner_live:
            if da.time_diff(self.horizon, T) < 0:
                return False
            if entry.tie:
                return True
            return not entry.local and any(da.time_of(self.time[id]) == T for id in ids)

        # A stale shared head is a conflict unless it mirrors a pair committed
        # at this tick. A tied head is no mirror, because its tie stands for a
        # second shared event.
        if entry.local:
            return False
        if not entry.tie and self.mirror_tick == T and any(pair in self.mirror_pairs for pair in (ids, ids[::-1])):
            return False
        for id, counter in ((entry.owner, entry.owner_counter), (entry.partner, entry.partner_counter)):
            if not self.fields(id)["valid"]:
                continue
            if self.counter(id) == (counter + 1) & 0xF and da.time_of(self.time[id]) == T:
                return True
        return False

    def report_head(self):
        if self.reported:
            return
        self.reported = True
        time = self.horizon
        if self.queue:
            time = self.queue[0].time_24(self)
        self.send(header(OUT_HEAD_TIME, time=time))
        if self.log:
            self.log("stop, HEAD_TIME %d" % time)

    def deliver(self, flits):
        self.inbox.extend(split_messages(flits))
        self.settle()

    def settle(self):
        while True:
            progressed = False
            while self.inbox:
                head, payload = self.inbox[0]
                if self.held is not None and head["op"] != OP_HORIZON:
                    break
                if self.pending and head["op"] != OP_HORIZON:
                    self.settle_walks()
                self.inbox.pop(0)
                progressed = True
                if head["op"] == OP_HALO_UPDATE:
                    id = head["id"]
                    if self.taken[id] and self.fields(id)["valid"] and self.fields(id)["halo"]:
                        self.held = (head, payload)
                else:
                    self.execute(head, payload)
            if self.step():
                continue
            if not progressed:
                self.settle_walks()
                return

    # Answers

    def expected_states(self):
        flits = []
        for id in range(IDS):
            if self.taken[id] and self.fields(id)["valid"]:
                fields = self.fields(id)
                flits.append(header(OUT_STATE, id=id, time=da.time_of(self.time[id]),
                                    type=fields["type"], time_bits=self.time[id] & 0xFF))
                flits.append(self.state[id])
        return flits

    def live_entries_per_particle(self):
        counts = {}
        for entry in self.queue:
            if self.counter(entry.owner) == entry.owner_counter and \
                    self.counter(entry.partner) == entry.partner_counter:
                counts[entry.owner] = counts.get(entry.owner, 0) + 1
        return counts


def _time_24(entry, engine):
    offset = ((entry.key >> 2) - engine.now) & KEY_TIME_MASK
    return (engine.now + offset) & da.TIME_MASK


Entry.time_24 = _time_24


# Workload

WORKLOAD_WINDOW_LOG2 = 14
CORE_DIAMETER = 0.35
WELL_DIAMETER = 0.6
SPEED_SIGMA = 20000
WELL_DEPTH = 4000000
WORKLOAD_HORIZON = 90000


def workload_table():
    core2 = int((CORE_DIAMETER * CELL) ** 2) >> 14
    well2 = int((WELL_DIAMETER * CELL) ** 2) >> 14
    return [(core2, core2, 0), (core2, core2, 0), (core2, well2, WELL_DEPTH)]


def cluster_cells(radius):
    centre = 3.5
    cells = []
    for z in range(1, 7):
        for y in range(1, 7):
            for x in range(1, 7):
                if math.dist((x, y, z), (centre,) * 3) <= radius:
                    cells.append((x, y, z))
    return cells


def make_workload(seed=7, radius=2.6, single_share=0.3):
    """A folded cluster: one bound hydrophobic pair in every cell, polar beads between."""
    rng = random.Random(seed)
    particles = []
    occupancy = {}
    for cell in cluster_cells(radius):
        centre = [(c + 0.5) * CELL for c in cell]
        axis = sum(cell) % 3

        # Place the pair on the cell's axis, inside the well, moving apart or together
        half = rng.uniform(0.2, 0.28) * CELL
        speed = rng.randint(12000, 19000) * rng.choice((1, -1))
        for sign in (1, -1):
            pos = list(centre)
            pos[axis] += sign * half
            vel = [0, 0, 0]
            vel[axis] = sign * speed
            particles.append(([int(p) for p in pos], vel, 1))
        occupancy[cell] = 2

        # Add a slow polar bead off the axis
        if rng.random() < single_share:
            pos = list(centre)
            for other in range(3):
                if other != axis:
                    pos[other] += 0.3 * CELL
            vel = [rng.randint(-300, 300) for _ in range(3)]
            particles.append(([int(p) for p in pos], vel, 0))
            occupancy[cell] = 3
    return particles, occupancy


def load_flits(particles, halo=False, time=0):
    flits = []
    for tag, (pos, vel, type) in enumerate(particles):
        op = OP_HALO_ARRIVE if halo else OP_LOAD
        flits.append(header(op, time=time, type=type, tag=tag))
        flits.append(da.pack_state(pos, vel, type, int(halo), 1))
    return flits


# Performance

PREDICT_LATENCY = 40
PEEK_CYCLES = 28
DROP_CYCLES = 3
UPDATE_CYCLES = 6
WALK_OVERHEAD = 2
CELL_READ_CYCLES = 14


def simulate_cycles(trace):
    """Replay the decisions and walks of a run on a cycle-cost timeline."""
    groups = [dict(decision=None, walks=[], inserts=[])]
    for item in trace:
        if item[0] == "walk":
            groups[-1]["walks"].append(item)
        elif item[0] == "insert":
            groups[-1]["inserts"].append(item[1])
        elif item[0] == "decide":
            groups.append(dict(decision=item, walks=[], inserts=[]))

    walker_free = 0
    queue_free = 0
    inflight = 0
    unit = 0
    pops = []
    squashes = 0
    waits = 0

    for group in groups:
        decision = group["decision"]
        if decision is None:
            request = 0
        elif decision[1] == "drop_owner":
            unit += DROP_CYCLES
            request = unit
        elif decision[1] in ("drop_partner", "update"):
            unit = max(unit, inflight) + (DROP_CYCLES if decision[1] == "drop_partner" else UPDATE_CYCLES)
            request = unit
            if decision[1] == "update" and decision[2]:
                squashes += 1
        else:
            outcome = decision[2]
            peek_done = unit + PEEK_CYCLES
            if outcome in ("hit", "settled"):
                pop = max(peek_done, inflight) + 1
                request = peek_done
            elif outcome == "squash":
                # Drop the tagged walks at the squash and peek again
                squashes += 1
                squash = max(peek_done, inflight)
                walker_free = max(walker_free, squash)
                pop = squash + PEEK_CYCLES + 1
                request = pop - 1
            else:
                waits += 1
                pop = max(unit, inflight) + PEEK_CYCLES + 1
                request = pop - 1
            pops.append(pop)
            unit = pop + 1

        # Stream the walks, predict them and insert their entries
        costs = list(group["inserts"])
        for _, _, pairs, has_entry in group["walks"]:
            start = max(request, walker_free)
            walker_free = start + WALK_OVERHEAD + max(pairs, CELL_READ_CYCLES)
            done = walker_free + PREDICT_LATENCY + 1
            if has_entry:
                insert_start = max(done, queue_free)
                queue_free = insert_start + (costs.pop(0) if costs else 34)
                done = queue_free
            inflight = max(inflight, done)

    cycles = pops[-1] - pops[0] if len(pops) > 1 else 0
    return dict(events=len(pops), squashes=squashes, waits=waits, cycles=cycles)


def writes_in_window(times, window):
    best = 0
    start = 0
    for end in range(len(times)):
        while times[end] - times[start] >= window:
            start += 1
        best = max(best, end - start + 1)
    return best


def run_workload(horizon, seed=7, log=None):
    particles, occupancy = make_workload(seed)
    engine = Engine(log=log)
    engine.configure(workload_table(), WORKLOAD_WINDOW_LOG2)
    engine.deliver(load_flits(particles))
    engine.write_register(REG_CONTROL, 1)
    engine.deliver([header(OP_HORIZON, time=horizon)])
    return engine, particles, occupancy


def report(engine, occupancy):
    stats = engine.stats
    events = max(stats["events"], 1)
    cycles = simulate_cycles(engine.trace)
    window = 1 << engine.window_log2
    most_in_window = max((writes_in_window(times, window) for times in engine.writebacks.values()),
                         default=0)
    lines = []
    lines.append("particles                %d in %d cells (%.2f a cell, at most %d)" % (
        sum(occupancy.values()), len(occupancy), sum(occupancy.values()) / len(occupancy),
        max(occupancy.values())))
    lines.append("committed events         %d, now %d" % (stats["events"], engine.now))
    kinds = {}
    for _, _, _, kind in engine.events:
        kinds[kind] = kinds.get(kind, 0) + 1
    lines.append("event kinds              " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    for kind in ("event", "stale", "halo", "load"):
        lines.append("walks per event, %-7s %.3f  (%d pairs)" % (
            kind, engine.walks_by_kind[kind] / events, engine.pairs_by_kind[kind]))
    run_pairs = stats["pairs"] - engine.pairs_by_kind["load"]
    lines.append("pairs_per_event          %.1f  (run walks only)" % (run_pairs / events))
    lines.append("stale drops              owner %d, partner %d" % (stats["stale_owner"], stats["stale_partner"]))
    lines.append("squash rate              %.3f  (%d squashes, %d waits for a stale head)" % (
        cycles["squashes"] / events, cycles["squashes"], cycles["waits"]))
    lines.append("queue peak               %d of %d" % (stats["queue_peak"], engine.capacity))
    lines.append("most write-backs         %d in one epoch, %d in any window of %d ticks" % (
        stats["max_epoch_count"], most_in_window, window))
    lines.append("entries beyond 2^17      %d" % stats["window_violation"])
    lines.append("cycles_per_event         %.1f" % (cycles["cycles"] / max(cycles["events"] - 1, 1)))
    lines.append("errors                   %s" % (", ".join(sorted(engine.errors)) or "none"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Run the Chiton-DMD model on the workload.")
    parser.add_argument("--horizon", type=int, default=None)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    horizon = args.horizon if args.horizon is not None else WORKLOAD_HORIZON
    log = (lambda text: print(text, flush=True)) if args.verbose else None
    print("loading the workload, horizon %d" % horizon, flush=True)
    engine, particles, occupancy = run_workload(horizon, args.seed, log)
    for line in report(engine, occupancy):
        print(line)
    return 1 if engine.errors else 0


if __name__ == "__main__":
    sys.exit(main())
