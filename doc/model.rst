Chiton-DMD reference model
==========================

The reference model is written in Python and has three parts. The arithmetic
in `model/dmd_arith.py` is bit-exact to the specification, and the unit
testbenches take their expected values from it. The event-level model in
`model/dmd_model.py` runs the whole engine and commits events in the same
order as the RTL. The case generator in `model/gen_cases.py` writes the files
in `tests/cases/` that the testbench replays.

Running it
----------

You need python3 (3.11) and nothing else. The tests also run under pytest.

.. code-block:: sh

   python3 model/dmd_model.py              # workload run and performance figures
   python3 model/dmd_model.py --verbose    # the same, with every commit printed
   python3 model/gen_cases.py              # rewrite tests/cases/
   python3 -m pytest -q tests/model        # arithmetic, engine and case checks

Every file in `tests/cases/` is generated. After a change to the model, run
`gen_cases.py` and commit its output with the change.
`tests/model/test_cases.py` regenerates every case and fails when a file is
missing or differs. Set `DMD_CASES` to check another directory.

Arithmetic
----------

`dmd_arith.py` consists of pure functions on integers. A state word is a
128-bit integer in the layout of the particle state word, and a time word is
a 32-bit integer. A table is a list of three `(core2, well2, depth)` tuples,
one for each pair class.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - `unpack_state(word)`, `pack_state(pos, vel, type, halo, valid)`
     - fields of a state word, and the word
   * - `trunc0_div(a, b)`, `isqrt(x)`
     - division truncated toward zero, floor of the square root
   * - `advance(pos, vel, dt)`
     - three 25-bit signed positions
   * - `predict_pair(state_i, time_i, state_j, time_j, table, window_log2, halo_walk)`
     - `(has_event, time)` for a pair with `j != i`
   * - `cell_crossing(state_i, time_i, window_log2)`
     - event time of the self pair
   * - `commit_pair(state_o, time_o, state_p, time_p, T, table)`
     - `(new_o, new_p, kind)` with kind `core`, `capture`, `escape`, `bounce_back` or `none`
   * - `commit_crossing(state_o, time_o, T)`
     - the advanced state
   * - `writeback_time(old_time_word, T, window_log2)`
     - `(new_time_word, alias_error)`

The model computes three points that the specification leaves open as
follows:

* A cell crossing rounds the speed down to four significant bits
  (`m = speed >> (e - 3)`, from 8 to 15), uses `R[m] = ceil(2^16 / m)` and
  adds one tick: the axis time is `((dist * R[m]) >> (e + 3)) + 1`. The
  committed advance then always leaves the cell, by at most an eighth of
  the distance plus one tick of motion. An estimate that is never late
  cannot guarantee progress: a particle next to the boundary gets a zero
  time, does not move, and is committed again at the same time until its
  epoch count reaches 8. Because a particle can be listed up to an eighth
  of a cell plus 129 pu behind its position, the well diameter must be
  less than 7/8 of a cell (`well2 <= 12,837,833`).
* A commit advances each particle by `min((T - t) mod 2^24, 65535)` ticks,
  as prediction does.
* The nudge moves both particles along the signs of the `dr` of the event
  and keeps those signs for all four tries. It recomputes `q` from the
  stored 22-bit positions.

Engine model
------------

`dm.Engine` holds the 512 IDs, the cell lists, the queue and the mesh
messages. You give it configuration writes with `write_register` and inbound
flits with `deliver`. It puts its outbound flits in `outbox`, and it keeps
the committed events in `events` and the counts in `stats`.

