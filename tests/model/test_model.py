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


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            print("running", name, flush=True)
            function()
    print("all model tests passed")
