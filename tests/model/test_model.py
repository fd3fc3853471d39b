# Engine model tests

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import dmd_arith as da
import dmd_model as dm
import gen_cases as gc


class CheckedEngine(dm.Engine):
    """Engine that checks one live entry per particle at every decision."""

    def step(self):
        taken = super().step()
        if not self.pending:
            counts = self.live_entries_per_particle()
            assert max(counts.values(), default=0) <= 1, counts
        return taken


def simulate(case, engine_class=dm.Engine):
    engine = engine_class()
    for address, data in case.config():
        engine.write_register(address, data)
    engine.deliver(case.loads)
    engine.write_register(dm.REG_CONTROL, 1)
    engine.deliver(case.run)
    return engine


def test_workload_figures():
    engine, _, occupancy = dm.run_workload(30000)
    events = engine.stats["events"]
    run_pairs = engine.stats["pairs"] - engine.pairs_by_kind["load"]
    assert not engine.errors
    assert events > 500
    assert run_pairs / events >= 76
    assert engine.stats["queue_peak"] < engine.capacity
    assert max(occupancy.values()) <= 3
    assert dm.simulate_cycles(engine.trace)["cycles"] / (events - 1) <= 128


def test_mirror_one_live_entry():
    engine = simulate(gc.case_mirror(), CheckedEngine)
    assert engine.stats["events"] >= 8
    assert engine.stats["stale_owner"] > 0 and engine.stats["stale_partner"] > 0
    assert not engine.errors


def test_core_pair_momentum():
    engine = simulate(gc.case_core_pair())
    assert [event[3] for event in engine.events] == ["core"]
    velocities = [engine.fields(id)["vel"] for id in (0, 1)]
    assert velocities == [[-20000, 0, 0], [20000, 0, 0]]


def test_well_pair_kinds():
    engine = simulate(gc.case_well_pair())
    kinds = [event[3] for event in engine.events]
    for kind in ("capture", "core", "escape", "bounce_back"):
        assert kind in kinds


def test_halo_update_meets():
    engine = simulate(gc.case_halo_update())
    assert engine.events[0][1:3] == (1, 0) and 40 < engine.events[0][0] <= 62
    assert engine.fields(0)["vel"][0] < -90000


def test_halo_early_held():
    engine = simulate(gc.case_halo_early())
    assert engine.events[0][0] < 80
    assert da.time_of(engine.time[0]) == 80
    assert engine.fields(0)["vel"][1] == 30000


def test_halo_meet_writes_copy():
    engine = simulate(gc.case_halo_meet())
    assert len(engine.events) == 1
    total = [a + b for a, b in zip(engine.fields(0)["vel"], engine.fields(1)["vel"])]
    assert total == [0, 2000, 0]
    assert da.counter_of(engine.time[1]) == 2
    exports = [head for head, _ in dm.split_outbound(engine.outbox) if head["op"] == dm.OUT_HALO_EXPORT]
    assert [head["id"] for head in exports] == [0]


def test_horizon_rules():
    case = gc.case_horizon()
    engine = simulate(case)
    horizon = dm.parse_header(case.run[-1])["time"]
    assert engine.events[-1][0] == horizon
    assert engine.stats["stale_partner"] == 1
    heads = [head for head, _ in dm.split_outbound(engine.outbox) if head["op"] == dm.OUT_HEAD_TIME]
    assert len(heads) == 1 and heads[0]["time"] > horizon


def test_error_cases():
    assert simulate(gc.case_alias()).errors == {"counter_alias"}
    assert simulate(gc.case_store_full()).errors == {"store_full"}
    engine = simulate(gc.case_cell_overflow())
    assert engine.errors == {"cell_overflow"}
    _, _, word = engine.cell_word((4, 3, 3))
    assert word >> 30 == 1


def first_export(engine, id):
    for head, payload in dm.split_outbound(engine.outbox):
        if head["op"] == dm.OUT_HALO_EXPORT and head["id"] == id:
            return head, payload
    return None, None


def test_same_tick_shared_first():
    here = simulate(gc.case_same_tick())
    there = simulate(gc.case_same_tick_neighbour())
    assert not here.errors and not there.errors
    assert here.events[0][0] == there.events[0][0] == 5363
    assert {here.events[0][1], here.events[0][2]} == {1, 2}

    # A's export here and its copy there must hold one state, six cells apart on x
    head, payload = first_export(here, 1)
    copy = there.fields(1)
    exported = da.unpack_state(payload)
    assert head["time"] == da.time_of(there.time[1]) == 5363
    assert copy["vel"] == exported["vel"] == [20000, 0, 0]
    assert copy["pos"] == [exported["pos"][0] + 6 * dm.CELL] + exported["pos"][1:]


