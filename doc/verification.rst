Chiton-DMD verification
=======================

The design is verified against the reference model, `model/dmd_model.py`,
which is bit-exact to the specification's arithmetic and keeps the same
event order as the engine. `model/gen_cases.py` writes the cases that the
testbench replays into `tests/cases/`, and every file there is generated.

Case files
----------

A case `NAME` is a set of `$readmemh` files in `tests/cases/`. Each line is
one hexadecimal word.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Use
   * - `NAME.meta.hex`
     - 32 bits
     - line 0 configuration writes, 1 load flits, 2 run flits, 3 expected flits, 4 committed events, 5 HEAD_TIME time, 6 number of ID_ASSIGNED answers, 7 ERRORS value expected at the end
   * - `NAME.cfg.hex`
     - 24 bits: core register address (23:16) and data (15:0)
     - written through the ring before the loads
   * - `NAME.load.hex`
     - 128 bits
     - inbound flits sent with `run` = 0, before the run
   * - `NAME.run.hex`
     - 128 bits
     - inbound flits sent after CONTROL.run is set; the last is a HORIZON
   * - `NAME.expect.hex`
     - 128 bits
     - the STATE answer (header and payload) for every valid ID, in ascending ID order, read after HEAD_TIME

The testbench sends the loads in order and waits for every ID_ASSIGNED,
sets `run`, sends the run flits, waits for HEAD_TIME, clears `run`, reads
the counters, and then sends a READ for every ID named in the expected
file and compares each answer with it.