The queue is a list sorted by the entry's 20-bit key `{T mod 2^18, local,
tie}`, compared by the sign of the difference, so entries of one tick are
ordered shared, then tied, then local. A new entry goes behind the entries
of equal key, and an insert beyond `32 x QUEUE_NODES` entries pushes out
the last entry. The 24-bit time of an entry is
`now + ((T18 - now) mod 2^18)`. A walk of a local particle times the self
pair first. It then times the slots of the 27 cells with dz, dy and dx each
from -1 to +1 (dx fastest) and slots 0 to 2 in each cell. Candidates are
compared by the time that the entry will carry, `max(T, now)`. The earliest
wins, a shared candidate (one particle a halo copy) is kept over a local
one of equal time, and otherwise the first candidate is kept. The entry is
tied when two shared candidates share the minimum. A halo walk skips halo
partners, and gives no entry when it finds no event or when its earliest
event is more than `W` ticks after `now`.

The model takes its decisions at points where no walk is in flight, and
the RTL must give the same order. At each point the model does the first of
these that applies:

#. Apply a held HALO_UPDATE when the queue is empty or the head entry, live
   or stale, is later than the update.
#. With `run` set and a horizon received, stop on a tick conflict (below).
#. Drop a stale head (walking the owner when only the partner moved).
#. Commit the live head if it is at or before the horizon, and otherwise
   stop and send one HEAD_TIME.

A head at tick `T` is a tick conflict when it is live, at or before the
horizon, and tied; when it is live, shared, at or before the horizon, and
either particle's time word reads `T`; or when it is shared and stale and
a valid particle that made it stale has the entry's counter plus one and
time `T`. The last does not apply when the head is untied and its pair,
in either order, is among the last four shared pairs committed at `T`. A conflict sets
`tick_conflict` (ERRORS bit 4), keeps the head, counts nothing and stops
the engine as every error does. The first one gives the figures of
CONFLICT_TIME, CONFLICT_OWNER and CONFLICT_PARTNER, which
`CONTROL.clear_errors` clears.

The rule stops on some cases that the neighbour would resolve alike. The
model shows these false alarms in the same way as the RTL must:

* a tie whose tied partner moves before `T`, because the entry does not
  track it
* a shared event at `T` after a cell crossing, a window placeholder or a
  load at `T` of one of its particles. A halo copy loaded inside a local
  particle's core has its event at the load's tick and stops the engine
  there, so case `queue_fill` starts its copies outside every core.
* a fifth shared commit at one tick, which pushes the oldest pair out of
  the mirror list

Inbound messages other than HORIZON wait behind a held update. Until the
first HORIZON after reset the engine takes no head. An engine that is
stopped by an error also sends one HEAD_TIME, with the time of the head
entry (or of the horizon if the queue is empty), so that the testbench and
the neighbours can proceed. The entries of the walks of an event are inserted
before the next decision, in the order in which the walks were requested
(owner, then partner, then walks of stale owners).

A stale head that is dropped early cannot change the order, provided that
its owner has moved. A head whose partner has moved must wait until the
walks in flight have inserted. Otherwise the walk of its owner could read
states from before an event that an inserted entry brings ahead of it.

Other choices of the model:

* After reset the time words of all IDs read as zero, so a first load
  writes counter 1 and epoch count 1. The core reset must clear the time
  banks together with the cell words.
* A REMOVE increments the counter and leaves the update time and the epoch
  count alone.
* STATE, HALO_EXPORT and MIGRATE headers carry the ID, the update time, the
  type and time word bits 7:0. The payload is the state word as stored, so a
  MIGRATE payload has the halo bit set.
* ID_ASSIGNED carries the ID and the tag, with ID 0 when it is refused.
* A particle that meets a full cell is stored and walked but not listed.

Performance model
-----------------

`simulate_cycles` replays the trace of walks and decisions of a run on a
timeline with these costs:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - walk in the walker
     - 2 + max(pairs, 14)
   * - prediction and running minimum, after the last pair
     - 41
   * - insert
     - 2 + entries in the target node (at most 34)
   * - peek, from the head read to the new states
     - 28
   * - drop of a stale head
     - 3
   * - halo update
     - 6

A live head is peeked as soon as the previous event is popped, and its
walks start when the peek is computed. It is popped when every walk
requested before it has inserted. A squash occurs when the head that the
peek read differs from the head after the inserts, and it costs a new peek
after the last insert.

Workload
--------

The workload is a folded cluster of 88 cells (those within 2.6 cells of the
frame centre). Every cell holds a bound pair of class-1 particles that
rattle along the cell's axis `(x + y + z) mod 3` inside a deep well, and 30%
of the cells hold a slow class-0 particle off that axis. No particle of one
cell can reach a particle of another, and no particle leaves its cell. The
cluster is built this way because a fluid at this density overflows the
three cell slots. Random clusters at 1.6 to 1.9 particles per occupied cell
set `cell_overflow` within 12 to 54 events.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - core diameter, all pair classes
     - 0.35 cell (`core2` = 2,055,208)
   * - well diameter, pair class 2
     - 0.6 cell (`well2` = 6,039,797)
   * - well depth
     - 4,000,000
   * - pair speed on its axis
     - 12,000 to 19,000 (about 12 to 19 pu per tick)
   * - `WINDOW_LOG2`
     - 14
   * - horizon
     - 90,000

Figures
-------

These figures are from `python3 model/dmd_model.py` with 16 queue nodes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - particles
     - 211 in 88 cells (2.40 a cell, at most 3)
   * - committed events
     - 1,997 (912 bounce back, 910 core, 175 crossing)
   * - walks per event: event, stale owner, halo, load
     - 1.912, 0.064, 0, 0.106 (before `run`)
   * - `pairs_per_event`
     - 83.5
   * - stale drops
     - 1,822 by owner, 127 by partner
   * - squash rate
     - 0
   * - queue peak
     - 300 of 512
   * - most write-backs of one particle
     - 6 in one epoch, 5 in any window of `W` ticks
   * - `cycles_per_event`
     - 107.3

The pairs of events come about 45 ticks apart, and each new entry lies
thousands of ticks ahead, so no insert lands before a peeked head. The
throughput is set by the walker, which streams about 84 pairs an event. The
queue peak is reached just after the loads, when the placeholder of each
pair's first particle is still waiting. It fits in 12 nodes (384 entries).

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Purpose
   * - `workload`
     - the cluster above, 1,997 events
   * - `core_pair`
     - a head-on core bounce exchanges the two velocities
   * - `well_pair`
     - a capture, core bounce and escape of one pair, and a bounce back of a bound pair, with their nudges
   * - `mirror`
     - a particle bound to two others has a chain of events with both, so that mirror entries and partner-stale heads occur while each particle keeps one live entry
   * - `halo_update`
     - a halo copy is updated at t = 40 onto a path that meets a local particle at t = 59, which must commit
   * - `halo_early`
     - an update at t = 80 arrives before a shared event at t = 39 has committed, is held, and is applied after it
   * - `halo_meet`
     - a local particle and a halo copy meet head on once, with momentum kept and the copy's state and counter written
   * - `horizon`
     - the event exactly at the horizon commits, a partner-stale head beyond it is dropped, and HEAD_TIME gives the next live head
   * - `alias`
     - a pair in a narrow well reaches epoch count 8 after seven events, which sets `counter_alias` and stops commits
   * - `store_full`
     - 512 particles fill the store and a 513th LOAD is refused with `store_full`
   * - `cell_overflow`
     - a fourth particle crosses into a full cell, which sets `cell_overflow` and the cell's overflow bit
   * - `same_tick`, `same_tick_neighbour`
     - a border particle meets a local particle and a halo copy at one tick, in this engine and in the neighbour; both commit the shared pair first
   * - `tick_tie`, `tick_stale`, `tick_born`
     - a border particle has two shared events at one tick, found as a tie, as a stale head and as an event predicted after a write-back; each stops with `tick_conflict`
   * - `tick_mirror`
     - the mirror entry of a shared bounce back is dropped with no conflict

`predict_vectors.hex` (2,000 lines) and `commit_vectors.hex` (1,000 lines)
hold unit vectors for the prediction and commit units. The first line of
each file gives its line format. The prediction vectors are pairs from the
workload, random near pairs with random tables and time offsets, self pairs
and corner cases (equal velocities, touching cores, the far limit, time
wrap and full-scale values). The commit vectors are predicted events, commits
at arbitrary times and cell crossings, with the new time words.
