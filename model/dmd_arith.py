# Chiton-DMD fixed-point arithmetic

import math

TIME_MASK = (1 << 24) - 1
QTIME_MASK = (1 << 20) - 1
POS_BITS = 22
POS_MASK = (1 << POS_BITS) - 1
VEL_BITS = 18
CELL_SHIFT = 19
FRACTION_MASK = (1 << CELL_SHIFT) - 1
DT_LIMIT = 65535
FAR_LIMIT = 1 << 20
Q_LIMIT = 1 << 16
NUDGE_STEP = 512
NUDGE_TRIES = 4

POS_LSB = (106, 84, 62)
VEL_LSB = (44, 26, 8)

KINDS = ("none", "core", "capture", "escape", "bounce_back")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def trunc0_div(a, b):
    quotient = abs(a) // abs(b)
    if (a < 0) != (b < 0):
        quotient = -quotient
    return quotient


def isqrt(x):
    return math.isqrt(x)


def floor_div(a, b):
    return a // b


# State and time words

def unpack_state(word):
    pos = [(word >> lsb) & POS_MASK for lsb in POS_LSB]
    vel = [signed(word >> lsb, VEL_BITS) for lsb in VEL_LSB]
    return dict(pos=pos, vel=vel, type=(word >> 4) & 0xF,
                halo=(word >> 3) & 1, valid=(word >> 2) & 1)


def pack_state(pos, vel, type, halo, valid):
    word = 0
    for lsb, value in zip(POS_LSB, pos):
        word |= (value & POS_MASK) << lsb
    for lsb, value in zip(VEL_LSB, vel):
        word |= (value & ((1 << VEL_BITS) - 1)) << lsb
    word |= (type & 0xF) << 4
    word |= (halo & 1) << 3
    word |= (valid & 1) << 2
    return word


def time_of(time_word):
    return (time_word >> 8) & TIME_MASK


def epoch_count_of(time_word):
    return (time_word >> 4) & 0xF


def counter_of(time_word):
    return time_word & 0xF


def pack_time(update_time, epoch_count, counter):
    return ((update_time & TIME_MASK) << 8) | ((epoch_count & 0xF) << 4) | (counter & 0xF)


def time_diff(a, b):
    """Signed 24-bit difference a - b."""
    return signed(a - b, 24)


def cell_of(pos):
    return [p >> CELL_SHIFT for p in pos]


def pair_class(state_i, state_j):
    return ((state_i >> 4) & 1) + ((state_j >> 4) & 1)


# Motion

def advance(pos, vel, dt):
    return [p + trunc0_div(v * dt, 1 << 10) for p, v in zip(pos, vel)]


def advance_dt(t_from, t_to):
    """Ticks from t_from to t_to for an advance, limited to 16 bits."""
    return min((t_to - t_from) & TIME_MASK, DT_LIMIT)


def separation(pos_i, vel_i, pos_j, vel_j):
    dr = [pj - pi for pi, pj in zip(pos_i, pos_j)]
    far = any(abs(d) >= FAR_LIMIT for d in dr)
    dr_s = [trunc0_div(d, 1 << 7) for d in dr]
    dv_s = [trunc0_div(vj - vi, 1 << 5) for vi, vj in zip(vel_i, vel_j)]
    b = sum(r * v for r, v in zip(dr_s, dv_s))
    a = sum(v * v for v in dv_s)
    q = sum(r * r for r in dr_s)
    return dict(dr=dr, far=far, dr_s=dr_s, dv_s=dv_s, a=a, b=b, q=q)


# Prediction

def boundary_time(a, b, q, core2, well2):
    """Time Q in ticks to the next boundary, or None."""
    has_well = well2 > core2
    if a == 0:
        return None
    if q < core2 and b < 0:
        return 0
    if has_well and q < well2:
        if b < 0:
            disc = b * b - a * (q - core2)
            if disc >= 0:
                return floor_div((-b - isqrt(disc)) << 12, a)
        disc = b * b - a * (q - well2)
        return floor_div((-b + isqrt(disc)) << 12, a)
    d2 = well2 if has_well else core2
    if b < 0:
        disc = b * b - a * (q - d2)
        if disc >= 0:
            return floor_div((-b - isqrt(disc)) << 12, a)
    return None


def predict_pair(state_i, time_i, state_j, time_j, table, window_log2, halo_walk=False):
    si = unpack_state(state_i)
    sj = unpack_state(state_j)
    if halo_walk and sj["halo"]:
        return (False, 0)
    t_i = time_of(time_i)
    t_j = time_of(time_j)

    # bring both to the later update time
    delta = time_diff(t_j, t_i)
    pos_i = si["pos"]
    pos_j = sj["pos"]
    if delta >= 0:
        pos_i = advance(pos_i, si["vel"], min(delta, DT_LIMIT))
        t0 = t_j
    else:
        pos_j = advance(pos_j, sj["vel"], min(-delta, DT_LIMIT))
        t0 = t_i

    terms = separation(pos_i, si["vel"], pos_j, sj["vel"])
    if terms["far"]:
        return (False, 0)
    core2, well2, _ = table[pair_class(state_i, state_j)]
    q_time = boundary_time(terms["a"], terms["b"], terms["q"], core2, well2)
    if q_time is None or q_time >= Q_LIMIT:
        return (False, 0)
    return (True, (t0 + q_time) & TIME_MASK)


