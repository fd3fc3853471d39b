Chiton-DMD testbench
====================

The testbench `dmd_engine_tb` (`tb/dmd_engine_tb.v`) drives `dmd_engine` only at
its ports, as the interface specification describes them. Register accesses go
over the configuration ring on `ring_clk` (10 ns), and particles and messages go
over the mesh ports on `clk`, whose period is taken from `+period_ns`. The
macros are simulated by the behavioural models in `tb/models/`. The bench is
written from the specifications, not from the RTL, and each run ends with
`BENCH PASS` only when every check in it passed.

Running it
----------

Run every entry of the `plusargs` list in `design.json`:

.. code-block:: sh

   tests/bench/run_bench.sh

The script builds the RTL, the macro models and the bench with Verilator in
`build/bench/` (or `$BENCH_FOLDER`), runs four runs at a time, and prints the last line of each run.
Each log is kept as `build/bench/<run>.log`. To repeat one run, call the program
with its plusargs, for example
`build/bench/obj/bench +test=physics +period_ns=1.111`. The option
`+cases=DIR` reads the case files from another folder than `tests/cases`.

The sign-off tool runs the same list with
`signoff run signoff/dmd_engine.toml --only design,bench`.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
   * - `+test=workload`
     - Replays the case `workload` and checks its final states, EVENTS and
       HEAD_TIME. Prints `cycles_per_event` (bench cycles from the HORIZON flit
       to HEAD_TIME over EVENTS) and `pairs_per_event` (PAIRS over EVENTS).
       Fails above 128 cycles per event, below 76 pairs per event, or when
       the CYCLES register differs from the bench count by more than 3% plus
       100 cycles. Like every run, it also prints `commit_latency`,
       `commit_span` and `decision_wait` (see Commit latency). A counter
       clear afterwards must leave MAX_COMMIT_LATENCY, MAX_COMMIT_SPAN and
       MAX_DECISION_WAIT at 0.
       `mesh_out_ready` stays high, so this run is the activity for power.
   * - `+test=physics`
     - Cases `core_pair`, `well_pair`, `mirror`, `halo_meet`, `horizon`,
       `dense` and `full_speed`, with a reset before each. `dense` has 50 local particles and 6
       halo copies at all angles in 80 cells by the low faces, wells in pair
       classes 1 and 2 (class 2 at the largest depth, so that captures saturate
       velocities) and `WINDOW_LOG2` 11: about 500 events of every kind, with
       migrations and halo exports. `full_speed` has four pairs that close at full
       speed on every axis, two predicted with a magnitude of b above 2^26 and
       two with an impulse on x that saturates both velocities. Last, a well
       capture: two particles close head-on into a well of class 0 with
       nothing else in flight, and a HORIZON releases their capture, which
       must commit.
   * - `+test=halo`
     - Cases `halo_update`, `halo_early` and `epoch_capture`. `epoch_capture`
       has `WINDOW_LOG2` 11 and three updates of one halo copy within one
       epoch (times 4200, 4300 and 4500, each sent after a HORIZON), a capture
       in the deepest well, and a glancing bounce at full speed on every axis
       whose impulse on x is above 2^18. Then cases `same_tick` and
       `same_tick_neighbour`: a local particle A at rest in a border cell,
       with a local particle and a halo copy closing on it from either side
       in mirror image, so that both collisions round to tick 5363. The
       first case is this engine, loaded so that the local pair's entry is
       inserted first, and the second is the neighbour that owns the copy.
       Both engines must commit the shared pair at 5363. A is ID 1 in both
       cases, and the first HALO_EXPORT of A in `same_tick` must equal the
       STATE of A's copy in `same_tick_neighbour` (time, velocity and
       position, with x six cells on and the halo bit set). Then four cases
       of a particle with two shared events at one tick, which the
       specification's "Events at one tick" section resolves by stopping
       with `tick_conflict`. Each must give the ERRORS, EVENTS and
       CONFLICT_* values in the table below. `tick_mirror` must stop on no
       error. Last, a repeated HORIZON: after a
       reset the empty engine gets HORIZON 0, the reset value of the
       horizon, twice, and each must be answered by exactly one HEAD_TIME
       of 0. Then two loaded particles close head-on and HORIZON 1 is sent
       twice. Each must be answered by exactly one HEAD_TIME, both with the
       same time above 1 and with no event committed, and a HORIZON at that
       time must then commit the head (NOW equal to it). Last, requests
       sent before a HORIZON: particle A, moving along x alone in cell 3
       (`WINDOW_LOG2` 13, class 0 with CORE2 167,772, no well), is held by
       HORIZON 1000 ahead of its crossing at 6630. The bench then drives a
       READ of A, a request and HORIZON 9000 back to back, with 0 to 10
       idle cycles before the request's last flit. With a LOAD of B at rest
       in A's way at time 1000, the run must give EVENTS 2, HEAD_TIME
       10496, A at 2304 at rest at cell 3 + 247,456 pu and B at 5809 at
       cell 4 + 32 pu with vx 65,536 (the reference model's figures); with
       a REMOVE of A, EVENTS 0, HEAD_TIME 9000 and PARTICLES 0.
   * - `+test=errors`
     - Cases `store_full`, `cell_overflow` and `alias` (ERRORS against meta
       line 7, and EVENTS must not grow once an error is set), and `queue_fill`:
       432 local particles and 72 approaching halo copies put 503 entries in the
       queue before the run; after the events up to time 8000, 380 particles are
       removed while the engine is stopped, their entries drain as stale heads,
       and PARTICLES falls from 504 to 124. WALKS and PAIRS must equal the
       model's 300 and 4,182. Then a queue
       overflow: 432 resting local particles and 80 approaching halo copies fill
       the 512 entries with `run` = 0, four HALO_UPDATE messages push live
       entries out, and ERRORS must read 1. Commits must not start with the
       error set, and `CONTROL.clear_errors` must clear it. Then a queue order
       check: 321 resting local particles are loaded so that load 288 is the
       first entry of node 9, load 289 is earlier than node 8's tail and load
       320 lies 16 ticks before the tail of the full node 9. After a HORIZON
       at the latest entry, EVENTS must be 321, NOW and HEAD_TIME must be the
       latest and the rewalked earliest entry, QUEUE_PEAK 321, and a READ of
       every ID must show its own entry time and counter 2. Last, the case
       `queue_key` (see Queue key order).
   * - `+test=reset_core`
     - `rst_n` alone, with `mesh_out_ready` held low and a flit offered, at
       nine phases of the clock. Then during loads, with a LOAD offered in the
       first cycle after the reset (it must be answered with ID 0), and during a
       run with back-pressure, with a READ offered in the first cycle. Core
       registers must read their reset values, RING_STATUS bit 3 must show the
       reset. Then six core resets of 50 ns, each followed by a CORE_WDATA
       write of WINDOW_LOG2 that enters the ring stage in ring cycle 1 to 6
       after `rst_n` rises: the write must either take effect with the
       overrun bit clear or be refused with WINDOW_LOG2 at 14 and the overrun
       bit set. The case `core_pair` must pass afterwards.
       The run goes on with the head rules, on one resting particle whose
       placeholder at 0x004000 lies beyond every horizon sent. HORIZON 0x00000a
       must be answered by one HEAD_TIME of 0x004000. Then HORIZON 0x000014
       twice, and HORIZONs 0x00001e and 0x000028, each pair sent in consecutive
       cycles, and each pair must get two HEAD_TIMEs of 0x004000 within 3000
       cycles. Then two class-0 particles inside each other's core (CORE2[0]
       671,088, 60,000 pu apart on x, closing at 3,000 each), whose event is at
       tick 0. With `run` set and no HORIZON since the reset, EVENTS must stay
       0 for 3000 cycles and neither STATE may change. HORIZON 0x000100 must
       then commit the pair (EVENTS 1, NOW 0, HEAD_TIME 0x004000). Then the
       requests after a core reset. Three resting halo copies arrive in cell
       (0, 5, 5) as IDs 0 to 2, and a core reset at its minimum length follows.
       With `run` set, REMOVE of ID 0 twice and HALO_UPDATE of IDs 1 and 2 into
       cell (0, 3, 3) must be ignored (WALKS 0, PARTICLES 0). A LOAD into cell
       (1, 3, 3) must then get ID 0 with time word bits 0x11, and its walk must
       give WALKS 1 and PAIRS 1. Next, a copy of type 6 is updated with its own
       state word but valid 0. It must keep valid 1 and its place (PARTICLES
       1), with its counter one higher, and a REMOVE must then clear valid,
       raise the counter again and bring PARTICLES to 0. Last, `rst_n` is held
       low while the ring is reset for 3 cycles, and a CORE_WDATA write enters
       the ring stage at the first edge that it takes. Six ring cycles later
       RING_STATUS must show bits 3 and 2 set (core in reset, overrun) and bit
       0 clear. After a second ring reset, RING_STATUS read at the first two
       edges must show bit 3 in both. The core is then released, and a core
       register write must take effect.
   * - `+test=reset_ring`
     - `ring_rst_n` alone while the core runs and two ring words are in flight.
       The ring must accept a word in the first cycle after its reset
       synchronizer releases, the core registers and EVENTS must carry on, and
       Then a CONTROL write of run and clear counters, a ring reset with no word
       in flight 1200 cycles later, and CYCLES must show at least 1200 cycles:
       the reset must not execute the last request again. The case `mirror`
       must pass afterwards.
   * - `+test=reset_min +seed=1`
     - Starts without a reset, with random inputs for a random time. Then
       both resets, `rst_n` alone (32 `clk` cycles) and `ring_rst_n` alone (3
       `ring_clk` cycles) at their minimum lengths, each followed by a register
       write and read-back. Then each reset alone at its minimum length from
       random inputs, with the other domain reset first: the ring reset
       during 64 LOADs, after which the ring registers must read 0 (but
       RING_STATUS bit 3, which reads 1 when the read falls in the first two
       ring cycles after the reset) and the core must keep its reset values
       and every loaded particle, and the
       core reset after random inputs into a committing engine, after which
       every core register from 0x00 to 0x31 must read its reset value, all
       512 time words must read 0, CORE_WADDR must keep its value, and one
       resting particle must walk alone (WALKS 1, PAIRS 1) and report its
       placeholder at 0x004000. Then 76 resets swept across a core register write
       (core reset in each `clk` cycle, ring reset every 4 ns, both every 3
       `clk` cycles). The register must read the old value (ring reset) or the
       reset value (core reset), or the new value, never a mix. Then the same
       76 resets swept across a CORE_READ of WINDOW_LOG2: afterwards the
       request must not be busy, a ring reset (alone or with the core's) must
       leave RING_STATUS bit 1 clear, and after a core reset alone valid read
       data must be the value read or the reset value 14.
   * - `+test=backpressure`
     - Cases `halo_meet` and `mirror` with `mesh_out_ready` high 40% of the
       time and gaps of up to 3 cycles between inbound flits.
   * - `+test=bist`
     - BIST with no fault after loading 16 particles: STATUS must show done
       and pass, BIST_FAIL must be 0, and `mesh_in_ready` must stay low while
       STATUS shows BIST running. Afterwards the core must hold no particles,
       keep its configuration and pass the case `core_pair` without a reset.
   * - `+test=bist_fault +sram_fault=fakeram7_256x34`
     - BIST with bit 0 of word 5 stuck at 0 in both cell-list macros, twice:
       each time BIST_FAIL must read exactly bits 4 and 5, STATUS done 1 and
       pass 0. A core reset must then clear BIST_FAIL and the result.
   * - `+test=bist_fault +sram_fault=fakeram7_256x32`
     - The same with the fault in both time macros, bits 2 and 3.
   * - `+test=ring`
     - Reset value of every core register; after a ring reset, a core write
       must leave RING_STATUS bit 1 (read data valid) clear; write and
       read-back of the interaction table and WINDOW_LOG2, a second write of
       the whole table from the last class to the first and a read of it all,
       RING_STATUS read in the cycle after a CORE_READ (bit 1 must be clear
       while bit 0 shows it busy), hop forwarding of writes and reads for
       engines 1 to 63 hops on (which must change nothing here), a back-to-back
       stream of responses and empty words, and the overrun flag for two
       requests in consecutive cycles, including that the first request takes
       effect and that reading RING_STATUS clears the flag. Last, two CONTROL
       writes that start and stop a run are driven onto the ring a whole
       common period of both clocks apart (139 `ring_clk` cycles, 1,250 `clk`
       cycles at 1.112 ns), and CYCLES must equal that number of `clk` cycles.

Cases at one tick
-----------------

Particle A is at rest in a border cell on x and y (cell 1, 1, 3). In the
first three cases a halo copy closes on it along x (B) and another along y
(D), both at tick 5363 (0x0014f3).

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
     - ERRORS
     - EVENTS
     - CONFLICT_TIME, OWNER, PARTNER
   * - `tick_tie`
     - The copies are loaded before A, so only A's walk finds the two
       events, and its entry is tied.
     - 0x10
     - 0
     - 0x0014f3, 2 (A), 1 (D)
   * - `tick_stale`
     - A is loaded first, so each copy owns its event with A. B's event
       commits, and D's entry is the head, stale by one write-back of A at
       its tick.
     - 0x10
     - 1
     - 0x0014f3, 2 (D), 0 (A)
   * - `tick_born`
     - A copy B rests against A inside its core, and a local particle C
       strikes A from the other side. After (C, A) commits, A's walk
       predicts (A, B) at the same tick.
     - 0x10
     - 1
     - 0x0014f3, 1 (A), 0 (B)
   * - `tick_mirror`
     - A class-1 copy inside A's well (the shallow table of `well_pair`)
       bounces at the core at 1799 and back at the well at 6285. Both
       particles' walks after the first event give mirror entries at 6285,
       and the second one must be dropped as the mirror of the pair just
       committed.
     - 0
     - 2
     - not read

In the three conflict cases HEAD_TIME must be 0x0014f3, and WALKS and PAIRS
must equal the model's figures, because a conflicting head is neither
committed nor dropped.

Against the release 1.0 RTL, which has no such rule, the run `halo` fails
with 44 errors. These lines show each new check:

.. code-block:: text

   ERROR: same_tick: shared ID 1 left the event at 0014f3 as 266665c0000700003b1e000000000004, the neighbour's copy at 0014f3 as e66665c00007000004e200000000000c (expected e66665c0000700003b1e00000000000c)
   ERROR: tick_tie: EVENTS 2, expected 0
   ERROR: tick_tie: ERRORS 00, expected 10
   ERROR: tick_tie: CONFLICT_TIME 000000 OWNER 0 PARTNER 0, expected 0014f3 2 1
   ERROR: tick_stale: EVENTS 2, expected 1
   ERROR: tick_stale: CONFLICT_TIME 000000 OWNER 0 PARTNER 0, expected 0014f3 2 0
   ERROR: tick_born: EVENTS 2, expected 1
   ERROR: tick_born: CONFLICT_TIME 000000 OWNER 0 PARTNER 0, expected 0014f3 1 0

The first line is engine 1 committing the local pair first: A leaves tick
5363 with velocity -20000 on x (0x3b1e0 in bits 61:44), while the neighbour
gave its copy +20000. `same_tick` also fails on its own expected states
and exports there. `tick_mirror` passes on release 1.0, because it has no
detection. Its purpose is to catch a false alarm in an engine that has
one, and the model shows that without the mirror list it stops with
`tick_conflict` at 6285.

Requests sent before a HORIZON
------------------------------

The halo run's last 22 cases check that a LOAD, HALO_ARRIVE, REMOVE or
READ sent before a HORIZON is executed before every event that only that
HORIZON allows (interface, "Requests that meet"). The window is the idle
cycle after a request ends while the engine is stopped at the horizon:
the sequencer may take its head again before the next request's last
flit arrives, and the mesh port takes the HORIZON behind that request as
soon as the request is in its register. The bench drives these flits
itself, so that the idle gap before the request's last flit is exact.
On the commit unit before the mend (the sequencer went from `S_PEEK_CHECK`
to `S_COMPUTE` without looking at a waiting request) the halo run fails
with 4 errors:

.. code-block:: text

   ERROR: READ, LOAD with 5 idle cycles, then HORIZON 9000: EVENTS 1 HEAD_TIME 9192, A at 6630 x 200020 vx 65536, B at 1000 x 1c93e0 vx 0; expected EVENTS 2 HEAD_TIME 10496, A at 2304 x 1bc6a0 vx 0, B at 5809 x 200020 vx 65536
   ERROR: READ, LOAD with 6 idle cycles, then HORIZON 9000: EVENTS 1 HEAD_TIME 9192, A at 6630 x 200020 vx 65536, B at 1000 x 1c93e0 vx 0; expected EVENTS 2 HEAD_TIME 10496, A at 2304 x 1bc6a0 vx 0, B at 5809 x 200020 vx 65536
   ERROR: READ, REMOVE with 6 idle cycles, then HORIZON 9000: EVENTS 1 HEAD_TIME 9000 PARTICLES 0, expected 0, 9000 and 0
   ERROR: READ, REMOVE with 7 idle cycles, then HORIZON 9000: EVENTS 1 HEAD_TIME 9000 PARTICLES 0, expected 0, 9000 and 0

In the first two, A's crossing at 6630 was committed ahead of the LOAD of
B, so A passed through B; in the last two, A's crossing was committed
ahead of its REMOVE. The other gaps pass on that commit unit too, since
the new horizon reaches the decision only in this window. No case here
sends a HALO_ARRIVE; it takes the LOAD's path through the mesh port and
the sequencer.

Queue key order
---------------

The queue orders two entries by the sign of the 20-bit difference of their
keys `{T mod 2^18, local, tie}`, so a borrow from the lowest key bit must
reach the sign bit whenever the keys differ only in low bits. The case
`queue_key` loads 333 resting local particles, two in each cell, and each
load gives one placeholder a window (2^14 ticks) after its load time. The
first 319 placeholders lie 16 ticks apart from 0x004010 to 0x0053f0 and
fill nodes 0 to 8 and 31 slots of node 9. The next one, at 0x007fff,
becomes the tail of the full node 9. Each of the last 13 clears one more
low bit of that time (0x007ffe, 0x007ffc and so on down to 0x006000), so
it is earlier than node 9's tail at that moment, differs from it in exactly
one key bit (bits 2 to 14 in turn) and must take its place. A HORIZON at
0x007fff must then commit all 333 placeholders in time order. The model
gives EVENTS 333, NOW 0x007fff, HEAD_TIME 0x008010 and every particle at its
own entry time, and the bench checks the case like every other.

The model test `test_queue_key_reaches_node_9_borrows`
(`tests/model/test_model.py`) places inserts as the chain of nodes does,
and can drop the borrow out of the key bits below one group boundary in
node 9's probe compare. The case's outcome changes for each boundary, while
the same faults in node 8 or node 10 leave it unchanged, so the case
covers the probe compare of node 9 alone:

.. list-table::
   :header-rows: 1

   * - Borrow dropped below key bit
     - EVENTS
     - HEAD_TIME
   * - none
     - 333
     - 0x008010
   * - 4
     - 331
     - 0x047ffc
   * - 8
     - 327
     - 0x047fc0
   * - 12
     - 323
     - 0x047c00
   * - 16
     - 320
     - 0x046000

An RTL copy with the borrow below key bit 8 dropped in node 9 (the sign-off
draw's mutant at `rtl/queue_node.v` line 94, which every run passed before
this case) fails the run `errors` with 10 errors, among them these lines:

.. code-block:: text

   ERROR: queue_key: EVENTS 327, expected 333
   ERROR: queue_key: HEAD_TIME 047fc0, expected 008010
   ERROR: queue_key: WALKS 327, expected 333
   ERROR: queue_key: ID 320 STATE 4a0001fff00000044000000000000000 a40001a0000b00000000000000000004, expected 4a0003fff00000048000000000000000 a40001a0000b00000000000000000004

The six placeholders within 64 ticks of 0x007fff miss node 9 and go to
node 10, and node 9's tail is pushed in front of them, so they decode as
times about 2^18 ticks on and stay in the queue.

Walks and pairs
---------------

WALKS and PAIRS are checked exactly in every case but `epoch_capture`,
after squashes and errors too, because the engine counts neither squashed
walks nor squashed pairs (the interface specification, section "Ring").
The release 1.0 RTL fails these checks in five runs. It counted squashed
work, it counted the halo copies that a halo walk meets in local cells as
pairs, and it kept the entries of halo walks more than `W` after `now`,
which the specification's "Time window and counters" section forbids. The
run `errors` failed on these lines, with `queue_fill` as it stood in
release 1.0 and as it stands now (its halo copies were moved out of the
local particles' cores, whose events at the load's tick now stop the
engine with `tick_conflict`):

.. code-block:: text

   ERROR: queue_fill: PAIRS 4752, expected 4733
   ERROR: queue_fill: WALKS 322, expected 319

   ERROR: queue_fill: PAIRS 4189, expected 4182
   ERROR: queue_fill: WALKS 302, expected 300

The runs `physics`, `backpressure` and `reset_ring` failed on `mirror`
(WALKS 33, PAIRS 96 against 29 and 87), `physics` also on `well_pair` and
`dense`, and `halo` on `same_tick` (WALKS 9, PAIRS 24 against 8 and 21).
With the window and counter fixes but before the commit unit held a pair
event's cell-list move for the walker, `queue_fill` read one pair short
(`ERROR: queue_fill: PAIRS 4181, expected 4182`): the partner's tagged
walk read the new cell before the insert and the old one after the
remove, and missed a halo copy. Every case now gives the model's figures,
among them `queue_fill` (WALKS 300, PAIRS 4,182) and `workload` (WALKS
3,946, PAIRS 166,651). The workload gives 126.05 cycles and 83.45 pairs
per event.

`epoch_capture` gives WALKS 86 and PAIRS 152 against the model's 85 and
149, and only these lower bounds are checked. Its loads arrive back to
back, and the load walk of particle 8 reads the cell of particle 9, which
is listed after it. The interface specification leaves this order free
(section "Requests that meet"), but the model walks each load before the
next one. The extra entry (8, 9) is partner-stale once particle 9 has
crossed a cell, so the engine drops it and walks particle 8 once more,
with 3 pairs.

Commit latency
--------------

The specification bounds two spans of an event at 28 cycles each: from the
pop to the velocity write-back, and the computation of a peek, from the head
read to the new states. It also defines two spans that are measured and
not bounded, the commit span from the head read to the velocity write-back
and the decision wait that the commit span leaves out. No span starts at a
port or a macro pin, so all are measured in the macro clocking bench
(below). A probe bound into `commit_unit` (`commit_probe` in
`tb/commit_timing_monitor.v`) sees the pop, the datapath and the walk
traffic, and a monitor on each state bank (`state_write_monitor`) notes
every write of a particle's state word at the macro pins. A span counts the
cycle of its first event and the cycle of its last, so a pop and a write in
the same cycle give one cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Starts in
     - Ends in
     - Check
   * - `commit_latency`
     - the cycle in which the commit unit pops a committed head
       (`commit_pop`, so a dropped stale head is not counted)
     - the cycle of the last write of the owner's and the partner's state
       words at the bank pins. For each particle this is its last write
       since the peek's head read, or its first write after the pop if there
       was none.
     - fails above 28, when a popped particle is not written, or when
       MAX_COMMIT_LATENCY differs from the largest span since the last clear
   * - `peek_latency`
     - the cycle in which the commit unit takes the head entry
     - the cycle at whose closing edge the datapath loads the new states
       into the commit registers and raises `done`
     - fails above 28 with `+peek_limit`, which every run of the macro
       clocking bench has
   * - `commit_span`
     - the head read of the peek that the pop commits
     - the same last state write as `commit_latency`, less the peek's
       `decision_wait`
     - fails when MAX_COMMIT_SPAN differs from the largest span since the
       last clear, and above 28 only with `+commit_span_limit`
   * - `decision_wait`
     - the cycle after the peek's last walk request is accepted
     - the cycle before the pop. Only cycles in which a walk started before
       the head read has not ended, or the queue is busy, are counted.
     - fails when MAX_DECISION_WAIT differs from the largest wait since
       the last clear

Each figure is the largest span over every commit or peek of the run. A
peek that a squash restarts before `done` is not counted. The commit unit
reads the owner in the idle cycle in which it takes the head entry, and
starts the datapath in the next cycle, with the partner's read. The probe
takes the cycle before the datapath's start as the head read and fails the
run if that cycle was not idle.

The probe keeps its own count of the walks in flight from the walk request
handshake and the end of each walk (`ins_done` and the empty pulses of the
walker and the running minimum), by speculation tag. A confirmation turns
the peek's own walks into earlier walks of the next peek, and a squash
drops them. A walk's end is counted in the cycle after its pulse, as the
commit unit counts it. The registers are compared with the probe's largest
spans since the last clear at the end of every case and of the run, so a
register that is off by one cycle fails the run.

The pop is not taken from the queue's macros. Node 0's register file shows
a pop one cycle later as a read of the next slot, but the first step of an
insert into node 0 makes the same accesses, and a dropped stale head pops
in the same way as a commit.

.. list-table::
   :header-rows: 1

   * - Run (macro clocking bench)
     - Commits timed
     - `commit_latency`
     - `commit_span`
     - `decision_wait`
     - Peeks timed
     - `peek_latency`
   * - `+test=bist +peek_limit`
     - 1
     - 1
     - 37
     - 0
     - 3
     - 28
   * - `+test=workload +peek_limit`
     - 1,997
     - 1
     - 37
     - 165
     - 2,460
     - 28
   * - `+test=physics +peek_limit`
     - 528
     - 1
     - 37
     - 83
     - 607
     - 28

The RTL writes the owner in the cycle before the pop and the partner in the
pop's cycle, so every commit takes one cycle, and MAX_COMMIT_LATENCY, which
is set to 1 at the first pop after a clear, agrees with it. The datapath
loads the new states in the 28th cycle from the head read, so every peek
takes 28 cycles. Every commit span is the shortest, 37 cycles, so no walk
request of a peek waited in these runs. The physics run covers the square
root of well events in the cases `well_pair` and `dense` and in its last
well capture. The halo run is not part of the clocking bench.

The engine bench alone cannot see inside the design, so it prints the
largest MAX_COMMIT_LATENCY, MAX_COMMIT_SPAN and MAX_DECISION_WAIT read in
the run as `commit_latency`, `commit_span` and `decision_wait`, and prints
no `peek_latency`. The sign-off tool reads its figures from that bench
only, so `bench_max_commit_latency` rests on the register, which the
clocking bench holds to the measurement. A flat netlist has no
`commit_unit`, so the probe is not bound there and the clocking bench
falls back in the same way.

The engine bench holds the three registers to the specification after
every case, as the table below gives. The case `core_pair` commits a single
pair event with nothing else in flight, so it takes the shortest commit
span of the specification's "Event cycle" section, and its partner write
shares the pop's cycle. Those 37 cycles count two walk requests and two
state writes, while a cell crossing has one of each. The cases
`cell_overflow` and `queue_key`, which commit only cell crossings, read
MAX_COMMIT_SPAN 35, so other cases are held only to a span above the
datapath's 28 cycles.

.. list-table::
   :header-rows: 1

   * - After
     - MAX_COMMIT_LATENCY
     - MAX_COMMIT_SPAN
     - MAX_DECISION_WAIT
   * - a case with EVENTS 0
     - 0
     - 0
     - 0
   * - `core_pair`
     - 1
     - 37
     - 0
   * - any other case
     - at least 1
     - above 28
     - not checked

An RTL copy whose span count has bit 5 stuck at 1 (the sign-off draw's
mutant at `rtl/commit_unit.v` line 1277, which every run passed before)
fails the runs `physics`, `bist` and `reset_core` on this line:

.. code-block:: text

   ERROR: core_pair: MAX_COMMIT_LATENCY 1 MAX_COMMIT_SPAN 101 MAX_DECISION_WAIT 0 after one pair event, expected 1 37 0

The other rows were seen to fail on RTL copies that set MAX_COMMIT_LATENCY
to 2 at the first pop (`core_pair` reads latency 2), that clear
MAX_COMMIT_SPAN to 1 (`store_full` reads span 1 with no commit) and that
keep half of each span (`cell_overflow` reads span 17 after one event).

Checks in every run
-------------------

These monitors run beside every test:

* Every ring word comes out exactly two `ring_clk` cycles after it went in,
  changed as the ring specification says, and `ring_out_valid` is low at
  every edge while the ring stage or its reset synchronizer is in reset.
* `mesh_in_ready` and `mesh_out_valid` are low at every `clk` edge while
  `rst_n` is low, and `ring_out_valid` changes only at a `ring_clk` edge. The
  three signals change only at their clock edge or when their reset falls, so
  `mesh_in_ready` cannot depend on `mesh_in_valid` in the same cycle.
* A flit on `mesh_out` stays valid with the same data until it is taken, and
  has no unknown bits.
* Every LOAD and HALO_ARRIVE is answered by exactly one ID_ASSIGNED, in order,
  with its tag and the lowest free ID. Every STATE answers a READ of the same
  ID. HEAD_TIME comes at most once for each HORIZON.
* A HALO_EXPORT carries a valid local particle in a border cell, and a MIGRATE
  a valid particle in a halo cell, each with the header type equal to the state
  type.
* A watchdog stops a run that has not finished after a set number of cycles.

Case files
----------

A case is replayed as the verification plan describes. Before the loads, the
bench also reads every ID that the expected file names and every ID that the
case assigns. After the loads it waits 2000 cycles, so that the load walks end
before `run` is set and the counters see the run alone. A LOAD writes counter
old + 1, and the macros are not cleared by reset or BIST, so the counter
expected in each final STATE is the file's value plus the counter read before
the load. All other bits are compared exactly.

The generator adds these meta lines to the eight of the verification plan,
each the model's figure for the run with `run` = 1 (load walks excluded):

.. list-table::
   :header-rows: 1

   * - Line
     - Figure
     - Check
   * - 8
     - pairs
     - PAIRS equal, and at least this in case `epoch_capture`
   * - 9
     - walks
     - WALKS, as PAIRS
   * - 10
     - stale heads dropped
     - STALE_DROPS at least this, and with no error other than
       `tick_conflict` at most this plus line 16,
       4 for each squash and 8
   * - 11
     - queue entries when `run` is set
     - QUEUE_PEAK from this to 512
   * - 12
     - valid IDs
     - PARTICLES equal
   * - 13
     - largest epoch count written
     - MAX_EPOCH_COUNT equal (0 or 1 when the model writes none)
   * - 14
     - time of the last committed event
     - NOW equal
   * - 15
     - lines of `NAME.out.hex`
     - number of HALO_EXPORT and MIGRATE messages
   * - 16
     - stale entries left in the queue at the end
     - bound of STALE_DROPS
   * - 17, 18, 19
     - time, owner and partner of the first tick conflict (0 without one)
     - CONFLICT_TIME, CONFLICT_OWNER and CONFLICT_PARTNER equal, when
       line 7 has bit 4 set

`NAME.out.hex` holds every HALO_EXPORT and MIGRATE message of the run (header
and payload) in the model's order. The bench compares them with the messages
that it received, header bits 86:70 (tag and refused) aside and the counter
adjusted by the baseline. Messages with the same header time are compared in
order of ID, because the two particles of a pair hold entries at the same time
and either may be committed as the owner.

When meta line 7 is not zero, the bench polls ERRORS during the run. Once an
error shows, EVENTS must stay the same for 3000 cycles, and HEAD_TIME is then
checked only if it was sent.

Assumptions
-----------

The specifications leave these points open, and the bench takes them as
follows:

* A READ of an ID that holds no particle is answered with STATE, whose header
  carries the ID's time word bits.
* RING_STATUS bit 1 stays set after a completed core read, so only bits 0, 2
  and 3 are checked at rest.
* A core read is complete (RING_STATUS bit 1 set, bit 0 clear) when RING_STATUS
  is read 5 `ring_clk` cycles after the request.
* After a core reset, a register write cut off by the reset may still take
  effect once the reset ends, so the new value is accepted as well as the
  reset value.
* The first ring word after `ring_rst_n` rises is sent at the third
  `ring_clk` edge, when the reset synchronizer has released.
* The upper bits of the 10-bit and 8-bit high halves of the interaction table
  are not compared.
* HEAD_TIME is not required for a case that stops on an error.
* The queue's occupancy over time is the design's own: a head whose owner moved
  may be dropped before the walks in flight insert, and a tagged entry of a
  squashed peek may stay as a stale entry. So QUEUE_PEAK and STALE_DROPS are
  held to bounds, not to the model's figures.
* With `run` = 0 the engine may hold a head, so STATUS.idle is not awaited
  before the run; a fixed wait is used instead.
* A core write crosses into the core a fixed number of `clk` cycles after
  its `ring_clk` edge when both clocks are at the same phase, so two writes
  one common period apart take effect exactly that many `clk` cycles apart.
  The exact CYCLES check rests on this and on a 10 ns `ring_clk`.

Macro clocking bench
--------------------

The second bench, `dmd_engine_clocking_tb` (`tb/dmd_engine_clocking_tb.v`),
runs `dmd_engine_tb` unchanged with `+test=bist`, `+test=workload` and
`+test=physics`, each with `+peek_limit`, and
binds one `macro_port_monitor` (`tb/macro_port_monitor.v`) to each port of
every macro by macro type, so that it finds the macros in the RTL and in a
flat netlist alike. It checks two rules:

* A port's clock rises only when the port's enable is high at the macro,
  while `rst_n` is low or within four `clk` edges of its release (the access
  gates are open in reset), or in test mode.
* One BIST run, from the ring write that starts it until STATUS shows it
  done, gives March C-'s ten accesses a word: 2,560 on each state bank, and
  160 reads and 160 writes on each queue register file, whose collar drops
  the addresses above its 32 words. The time and cell banks are left out of
  this count, because the core starts to initialise them as soon as the march
  ends. A `+test=bist` run in which no BIST run was judged fails.

It also binds the commit timing monitors of the section Commit latency:
a `state_write_monitor` on each state bank, which finds its bank (`u_state0`
or `u_state1`) in its instance name, and a `commit_probe` in `commit_unit`.
The sign-off tool builds it as an extra bench for coverage and mutants. It
was seen to fail with the access gate's enable held at 1 (a clock edge on
node 0's read port without an access), with the state bank collar's BIST
enable held at 1 (2,564 accesses in one run), and with the BIST window never
opened (no BIST run judged). On the release 1.0 RTL, which read the owner in
the cycle after the head, each of its three runs failed on this line:

.. code-block:: text

   ERROR: peek_latency 29 is above 28 cycles

Known misses
------------

The commit span is 37 cycles, which is above the requirement's 28 cycles
of commit latency if you read them from the head read to the velocity
write-back (the specification's "Event cycle" section). The clocking bench
prints a line that says so in each run and fails on it only with
`+commit_span_limit`, so that its other checks still gate every change.
With that plusarg the run `bist` fails on this line:

.. code-block:: text

   ERROR: commit_span 37 is above 28 cycles

The register checks were seen to fail on three designs. The release 1.0
RTL has no MAX_COMMIT_SPAN, and every clocking run failed on lines such as
``MAX_COMMIT_SPAN 0, but 38 cycles measured from the head read to the state
banks since the last clear``. A commit unit that also counted the decision
cycle as waiting failed every run with ``MAX_COMMIT_SPAN 36, but 37 cycles
measured`` and ``MAX_DECISION_WAIT 166, but 165 held decision cycles
measured``. One whose counter clear left both registers alone failed the
run `workload` with ``MAX_COMMIT_SPAN after a counter clear: core register
30 reads 0025, expected 0000``.

The ring test checks CYCLES after a run started by a write of 0x0009
(clear and run) and after a clear while running, and both read every `clk`
cycle up to the stop (1,250 for 1,250).

One control mutant of the sign-off draw survives every run (release 1.0's
sign-off run: 19 of 20): `stage[7]` stuck at 1 as the load enable of
`u_commit.u_datapath.dr_sign` and `dr_magnitude` (rtl/commit_datapath.v).
By reasoning, not by a proof, no test can catch it. With the mutant the
two registers follow `separation_high` and `separation_round` in every
cycle instead of loading them once at step 7. Those load only at step 5 of
a pass, the two registers are read only at steps 12 and 17 of the same
pass, and `start` sets the one-hot step register back to its first step, so a
new step 5 never falls between a pass's step 7 and its reads. Both
registers are 0 from reset until the first load, as the mutant's inputs
are then. The sign-off tool's proof of this did not finish, so the draw
counts it as a survivor. It is the only survivor of the draw on the
release 1.1 RTL at commit e10a829 (`signoff run signoff/dmd_engine.toml
--only lock,design,bench,coverage,mutants`), in which the engine bench
catches 28 of 30 mutants over all modules (30 of 30 with the clocking
bench) and 19 of 20 in control logic. Run release-1.1-rc1, whose tests
came before the checks of case `queue_key` and of the span registers, left
two more: the queue key's borrow in node 9 and the span counter's start
value.

Not covered
-----------

* Scan shift and `test_mode`. The scan ports are held at 0.
* Ordering of the HALO_EXPORT and MIGRATE messages of one event (owner before
  partner), because either particle of a pair may be the owner.
* The BIST fail bits clearing at the next start, because the macro models'
  faults stay for the whole run, so no BIST after a failing one can pass.
* The internal rules (one live queue entry per particle, no stale entry looks
  live) are visible only through the final states and counters.
* The queue overflow run rests on the bench's own count of queue entries. If
  the engine inserts fewer entries than counted, the overflow is not reached
  and the run fails.