def test_tick_conflicts():
    expected = {"tick_tie": (0, (5363, 2, 1)), "tick_stale": (1, (5363, 2, 0)),
                "tick_born": (1, (5363, 1, 0))}
    for make in (gc.case_tick_tie, gc.case_tick_stale, gc.case_tick_born):
        case = make()
        engine = simulate(case)
        events, conflict = expected[case.name]
        print(case.name, engine.events, engine.conflict, flush=True)
        assert engine.errors == {"tick_conflict"}
        assert engine.error_word() == 0x10
        assert engine.stats["events"] == events and engine.conflict == conflict
        assert engine.stats["stale_owner"] + engine.stats["stale_partner"] == 0

        # The conflicting head stays, and clearing the errors finds it again
        head = engine.queue[0]
        assert (head.time_24(engine), head.owner, head.partner) == conflict
        engine.write_register(dm.REG_CONTROL, 3)
        assert engine.conflict is None
        engine.settle()
        assert engine.conflict == conflict and engine.stats["events"] == events


def test_tick_mirror_needs_list():
    engine = simulate(gc.case_tick_mirror())
    assert [event[3] for event in engine.events] == ["core", "bounce_back"]
    assert not engine.errors and engine.stats["stale_owner"] == 1

    class NoMirror(dm.Engine):
        def __init__(self):
            super().__init__()
            self.mirror_depth = 0

    engine = simulate(gc.case_tick_mirror(), NoMirror)
    assert engine.conflict == (engine.events[-1][0], 0, 1)


def test_queue_key_order():
    engine = dm.Engine()
    engine.now = 0x3FFF0
    engine.insert(0x40010, 5, 5, 0, 0, local=True)
    engine.insert(0x40010, 6, 7, 0, 0, local=False, tie=True)
    engine.insert(0x40010, 7, 6, 0, 0, local=False)
    engine.insert(0x40000, 8, 8, 0, 0, local=True)
    assert [entry.owner for entry in engine.queue] == [8, 7, 6, 5]
    assert engine.queue[1].key == (0x10 << 2) and engine.queue[2].key == (0x10 << 2) | 1
    assert [entry.time_24(engine) for entry in engine.queue] == [0x40000] + [0x40010] * 3


class NodeChain(dm.Engine):
    """Engine whose queue places inserts as the chain of 32-entry nodes does.

    The probe compare of one node can be made to lose the borrow out of the
    key bits below a boundary, so that an entry that differs from that
    node's tail only below the boundary is not seen as earlier.
    """

    def __init__(self, faulty_node=None, boundary=0):
        super().__init__()
        self.faulty_node = faulty_node
        self.boundary = boundary

    def earlier(self, key, other, bits=0):
        width = dm.KEY_TIME_BITS + 2 - bits
        difference = ((key >> bits) - (other >> bits)) & ((1 << width) - 1)
        return bool(difference >> (width - 1))

    def insert(self, time, owner, partner, owner_counter, partner_counter, local=True, tie=False):
        offset = da.time_diff(time, self.now)
        if offset < 0:
            offset = 0
            time = self.now
        key = dm.queue_key(time, local, tie)
        entry = dm.Entry(key, self.now_key + offset, owner, partner, owner_counter, partner_counter)

        # Take the first node whose tail is later, or that has room
        for node in range(self.capacity // 32):
            stored = self.queue[32 * node:32 * node + 32]
            bits = self.boundary if node == self.faulty_node else 0
            if len(stored) < 32 or self.earlier(key, stored[-1].key, bits):
                break

        # Ripple in ahead of the first later entry, and push the rest on
        slot = next((n for n, other in enumerate(stored) if self.earlier(key, other.key)), len(stored))
        self.queue.insert(32 * node + slot, entry)
        if len(self.queue) > self.capacity:
            evicted = self.queue.pop()
            if self.counter(evicted.owner) == evicted.owner_counter:
                self.set_error("queue_overflow")
        self.stats["queue_peak"] = max(self.stats["queue_peak"], len(self.queue))
        return 2


def outcome(engine):
    return engine.stats["events"], engine.now, gc.head_time(engine), engine.expected_states()


def test_queue_key_reaches_node_9_borrows():
    case = gc.case_queue_key()
    reference = simulate(case)
    assert outcome(reference)[:3] == (333, 0x7FFF, 0x8010) and not reference.errors
    assert outcome(simulate(case, NodeChain)) == outcome(reference)
    for boundary in (4, 8, 12, 16):
        faulty = simulate(case, lambda: NodeChain(9, boundary))
        print("node 9 without the borrow below key bit %d: events %d, now %06x, head %06x" % (
            boundary, *outcome(faulty)[:3]), flush=True)
        assert outcome(faulty) != outcome(reference)


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            print("running", name, flush=True)
            function()
    print("all model tests passed")