RECIPROCAL = [0] * 8 + [-(-(1 << 16) // m) for m in range(8, 16)]


def axis_crossing(f, v):
    speed = abs(v)
    if speed < 16:
        return None
    dist = (1 << CELL_SHIFT) - f if v > 0 else f + 1

    # Round the speed down and the time up, so the advance always leaves the cell
    e = speed.bit_length() - 1
    m = speed >> (e - 3)
    return ((dist * RECIPROCAL[m]) >> (e + 3)) + 1


def cell_crossing(state_i, time_i, window_log2):
    si = unpack_state(state_i)
    q_time = 1 << window_log2
    for p, v in zip(si["pos"], si["vel"]):
        axis = axis_crossing(p & FRACTION_MASK, v)
        if axis is not None and axis < q_time:
            q_time = axis
    return (time_of(time_i) + q_time) & TIME_MASK


# Commit

def _sign(value):
    return (value > 0) - (value < 0)


def commit_pair(state_o, time_o, state_p, time_p, T, table):
    so = unpack_state(state_o)
    sp = unpack_state(state_p)
    pos_o = advance(so["pos"], so["vel"], advance_dt(time_of(time_o), T))
    pos_p = advance(sp["pos"], sp["vel"], advance_dt(time_of(time_p), T))
    vel_o = list(so["vel"])
    vel_p = list(sp["vel"])

    terms = separation(pos_o, vel_o, pos_p, vel_p)
    b = terms["b"]
    q = terms["q"]
    core2, well2, depth = table[pair_class(state_o, state_p)]
    has_well = well2 > core2

    # pick the boundary and the new normal speed; a far pair keeps its velocities
    if terms["far"]:
        kind = "none"
        u = b
    elif not has_well or 2 * q <= core2 + well2:
        if b < 0:
            kind = "core"
            u = -b
        else:
            kind = "none"
            u = b
    elif b < 0:
        kind = "capture"
        u = -isqrt(b * b + 4 * depth * q)
    elif b * b >= 4 * depth * q:
        kind = "escape"
        u = isqrt(b * b - 4 * depth * q)
    else:
        kind = "bounce_back"
        u = -b

    # apply the impulse
    if kind != "none" and q != 0:
        for axis in range(3):
            delta = trunc0_div((b - u) * terms["dr_s"][axis] * 16, q)
            vel_o[axis] = saturate(vel_o[axis] + delta, VEL_BITS)
            vel_p[axis] = saturate(vel_p[axis] - delta, VEL_BITS)

    # nudge a well event onto its side of the boundary
    if kind in ("capture", "escape", "bounce_back"):
        toward = kind != "escape"
        step = [_sign(d) * NUDGE_STEP for d in terms["dr"]]
        for _ in range(NUDGE_TRIES):
            stored_o = [p & POS_MASK for p in pos_o]
            stored_p = [p & POS_MASK for p in pos_p]
            q_new = separation(stored_o, vel_o, stored_p, vel_p)["q"]
            if (q_new < well2) == toward:
                break
            if toward:
                pos_o = [p + s for p, s in zip(pos_o, step)]
                pos_p = [p - s for p, s in zip(pos_p, step)]
            else:
                pos_o = [p - s for p, s in zip(pos_o, step)]
                pos_p = [p + s for p, s in zip(pos_p, step)]

    new_o = pack_state(pos_o, vel_o, so["type"], so["halo"], so["valid"])
    new_p = pack_state(pos_p, vel_p, sp["type"], sp["halo"], sp["valid"])
    return (new_o, new_p, kind)


def commit_crossing(state_o, time_o, T):
    so = unpack_state(state_o)
    pos = advance(so["pos"], so["vel"], advance_dt(time_of(time_o), T))
    return pack_state(pos, so["vel"], so["type"], so["halo"], so["valid"])


def writeback_time(old_time_word, T, window_log2):
    t_old = time_of(old_time_word)
    epoch_count = epoch_count_of(old_time_word)
    counter = (counter_of(old_time_word) + 1) & 0xF
    if (T & TIME_MASK) >> window_log2 == t_old >> window_log2:
        epoch_count = epoch_count + 1
    else:
        epoch_count = 1
    alias_error = epoch_count >= 8
    epoch_count = min(epoch_count, 15)
    return (pack_time(T, epoch_count, counter), alias_error)


def load_time(old_time_word, T):
    return pack_time(T, 1, counter_of(old_time_word) + 1)