The generator also writes meta lines 8 to 19 (the model's counters, peaks
and first tick conflict) and `NAME.out.hex` (every HALO_EXPORT and MIGRATE message in the
model's order), which the testbench document describes with their checks.

A run flit with operation 0 and bits 123:0 holding a count `n` is not sent:
it tells the testbench to wait until `n` events have committed (EVENTS
read through the ring) before it sends the next flit. This places halo
updates between events as a case needs.

Reset cases
-----------

The specification fixes what a reset of one clock domain alone does and the
minimum length of each reset (32 `clk` cycles and 3 `ring_clk` cycles for
`rst_n`, 3 `ring_clk` cycles for `ring_rst_n`). The testbench covers each
reset case in the run and task listed below, and the last column says what
the run checks. The tasks are in `tb/dmd_engine_tb.v`, and the plusargs are
those of `design.json`.

.. list-table::
   :header-rows: 1

   * - Case
     - Run and task
     - What is checked
   * - `rst_n` alone, in mid-traffic
     - `+test=reset_core`: `test_reset_core`, `core_reset_at`
     - nine phases of the fall with STATE answers waiting behind a low
       `mesh_out_ready`, then a reset during loads and one during a run with
       30% outbound back-pressure. `mesh_in_ready` and `mesh_out_valid` must
       be low at every edge in reset, RING_STATUS bit 3 must show it, and
       CONTROL, EVENTS, ERRORS, PARTICLES, WINDOW_LOG2 and CORE2 must read
       their reset values. The case `core_pair` must pass afterwards.
   * - `ring_rst_n` alone, in mid-traffic
     - `+test=reset_ring`: `test_reset_ring`
     - a ring reset with a CORE_READ and a read of RING_STATUS on the ring
       while the core commits. CONTROL.run and WINDOW_LOG2 must be kept and
       EVENTS must keep rising. A later ring reset 1,200 cycles after a
       write of run and clear counters must not execute that write again
       (CYCLES at least 1,200). The case `mirror` must pass afterwards.
   * - A mesh access in the first cycle after `rst_n` ends
     - `+test=reset_core`: `test_reset_core`
     - a LOAD is offered from the first cycle after `rst_n` rises and must
       be answered with ID 0 once the core leaves reset. A READ offered the
       same way after a reset in a run must be answered.
   * - A register request in the first ring cycles after `rst_n` ends
     - `+test=reset_core`: `request_after_core_reset`
     - a CORE_WDATA write enters the ring stage in ring cycle 1 to 6 after
       `rst_n` rises. It must take effect with the overrun bit clear, or be
       refused with the overrun bit set and the register at its reset value.
       On the RTL the request of cycle 1 is refused and the later ones take
       effect.
   * - A ring access in the first cycle after `ring_rst_n` ends
     - `+test=reset_ring`: `test_reset_ring`; `+test=ring`: `test_ring`
     - a ring word sent at the first edge after the ring's reset
       synchronizer releases must pass and write CORE_WADDR, and a core
       write that follows must take effect. After a ring reset with no word
       in flight, a core write must leave RING_STATUS bit 1 clear.
   * - Both resets together at their minimum lengths, from a random start
     - `+test=reset_min +seed=1`: `test_reset_min`, `random_inputs`
     - random inputs on both ports for 200 to 1,500 cycles without a reset,
       then `ring_rst_n` for 3 `ring_clk` cycles and `rst_n` for 32 `clk`
       cycles, both falling together. A core write and read-back and a ring
       register write and read-back must then work.
   * - Each reset alone at its minimum length
     - `+test=reset_min +seed=1`: `test_reset_min`
     - `rst_n` alone for 32 `clk` cycles must bring WINDOW_LOG2 back to 14
       and leave the ring working. `ring_rst_n` alone for 3 `ring_clk`
       cycles must keep WINDOW_LOG2. Both start from a configured engine.
   * - `ring_rst_n` alone at its minimum length, from a random start
     - `+test=reset_min +seed=1`: `ring_alone_from_random`,
       `ring_reset_min`
     - random inputs, then `rst_n` alone for 32 `clk` cycles, which leaves
       the ring with random state. 64 LOADs follow, and `ring_rst_n` falls
       for exactly 3 `ring_clk` edges once 1 to 24 of them are answered.
       The first ring words afterwards must read RING_STATUS bits 3:0 and
       CORE_WADDR as 0. Every LOAD must be answered, every core register
       must hold its reset value with PARTICLES at 64, and a READ of each
       ID must return the loaded state with counter 1 and epoch count 1.
   * - `rst_n` alone at its minimum length, from a random start
     - `+test=reset_min +seed=1`: `core_alone_from_random`,
       `core_reset_min`
     - a committing engine (run set, a far HORIZON) gets random inputs,
       then `ring_rst_n` alone for 3 `ring_clk` cycles and a CORE_WADDR
       write. This leaves only the core with random state. `rst_n` then
       falls for exactly 32 `clk` edges. CORE_WADDR must read its value during
       and after the reset, and RING_STATUS bits 0 and 3 must be clear.
       Every core register from 0x00 to 0x2F must read its reset value,
       and a READ of each of the 512 IDs must show time and time word 0.
       One resting particle loaded with run set into cell (3, 3, 3), in the
       middle of the old cluster, must give WALKS 1, PAIRS 1 (no cell word
       kept), counter 1 and a HEAD_TIME of 0x004000 for HORIZON 0, which is
       its placeholder at the end of the window.
   * - Each reset alone and together at its minimum length, from an
       unknown start
     - the four-state check, `tests/fourstate/run.sh` (not a bench run)
     - every register starts unknown, and the resets are applied together,
       ring after core and core after ring. No control output may be
       unknown afterwards.
   * - Resets in each cycle of a register write crossing from `ring_clk` to
       `clk`
     - `+test=reset_min +seed=1`: `test_reset_min`, `crossing_reset`
     - a CORE_WDATA write of CORE2, with `rst_n` alone starting in each of
       48 `clk` cycles, `ring_rst_n` alone every 4 ns over 48 ns, and both
       every 3 `clk` cycles over 16 steps, each at its minimum length.
       CORE2 must read the old value (ring reset) or the reset value (core
       reset), or the new value, never a mix.
   * - Resets in each cycle of a register read crossing back to `ring_clk`
     - `+test=reset_min +seed=1`: `test_reset_min`, `read_crossing_reset`
     - the same 76 resets across a CORE_READ of WINDOW_LOG2. The request
       must not stay busy, a ring reset must leave RING_STATUS bit 1 clear,
       and after a core reset alone valid read data must be the value read
       or the reset value 14. On the RTL, valid data remains only when the
       core reset comes after the read has completed.

Sign-off repeats every bench run on the synthesized and the final netlist
from three random starts and from all ones, so each run's first reset is
also taken from a random state there.

Random inputs are those of `random_inputs`: a random flit on `mesh_in`
in every other cycle, `mesh_out_ready` high half the time, and a random
ring word in every other cycle, half of which write or read this engine's
ring registers. Core writes among them keep bit 2 clear, so no BIST starts
during random inputs, because the march would itself clear the particles,
cell lists and queue that the reset must clear. Each random phase starts
from the state that the run has reached, so only the first one starts
from the simulator's random power-up values. The ring checks start when
`ring_rst_n` falls and the mesh checks when `rst_n` falls, because neither
can predict a domain that still holds random state.

The two cases of one reset alone from a random start show that
the minimum lengths are enough, not that they are needed. With the bench's
two reset lengths shortened, the run still passes on the RTL with `rst_n`
held for 30 `clk` edges and `ring_rst_n` for 2 `ring_clk` edges, and also
with 2 `clk` edges (no `ring_clk` edge) and 1 `ring_clk` edge.

The reset cases rest on these choices where the specifications are silent:

* The ring registers have no stated reset values. The bench expects
  CORE_WADDR, and bits 0 to 2 of RING_STATUS, to read 0 after a ring reset,
  and expects a core reset to leave CORE_WADDR unchanged, because it is a
  register of the ring domain.
* STATUS has no stated reset value. After a core reset and the cell and
  time word clearing, the bench expects init done and idle set, and
  running, BIST running, BIST done and BIST pass clear. Bit 2 (stopped at
  the horizon) is not checked.
* Unused bits of the high halves of BIST_FAIL, the interaction table and
  NOW are not checked. After loads with `run` = 0, QUEUE_PEAK and
  MAX_EPOCH_COUNT are not checked, because the interface specification
  does not say whether they move while the counters are stopped.
* LOADs offered while the core is initialising after its reset are held
  by `mesh_in_ready` and executed once the core is ready.

Protocol models
---------------

The order of events between engines and inside the commit unit is
checked by two Murphi models in `model/protocol/`, which rumur turns into a
multi-threaded checker. They model the specification, not the RTL. You run
them with these targets, which are not part of `make ci`:

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Passes when
   * - `make model`
     - `messages.m` and `commit.m` as written, and `messages.m` with `SAME_TICK`
     - every run holds
   * - `make model-faults`
     - each reviewed fault put back, one at a time
     - every run ends with a counterexample
   * - `make model-findings`
     - the cases that the specification left open or got wrong
     - every run ends with a counterexample

`model/protocol/run.sh [--holds] MODEL [CONSTANT...]` does the work of each
line. It installs rumur with `apt-get` when it is missing, sets every named
Boolean constant to true in a copy of the model, compiles the generated C with
`cc -O2 -mcx16` and runs it with 4 threads under a limit of 300 s, with
deadlock detection on states that have no enabled rule. A run without
constants, or with `--holds`, must hold. Any other run must end with a
counterexample. A run that passes the limit, a run with no verdict, and a
constant or model that does not exist all fail (`run.sh messages SAME_TICK
FAULT_NO_SUCH_THING` gives `FAIL: messages has no constant
FAULT_NO_SUCH_THING`). Every file goes to
`build/model/` (or `$MODEL_FOLDER`), and the log of a failing run holds the
counterexample as a trace of rules.

Both models replace the arithmetic with an oracle. A particle's flight
between two of its events is a path, and a pair's next event is a time of
0 to `TMAX` ticks, or none, that the checker chooses freely once per pair
of paths, the first time that a walk or an invariant needs it. Both engines
of a shared pair read the same choice, which stands for the specification's
equal arithmetic on both sides. An event is not earlier than the start of
either path, and a pair that has just met does not meet again at the same
tick.

Message model
~~~~~~~~~~~~~

`messages.m` holds three engines. Engine A owns particle I in a corner of
its border, so B and C each hold a copy of I. B owns J and C owns M, and A
holds copies of both. The pairs are (I, J), shared between A and B, and
(I, M), shared between A and C, and J has cell crossings in B, which are
local events. This is the smallest case in which one particle has two
shared events at one tick that no neighbour sees together, and B's
crossing gives the local and shared tie of one particle. I and J have at
most two events each (`PMAX`), M one, and events fall on ticks 1 and 2
(`TMAX` = 2, tick 0 is the load).

Each engine has a sorted queue of 4 entries with both counters, the class
and the tie bit, a walk list, each particle's time word, the mirror list of
2 pairs, the error stop, a horizon, one held HALO_UPDATE and an inbound
FIFO of 4 messages. A walk keeps its minimum by the walk rule of the
specification's "Events at one tick" section and the queue sorts by its
queue order. One rule is one step at a decision point, in the
specification's order: a held update that the head no longer precedes, a
stale head, a commit at or before the horizon, and a HEAD_TIME. The
conflict check comes before every drop and commit, and an engine that sets
`tick_conflict` takes no head and applies no update, but still receives and
reports. A commit writes both particles, a copy included, exports the local
particle to every engine that holds a copy and walks both. The router
forwards each message as it is sent and computes the next HORIZON by the
rule in the integration notes. Once every engine has reported, the host
stops the run when any engine has an error.

Without `SAME_TICK` the oracle gives no path of a particle two events at
one tick and no event at the tick at which a path starts. With `SAME_TICK`
it may, so ties, chains of events at one tick and events born within a
tick all occur.

Two reductions keep the run within its limit. The forward of a message by
the router is merged into its send, because the delay between them only
reorders steps that neither read nor write the message. Walks and oracle
choices run before every other step, because a walk reads only its own
engine and oracle entries that are already chosen. The checker's liveness
search took longer than 300 s even for the run without `SAME_TICK`, so
progress is checked as absence of deadlock instead. Every state but the end
of the run must enable a rule. No cycle exists, because every step either
chooses an oracle entry, writes a particle, sets an error, moves the
horizon on or removes pending work (a walk, a queued entry, a message),
and a horizon repeats only after an update, which follows a commit. This
argument is not checked by the tool.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - commits in time order, and no event of a held pair is earlier than the one committed
     - order
   * - a committed entry was predicted from the particles' current paths, so no stale entry is taken as live
     - data
   * - at a commit, no copy lags an event of its owner that is earlier
     - order
   * - a halo update is not applied after a later local event, nor while a live entry at or before its time is queued
     - order
   * - A and B log the same events of (I, J), and A and C the same events of (I, M), each with its time and the paths of both particles before it, up to the shorter of the two lists
     - data
   * - at the end of a run without an error, both lists of each pair have the same length and no live entry is left
     - data
   * - without `SAME_TICK`, no engine sets `tick_conflict`
     - false alarm
   * - a HALO_UPDATE names a copy, never a local particle, and never an older path than the copy's
     - ownership
   * - a copy is never ahead of its owner except by a shared event at or after the owner's time
     - ownership
   * - the router gets one HEAD_TIME for each HORIZON, and horizons never move back
     - messages
   * - every state but the end of the run, or the host's stop on an error, enables a rule
     - deadlock

Two lists agree when they are equal on their common length. One engine may
commit more shared events than its neighbour only when an engine has set
`tick_conflict` and the host has stopped, because the stopped engine
commits nothing after the conflict. A divergence in an event that both
engines commit always fails the check.

Commit pipeline model
~~~~~~~~~~~~~~~~~~~~~

`commit.m` holds one engine cycle by cycle, as the specification's event
cycle states it: the particle banks (path and counter), the event queue of
6 entries, the insert FIFO of 5, the walk FIFO of 5, the cell walker, the
commit unit's states (idle, peek open, counters read again) with its
forwarding registers, and one waiting HALO_UPDATE of B. The walker reads the
walked particle in one step and its partners in the next, and a tagged read
of a peeked particle takes the commit registers. The running minimum emits
the entry with its time raised to `now`, and tagged entries wait in the
insert FIFO for the confirmation. The units advance in any order, so every
latency of the prediction pipeline and the queue is covered. Inserts and
pops are single steps, because the head is valid only while the queue is
idle. The neighbour that owns B either commits the shared event, with the
export that follows it, or moves B on its own at a tick before any event
here. Such an update can come before the open peek's event. A correct
router's horizon rules that out, but allowing it exercises the squash.
Ticks run from 0 to 2.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - a live queue entry was predicted from the paths in the banks
     - data
   * - the popped entry is live, and the neighbour's shared event is committed from the same paths
     - data
   * - each particle owns at most one live entry
     - data
   * - the forwarding registers hold only the open peek's particles
     - ownership
   * - commits in time order, no earlier event missed, no copy lagging its owner, no commit past an earlier waiting update
     - order
   * - a halo update is not applied after a later local event, nor while a live entry at or before its time is queued
     - order
   * - a settled engine heads its earliest event, and from every state it can settle
     - deadlock

Results
~~~~~~~

From `make model` with 4 threads on this machine:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - `messages.m`
     - 311,826
     - 619,538
     - 16 s
   * - `messages.m` with `SAME_TICK`
     - 1,630,400
     - 3,337,511
     - 82 s
   * - `commit.m`
     - 1,111,699
     - 1,946,418
     - 78 s

The message model has no liveness property any more (see the message
model above), and `commit.m` still has its liveness check.

Fault runs
~~~~~~~~~~

Each reviewed fault is a constant in the models, and `make model-faults`
puts each back alone, with `SAME_TICK` where the fault needs two events at
one tick. The states are counted up to the first counterexample and vary a
little from run to run with the threads. In the message model, engine A
owns I, B owns J and C owns M.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Row
     - First failing check
     - States
     - Counterexample
   * - `FAULT_UPDATE_AT_ONCE`
     - messages
     - DR-16
     - halo update applied before an earlier local event
     - 483
     - C commits (M, I) at tick 1 and exports M. A applies the HALO_UPDATE
       at once, while its own entry for the same event is live.
   * - `FAULT_STRICT_HORIZON`
     - messages
     - DR-5
     - run ends with no live entry
     - 1,349
     - A and C hold (I, M) at the horizon and neither commits it. Both
       report that tick, which the router reads as empty queues.
   * - `FAULT_NO_MIRROR_LIST`
     - messages
     - DR-21
     - no conflict without two events at one tick
     - 831
     - C commits (M, I) at tick 1. Its copy's mirror entry (I, M) at 1 is
       stale by one on both counters at 1, and C sets `tick_conflict` in a
       run without two events of one particle at one tick.
   * - `FAULT_SAME_TICK_INSERT_ORDER`
     - messages, `SAME_TICK`
     - the old rule
     - neighbours log the same shared events
     - 39,874
     - J's crossing and (J, I) both fall on tick 1. With insertion order
       and no check, B's walk keeps the crossing, which it times first, and
       B then commits (J, I) at tick 1 from J's new path, while A commits
       it from J's old path.
   * - `FAULT_NO_BORN_DETECT`
     - messages, `SAME_TICK`
     - DR-22
     - neighbours log the same shared events
     - 67,933
     - A commits (I, M) at tick 1. B commits J's crossing at tick 1, and
       J's walk finds (J, I) at tick 1 from I's old path, which B commits.
       A never commits that event.
   * - `FAULT_NO_STALE_DETECT`
     - messages, `SAME_TICK`
     - check 3
     - run ends with every shared event applied by both engines
     - 600,073
     - J's crossing at tick 1 brings (I, J) to tick 2, where A also holds
       (I, M). A commits (J, I) first and drops the stale (I, M) entries,
       while C commits (M, I) at tick 2.
   * - `FAULT_MIRROR_EXCUSES_TIE`
     - messages, `SAME_TICK`
     - DR-25
     - run ends with every shared event applied by both engines
     - 921,410
     - I meets J at tick 1, then J and M at tick 2. A commits the copy's
       untied (J, I) at 2, and the mirror list excuses the stale tied
       (I, J). C commits (M, I) at 2 and A never does.
   * - `FAULT_CONFLICT_IN_HEAD_TIME`
     - messages, `SAME_TICK`
     - DR-23
     - run ends with no live entry
     - 95,675
     - The host does not read the errors. A and B stop on conflicts at
       tick 1, the horizon, and report it. The router reads both reports
       as empty queues and ends the run with both heads live.
   * - `FAULT_UPDATE_AT_ONCE`
     - commit
     - DR-16
     - halo update applied before an earlier local event
     - 900
     - The head is the shared event (A, B) at tick 2. The neighbour commits
       it and its export is applied at once, before this engine's commit.
   * - `FAULT_FORWARD_UNTAGGED`
     - commit
     - DR-17
     - a live entry was predicted from the banks
     - 6,934
     - A peek of (A, B) at tick 2 opens while B's load walk is in flight,
       and that untagged walk reads B from the commit registers. An update
       of B at tick 0 squashes the peek. The walk's entry carries B's
       counter of the squashed path, and the update then writes B with the
       same counter, so the entry looks live.
   * - `FAULT_CONFIRM_WITH_WALKS`
     - commit
     - DR-18
     - earlier event missed
     - 26,144
     - The neighbour moves B at tick 0, and B's halo walk, which finds
       (A, B) at tick 0, is in flight when the peek of (A, C) at tick 2 is
       confirmed and committed.
   * - `FAULT_NO_UPDATE_SQUASH`
     - commit
     - DR-18
     - copy lags its owner at a commit
     - 2,431
     - The peek of (A, C) at tick 2 has read its counters again when an
       update of B at tick 0 arrives, and the pop commits past it.

The commit model's rows name its own particles A, B and C.

Check 1 of the rule, the tie bit of a live head, has no fault run.
`FAULT_NO_TIE_DETECT` explores the same 1,630,400 states as the passing
run and finds nothing. In this model a particle's earlier event is always
with one of its tied partners, whose copy is walked by that commit, so an
untied entry of the same tick sorts ahead of the tied one and check 3
catches the case. A model in which I also had a local event or a cell
crossing would be needed to show check 1 at work. The constant is in no
make target, and `model/protocol/run.sh messages SAME_TICK
FAULT_NO_TIE_DETECT` reports a failure because it expects a
counterexample.

Leaving out the counters read again at the pop (`FAULT_NO_REREAD`) gives no
counterexample: no counter can be written while a peek is open, because
halo updates wait for a decision point and loads and removals for the end
of the peek, and the run explores the same 1,111,699 states. Dropping a
partner-stale head before a decision point (`FAULT_EARLY_PARTNER_DROP`),
which is what the frozen RTL did, gives none either, with 1,659,068 states and
2,993,889 rules fired in 183 s. Neither constant is in a make target. You
run them with `model/protocol/run.sh commit CONSTANT`, which reports a
failure for them because it expects a counterexample.

Findings
~~~~~~~~

`make model-findings` runs two cases that the models found against the
specification as it stood. Each ends with a counterexample, and the
specification now states the rule or the open case.

.. list-table::
   :header-rows: 1

   * - Constant
     - First failing check
     - States
     - Case and outcome
   * - `HEAD_TIME_ON_CHANGE` (messages)
     - deadlock
     - 4,920
     - The engines answer a HORIZON only when it changes the horizon. A
       commit at the horizon exports a particle, so the router's next
       horizon repeats the last one. No engine answers, and the router
       waits for good.
       The specification now says that a repeated HORIZON is answered. The
       frozen RTL armed HEAD_TIME only on a change of the horizon value and
       shared the deadlock. It now owes one answer for every HORIZON taken,
       and the bench runs `halo` and `reset_core` send the same HORIZON
       twice and check both answers.
   * - `SQUASH_ANY_UPDATE` (commit)
     - liveness: engine settles
     - 1,125,556
     - The interface specification squashed the peek for any HALO_UPDATE of
       a peeked particle. The neighbour's export of the shared event that is
       being peeked then squashes it, the update waits for that same event,
       and the peek is taken and squashed again without end. Only an update
       earlier than the peeked event squashes now.

The cases `same_tick` and `same_tick_neighbour` of the bench run `halo`
hold the finding's A, B and C in both engines, at tick 5363. The reference
model commits the shared pair first in both, and the bench compares the
first HALO_EXPORT of A in `same_tick` with the STATE of A's copy in
`same_tick_neighbour`, which must agree in time, position (six cells apart
on x) and velocity. The release 1.0 RTL commits the local pair first and
fails that comparison. The run also holds one case for each way in which
the rule detects a second shared event of one particle at a tick, and one
case for the mirror exception:

.. list-table::
   :header-rows: 1

   * - Case
     - Detection
     - Expected
   * - `tick_tie`
     - a live head whose walk found two shared events at its minimum (tie)
     - ERRORS 0x10, EVENTS 0
   * - `tick_stale`
     - a shared head made stale by one write-back of a particle at its tick
     - ERRORS 0x10, EVENTS 1
   * - `tick_born`
     - a live shared head at a tick at which one of its particles was
       already written back
     - ERRORS 0x10, EVENTS 1
   * - `tick_mirror`
     - none: the stale mirror entry of the shared bounce back just
       committed is dropped
     - ERRORS 0, EVENTS 2

The conflict time, owner and partner that each case must latch are in the
testbench document, section "Cases at one tick".

The case `queue_fill` gave the model's events, states and exports with
the release 1.0 RTL, but WALKS 322 and PAIRS 4,752 against the model's 319
and 4,733. Two halo copies kept entries more than `W` after `now`, which
the specification's "Time window and counters" section forbids, and each
cost a partner-stale drop and a walk. The prediction unit now drops a halo
walk's result beyond the window. The one squashed walk had counted itself
and its first 7 pairs, and halo walks counted 11 pairs with halo copies
that lie in local cells. A probe of the run showed that none of those 11
pairs gave a candidate, because the prediction unit gives a copy met by a
halo walk no event, so no entry differed from the model. WALKS and PAIRS
now count a tagged walk or pair only at its confirmation, and PAIRS skips
those copies. The case gives the model's 319 and 4,733, and so do
`same_tick`, `well_pair`, `mirror` and `dense`, which had been held only
to lower bounds after their squashes. The bench now holds WALKS and PAIRS
exactly in every case but `epoch_capture` (see the testbench document).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models hold no MIGRATE, LOAD, HALO_ARRIVE, REMOVE or READ during a run,
so ownership never moves between engines. They have no placeholders at the
window's end, time wrap, epochs, counter aliasing, resets, BIST or
back-pressure on the mesh ports, and the only error is `tick_conflict`.
The message model has three engines, three particles and cell crossings
of J only. It does not reach check 1 of the conflict check alone, a fifth
shared commit at one tick (its mirror list holds two pairs and at most two
shared commits fall on one tick), a load or placeholder at the conflict's
tick, or a second conflict after the first. The host's restart and its
resolution of the tick are not modelled, since the run ends at the stop.
The router forwards a message in the step that sends it, and the message
model's progress rests on deadlock detection and the argument above, not
on a liveness search. The queue's ripple, the prediction latency and the
commit datapath are single steps whose order is free. The commit pipeline
model has a horizon that never stops it and no conflict check, and the
message model takes one decision as one step, without the pipeline.
