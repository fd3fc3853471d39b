# Arithmetic self-test

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import dmd_arith as da

CELL = 1 << 19
TABLE = [(2055000, 2055000, 0), (2055000, 2055000, 0), (2055000, 6040000, 400000)]


def state(pos, vel, type=0, halo=0):
    return da.pack_state(pos, vel, type, halo, 1)


def momentum(*words):
    total = [0, 0, 0]
    for word in words:
        for axis, v in enumerate(da.unpack_state(word)["vel"]):
            total[axis] += v
    return total


def test_pack_round_trip():
    word = state([CELL * 3 + 5, CELL * 4 + 77, CELL * 2], [-1000, 131071, -131072], type=9, halo=1)
    fields = da.unpack_state(word)
    assert fields["pos"] == [CELL * 3 + 5, CELL * 4 + 77, CELL * 2]
    assert fields["vel"] == [-1000, 131071, -131072]
    assert (fields["type"], fields["halo"], fields["valid"]) == (9, 1, 1)
    assert word & 3 == 0


def test_trunc0_and_isqrt():
    assert da.trunc0_div(-7, 2) == -3
    assert da.trunc0_div(7, -2) == -3
    assert da.trunc0_div(7, 2) == 3
    assert da.isqrt(15) == 3
    assert da.isqrt(16) == 4


def test_head_on_core():
    # Place two class-0 particles 0.5 cell apart, closing at 2 * 20000
    a = state([CELL * 3, CELL * 3, CELL * 3], [20000, 0, 0])
    b = state([CELL * 3 + CELL // 2, CELL * 3, CELL * 3], [-20000, 0, 0])
    time_word = da.pack_time(100, 1, 0)
    has_event, t_event = da.predict_pair(a, time_word, b, time_word, TABLE, 14)
    assert has_event and t_event > 100
    new_a, new_b, kind = da.commit_pair(a, time_word, b, time_word, t_event, TABLE)
    assert kind == "core"
    assert momentum(new_a, new_b) == momentum(a, b)
    va = da.unpack_state(new_a)["vel"]
    vb = da.unpack_state(new_b)["vel"]
    assert vb[0] - va[0] > 0
    assert abs((vb[0] - va[0]) - 40000) < 64


def test_capture_speeds_up():
    a = state([CELL * 3, CELL * 3, CELL * 3], [20000, 0, 0], type=1)
    b = state([CELL * 3 + CELL * 7 // 10, CELL * 3, CELL * 3], [-20000, 0, 0], type=1)
    time_word = da.pack_time(0, 1, 0)
    has_event, t_event = da.predict_pair(a, time_word, b, time_word, TABLE, 14)
    assert has_event
    new_a, new_b, kind = da.commit_pair(a, time_word, b, time_word, t_event, TABLE)
    assert kind == "capture"
    va = da.unpack_state(new_a)["vel"]
    vb = da.unpack_state(new_b)["vel"]
    assert va[0] - vb[0] > 40000
    assert momentum(new_a, new_b) == momentum(a, b)

    # Check the nudge left the pair inside the well
    terms = da.separation(da.unpack_state(new_a)["pos"], va, da.unpack_state(new_b)["pos"], vb)
    assert terms["q"] < TABLE[2][1]


def random_pair(rng):
    base = [CELL * rng.randint(2, 4) + rng.randrange(CELL) for _ in range(3)]
    offset = [rng.randint(-CELL // 2, CELL // 2) for _ in range(3)]
    a = state(base, [rng.randint(-40000, 40000) for _ in range(3)], type=rng.randint(0, 1))
    b = state([p + o for p, o in zip(base, offset)], [rng.randint(-40000, 40000) for _ in range(3)],
              type=rng.randint(0, 1))
    ta = da.pack_time(rng.randint(0, 3000), 1, rng.randrange(16))
    tb = da.pack_time(rng.randint(0, 3000), 1, rng.randrange(16))
    return a, ta, b, tb


def shift(word, cells):
    fields = da.unpack_state(word)
    pos = [p + c * CELL for p, c in zip(fields["pos"], cells)]
    return da.pack_state(pos, fields["vel"], fields["type"], fields["halo"], fields["valid"])


def inside(word, cells):
    # Keep the shifted pair clear of the frame edges, where positions wrap
    pos = da.unpack_state(word)["pos"]
    return all(CELL // 2 <= p + c * CELL < 15 * CELL // 2 for p, c in zip(pos, cells))


def test_antisymmetry():
    rng = random.Random(1)
    for _ in range(400):
        a, ta, b, tb = random_pair(rng)
        assert da.predict_pair(a, ta, b, tb, TABLE, 14) == da.predict_pair(b, tb, a, ta, TABLE, 14)
        t_commit = max(da.time_of(ta), da.time_of(tb)) + rng.randint(0, 500)
        new_a, new_b, kind = da.commit_pair(a, ta, b, tb, t_commit, TABLE)
        swapped_b, swapped_a, swapped_kind = da.commit_pair(b, tb, a, ta, t_commit, TABLE)
        assert (new_a, new_b, kind) == (swapped_a, swapped_b, swapped_kind)


def test_frame_shift():
    rng = random.Random(2)
    for _ in range(400):
        a, ta, b, tb = random_pair(rng)
        cells = [rng.choice((-2, -1, 1, 2)) for _ in range(3)]
        if not inside(a, cells) or not inside(b, cells):
            continue
        t_commit = max(da.time_of(ta), da.time_of(tb)) + rng.randint(0, 500)
        assert da.predict_pair(a, ta, b, tb, TABLE, 14) == \
            da.predict_pair(shift(a, cells), ta, shift(b, cells), tb, TABLE, 14)
        assert da.cell_crossing(a, ta, 14) == da.cell_crossing(shift(a, cells), ta, 14)
        new_a, new_b, kind = da.commit_pair(a, ta, b, tb, t_commit, TABLE)
        moved = da.commit_pair(shift(a, cells), ta, shift(b, cells), tb, t_commit, TABLE)
        assert moved == (shift(new_a, cells), shift(new_b, cells), kind)


def test_cell_crossing_leaves_cell():
    rng = random.Random(3)
    for _ in range(2000):
        pos = [CELL * 3 + rng.randrange(CELL) for _ in range(3)]
        vel = [rng.choice((1, -1)) * rng.randint(16, 131071) for _ in range(3)]
        word = state(pos, vel)
        t_event = da.cell_crossing(word, da.pack_time(0, 1, 0), 16)
        if t_event == 1 << 16:
            continue
        moved = da.unpack_state(da.commit_crossing(word, da.pack_time(0, 1, 0), t_event))

        # Check the crossing axis left the cell by at most an eighth of a cell
        cells = da.cell_of(moved["pos"])
        assert cells != [3, 3, 3]
        for axis in range(3):
            if cells[axis] != 3:
                edge = CELL * 4 if vel[axis] > 0 else CELL * 3 - 1
                assert abs(moved["pos"][axis] - edge) <= abs(pos[axis] - edge) // 8 + 256


def test_writeback_time():
    word, alias = da.writeback_time(da.pack_time(100, 3, 15), 200, 14)
    assert (da.time_of(word), da.epoch_count_of(word), da.counter_of(word), alias) == (200, 4, 0, False)
    word, alias = da.writeback_time(da.pack_time(100, 7, 2), 300, 14)
    assert alias and da.epoch_count_of(word) == 8
    word, alias = da.writeback_time(da.pack_time(16383, 7, 2), 16384, 14)
    assert not alias and da.epoch_count_of(word) == 1


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            print("running", name, flush=True)
            function()
    print("all arithmetic tests passed")
