Chiton-DMD event engine specification
=====================================

Chiton-DMD is one event engine of a discrete molecular dynamics accelerator.
It holds up to 512 particles of one sub-box, the local particles and halo
copies of the neighbours' particles. It predicts each particle's next event,
keeps the events in a sorted queue and commits them in time order. Particles
fly ballistically between events on step potentials: a hard core and an
optional square well for each pair of particle classes. The accelerator
tiles 64 engines on a mesh, and each engine talks to its tile's mesh router
over one 128-bit valid/ready port in each direction.

The block is `dmd_engine`, built flat in ASAP7 at 900 MHz with scan and
memory BIST. The ports, messages and registers are in the interface
specification, which is the reference for verification.

Units of measure
----------------

All quantities are fixed point. The reference model (`model/dmd_model.py`)
is bit-exact to every rule below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
   * - Time (update time, event time)
     - 24 bits, modulo 2^24
     - one tick
   * - Queue event time
     - 18 bits, modulo 2^18
     - one tick
   * - Position, per axis
     - 22 bits unsigned (3-bit cell index, 19-bit fraction)
     - 1 pu; one cell is 2^19 pu
   * - Velocity, per axis
     - 18 bits, two's complement
     - 2^-10 pu per tick
   * - Scaled separation `dr_s`
     - 14 bits signed
     - 2^7 pu
   * - Scaled relative velocity `dv_s`
     - 14 bits signed
     - 2^-5 pu per tick
   * - Squared distances `q`, `core2`, `well2`
     - 28 bits unsigned (26 bits for the table)
     - 2^14 pu^2
   * - Well depth `depth`
     - 24 bits unsigned
     - 2^-10 pu^2 per tick^2 (per unit mass)

Every division and every right shift of a signed value truncates toward
zero, written `trunc0`. The square root `isqrt(x)` is the floor of the exact
root. Because every rule uses differences of positions and truncates toward
zero, the arithmetic of a pair is antisymmetric in its two particles and
invariant under a shift of the frame by whole cells. So two engines that hold
the same pair in frames six cells apart, with the roles of owner and partner
swapped, compute the same event time and the same new states.

All particles have unit mass.

Sub-box and cells
-----------------

The engine's frame is 8 x 8 x 8 cells. Cells 1 to 6 on every axis are local,
and a cell with index 0 or 7 on any axis is a halo cell. A particle in a
local cell is local to this engine, and a particle in a halo cell is a halo
copy of a neighbour's particle. A border cell is a local cell with index 1
or 6 on some axis, and its particles are halo copies in some neighbour.

A particle's cell is its position shifted right by 19 bits on each axis. A
cell's bank is the parity of x + y + z, and its word in that bank is
`{x[2:0], y[2:0], z[2:1]}`. Any 27-cell neighbourhood holds 13 or 14 cells of
each parity, so the cell walker reads it in 14 cycles at two cell words a
cycle.

Data formats
------------

.. list-table:: Particle state word (256x128, bank = ID bit 0, word = ID[8:1])
   :header-rows: 1

   * - Bits
     - Field
   * - 127:106
     - position x
   * - 105:84
     - position y
   * - 83:62
     - position z
   * - 61:44
     - velocity x
   * - 43:26
     - velocity y
   * - 25:8
     - velocity z
   * - 7:4
     - type (bit 0 selects the interaction class, bits 3:1 are carried)
   * - 3
     - halo copy
   * - 2
     - valid
   * - 1:0
     - zero

.. list-table:: Particle time word (256x32, bank = ID bit 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:8
     - update time
   * - 7:4
     - epoch count: write-backs of this particle in the current epoch
   * - 3:0
     - event counter

.. list-table:: Cell word (256x34, bank = cell parity)
   :header-rows: 1

   * - Bits
     - Field
   * - 33:31
     - zero
   * - 30
     - overflow (a fourth particle was refused)
   * - 29:20
     - slot 2: valid, ID[8:0]
   * - 19:10
     - slot 1: valid, ID[8:0]
   * - 9:0
     - slot 0: valid, ID[8:0]

.. list-table:: Queue entry (32x46)
   :header-rows: 1

   * - Bits
     - Field
   * - 45:28
     - event time, modulo 2^18
   * - 27
     - local: neither particle is a halo copy (0 for a shared event)
   * - 26
     - tie: the walk found a second shared candidate at the same time
   * - 25:17
     - owner ID
   * - 16:8
     - partner ID (equal to the owner for a cell crossing)
   * - 7:4
     - owner's event counter at prediction
   * - 3:0
     - partner's event counter at prediction

A new particle's slot goes to the lowest free slot of its cell. A removal
clears the slot and leaves the others where they are.

Time window and counters
------------------------

The window is `W = 2^WINDOW_LOG2` ticks (register `WINDOW_LOG2`, 8 to 16,
14 after reset). Every entry in the queue lies within `W` ticks after the
engine's current time, so two queue entries are compared by the sign bit
of the difference of their bits 45:26 modulo 2^20. This orders them by time
first, because `W` is below 2^17. A prediction beyond the window becomes a
placeholder at the window's end, which is handled like a cell crossing.

A particle that is loaded or arrives with a time later than `now` can give
entries up to `W` after its own time. The time of a LOAD or HALO_ARRIVE
must therefore lie at most 2^16 ticks after the engine's current time, so
that every entry stays within 2^17 ticks of `now`, where the 18-bit time of
a queue entry still orders and decodes correctly. The engine does not check
this.

Each particle's event counter is incremented at every write-back of its
time word (a commit, a halo update, a removal). An entry is stale when
either counter in it differs from the particle's current one. Because the
queue keeps four bits, an entry would alias after 16 write-backs of one
particle while it waits. An entry waits at most `W` ticks, which spans at
most two epochs, where an epoch is `time >> WINDOW_LOG2`. The epoch count
in the time word counts write-backs within one epoch. A write-back whose
epoch count reaches 8 sets the sticky error `counter_alias` and stops
commits. With at most 7 write-backs an epoch, an entry sees at most 14
before it reaches the head, so no stale entry can look live.

On each write-back at time `T` of a particle whose old time word is
`(t_old, epoch_count, counter)`:

* `counter = counter + 1` (modulo 16)
* `epoch_count = epoch_count + 1` if `T >> WINDOW_LOG2 == t_old >> WINDOW_LOG2`, else 1
* `counter_alias` is set when the new epoch count is 8 or more; the count saturates at 15

A load writes counter `old + 1` and epoch count 1, so an ID that is reused
never revives an entry of its former particle. A reset clears every time
word, so the first load of an ID writes counter 1. A removal increments the
counter only and never sets `counter_alias`.

A halo walk gives no entry when its earliest event is more than `W` after
`now`, which keeps every queue entry within the window.

Interaction table
-----------------

Each particle's type bit 0 is its class. The pair class is the sum of the
two classes (0, 1 or 2). For each pair class the table holds `core2`, the
squared core diameter, `well2`, the squared well diameter, and `depth`, the
well's depth. A pair class has a well when `well2 > core2`. Because a
particle can be listed in its old cell for up to an eighth of a cell plus
129 pu after it has left it, the well diameter must stay below 7/8 of a
cell (`well2 <= 12,837,833`), so every interaction lies within the 27 cells
around a particle's listed cell.

Prediction
----------

The prediction unit times one pair (i, j) a cycle, where i is the walked
particle. For the self pair (i, i) it times the cell crossing instead.

Common time. With `delta = (t_j - t_i) mod 2^24` read as signed 24 bits:
if `delta >= 0`, i is advanced by `dt_i = min(delta, 65535)` and
`t0 = t_j`, else j is advanced by `dt_j = min(-delta, 65535)` and
`t0 = t_i`.

Advance. Each axis `P = p + trunc0(v * dt / 2^10)`, held as 25 bits signed.

Separation. `dr = P_j - P_i` on each axis (26 bits signed). The pair is
*far* when any `|dr| >= 2^20`. `dr_s = trunc0(dr / 2^7)` and
`dv_s = trunc0((v_j - v_i) / 2^5)`.

Products. `b = sum(dr_s * dv_s)`, `a = sum(dv_s^2)`, `q = sum(dr_s^2)`.

Choice of boundary, with `core2`, `well2` and `depth` of the pair class:

#. far, or `a = 0`: no event.
#. `q < core2` and `b < 0`: core event now, `Q = 0`.
#. the class has a well and `q < well2`: if `b < 0` and
   `D = b^2 - a * (q - core2) >= 0`, a core event at
   `Q = floor((-b - isqrt(D)) * 2^12 / a)`; otherwise the escape at
   `Q = floor((-b + isqrt(D_w)) * 2^12 / a)` with
   `D_w = b^2 - a * (q - well2)`.
#. otherwise, with `d2 = well2` if the class has a well, else `core2`: if
   `b < 0` and `D = b^2 - a * (q - d2) >= 0`, an event at
   `Q = floor((-b - isqrt(D)) * 2^12 / a)`; otherwise no event.

An event with `Q >= 2^16` is no event. The event time is
`(t0 + Q) mod 2^24`. The factor `2^12` converts `b / a`, in units of
2^12 ticks, to ticks.

Cell crossing (the self pair, walked particle local). For each axis with
velocity `v`, `speed = |v|`, and `f` the position's low 19 bits: the
distance is `2^19 - f` when `v > 0` and `f + 1` when `v < 0`. An axis with
`speed < 16` never crosses. Otherwise let `e` be the index of speed's
leading one and `m = speed >> (e - 3)`, from 8 to 15. The axis time is
`((dist * R[m]) >> (e + 3)) + 1` with `R[m] = ceil(2^16 / m)`. This rounds
the speed down and the time up, so the committed advance always leaves the
cell, at most an eighth of the distance plus one tick late. An estimate
that is never late would not do: a particle next to the boundary would get
a zero time, stay where it is and commit again at the same time. `Q` is the
least axis time, limited to `W`, and the event time is `(t_i + Q) mod 2^24`
with partner i.

The running minimum keeps the earliest candidate of each walk, comparing
the times `max(T, now)` that it emits, where `now` is the engine's current
time, by the sign of their 24-bit difference. A candidate is shared when
the walked particle or the partner is a halo copy (state word bit 3 as
read). At an equal time a shared candidate is kept over a local one, and
otherwise the earlier candidate stays. The walk is tied when at least two
shared candidates have its least time. The entry carries `max(T, now)`
modulo 2^18, the local and tie bits, and the owner's and partner's
counters as read for the prediction.

Commit
------

The commit unit takes the live head with event time `T`, owner O and
partner P. The 24-bit time is `now + ((T18 - now) mod 2^18)`.

Cell crossing (O = P). O is advanced to `T` and its time word written. If
its cell changed, it is moved between cell lists. A local particle that
reaches a halo cell migrates: it is sent out as a migration and stays here
as a halo copy. O is then walked.

Both particles are advanced by `min((T - t) mod 2^24, 65535)` ticks, as in
prediction.

Pair event. Both are advanced to `T`. With `dr`, `dr_s`, `dv_s`, `b` and
`q` computed as in prediction (both particles now at `T`):

* The event is at the core when the class has no well, or when
  `2 * q <= core2 + well2`. It is then a bounce with `U = -b`, taken only
  when `b < 0`.
* Otherwise it is at the well boundary. With `b < 0` it is a capture,
  `U = -isqrt(b^2 + 4 * depth * q)`. With `b >= 0` it is an escape,
  `U = isqrt(b^2 - 4 * depth * q)`, when `b^2 >= 4 * depth * q`, and a
  bounce back, `U = -b`, when not.
* An event whose condition fails (a core event with `b >= 0`, or a pair
  that is far at `T`) changes no velocity. Both particles are still
  advanced and walked.

The impulse on each axis is `delta = trunc0((b - U) * dr_s * 16 / q)`, and
the new velocities are `v_O + delta` and `v_P - delta`, saturated to 18
bits. `q = 0` gives no impulse.

Well events then nudge the pair onto the side of the boundary where the
event leaves it, so that a later prediction classifies it correctly
whatever the rounding of `T`. A capture or bounce back must leave
`q < well2`, and an escape `q >= well2`, with `q` computed from the new
positions exactly as the prediction unit will. While the condition fails,
at most four times, each particle moves 512 pu per axis along the sign of
the event's `dr` (toward the partner for a capture or bounce back, away for
an escape), and `q` is computed again from the stored 22-bit positions. The
signs are those of the event and are kept for all four steps. An axis whose
`dr` is 0 does not move.

Both particles' states and time words are written. A halo participant is
written too, with no entry of its own, because its neighbour commits the
same event with the same arithmetic. Both particles are walked, a halo copy
against local particles only. A local particle that is in a border cell
after the event is exported as a halo update, and one that has reached a
halo cell migrates.

Head rules
----------

.. list-table::
   :header-rows: 1

   * - Owner counter
     - Partner counter
     - Action
   * - unchanged
     - unchanged
     - commit, if `T` is at or before the horizon
   * - unchanged
     - moved
     - drop, and walk the owner again
   * - moved
     - either
     - drop only

Before a head is committed or dropped, it is checked for a conflict at its
tick by the rules of "Events at one tick". A head that fails the check is
neither committed nor dropped. The engine sets `tick_conflict` instead and
stops.

A stale head is dropped whatever the horizon. When the live head is beyond
the horizon the engine stops, and a new horizon restarts it. After a reset,
and after the end of BIST, the engine takes no head, so it neither commits
nor drops one, until the first HORIZON arrives.

HEAD_TIME is sent once for each HORIZON, also for a HORIZON that repeats
the last time. The engine owes one answer for each HORIZON that it takes.
While run is 1, it sends the answers that it owes, one after another, once
every walk has inserted its entry and the engine can go no further because
its live head is beyond the horizon, its queue is empty or an error is set.
Each answer carries the time at which it is sent:

* the live head's time, when the engine is stopped at the horizon
* the head entry's time, live or stale, when an error is set
* the horizon, when the queue is empty

A HORIZON that a later HORIZON overtakes before the engine has stopped at
it is therefore answered when the engine stops at the later one, with the
same time as the later one's answer. The interface specification gives the
number of answers that the engine can owe.

Because a live head at the horizon is always committed, a HEAD_TIME equal
to the horizon means that the engine holds no entry. A halo update that
arrives after the report can give the engine a live head at or before the
horizon. The engine commits it without waiting for a new HORIZON and
reports again only after the next HORIZON, so its last HEAD_TIME can be
later than its head. The router allows for this by the rule in the integration notes.

A head is dropped or committed only at a decision point, when no walk is in
flight and every entry that a walk owes has been inserted. A head whose
owner moved may be dropped at any time, because dropping it changes
nothing else. A head whose only stale particle is the partner waits for a
decision point, because otherwise the owner's new walk could read states
from before an earlier event. The commit pipeline model, which has no loads,
finds no fault when such a head is dropped early. The rule also fixes the
number of walks, which the bench compares with the reference model.

So that the wait costs little, the engine starts the owner's walk with the
speculation tag as soon as it finds such a head. At the decision point the
head is dropped if it is still the head, which confirms the walk, and
otherwise the walk is squashed and the new head is peeked. Both follow the
rules of a peek in the event cycle below.

Event cycle
-----------

The engine works ahead on the queue head. While the walks of event n are in
flight, the commit unit reads the head (a peek), checks it and computes the
new states of its two particles in its own registers. It then starts the
walks of both particles with the peek's speculation tag. Those pairs take
the two peeked particles' new states from the commit registers by ID
compare; every pair without the tag reads the banks.

The commit unit takes no peek while a waiting halo update comes before the
head, that is, while the queue is empty or the head is later than the
update. The peek is confirmed when all of the following hold:

* every walk that was started before the peek has inserted its entry
  (event walks, walks of stale owners, halo walks and load walks)
* no waiting halo update is earlier than the peeked event
* the head entry equals the peeked entry
* both counters, read again, still match

The head is then popped and both particles are written back, and the
tagged walks continue as ordinary walks. Otherwise the peek is squashed:
the tagged pairs and any tagged entry are dropped, and the new head is
peeked. The counters WALKS and PAIRS take a tagged walk or pair at the
confirmation and never take a squashed one, so they match the reference
model, which does not speculate (the interface specification, section
"Ring"). Only a popped entry is written back. The commit latency, from the
pop to the velocity write-back, is at most 28 cycles. The computation of a
peek, from the head read to the new states, is at most 28 cycles too,
including the square root of a well event. Each span counts the cycle of
its first event and the cycle of its last, so a write-back in the pop's
own cycle takes one cycle.

Two more spans of a committed event are measured, and neither is bounded.
The commit span runs from the head read of a peek that is popped to its
velocity write-back, which is the later of the event's two state writes.
That is the partner's write, which shares its cycle with the pop, or the
owner's write for a cell crossing, which has no partner. The commit span
leaves out the decision wait, which is reported on its own. A cycle of
decision wait is one in which the new states are in the commit registers,
both walks of the peek have been requested, and the confirmation is held
only because walks started before the peek have not all inserted their
entries. A waiting halo update never holds the decision, because an
earlier update squashes the peek and a later one waits for the commit. A
squashed peek counts toward neither span.

The shortest commit span of a pair event is 37 cycles: 28 to the new
states, one in which the sequencer takes them, two walk requests, the
decision, three cycles that read both counters again and compare them, and
the two writes. A cell crossing has one walk request and one write, so its
shortest span is 35 cycles. A walk request that waits for room among the
walks in flight, or for the walker, lengthens the commit span and not the
decision wait. If you read the requirement's 28 cycles of commit latency
as this span, it
is missed by 9 cycles. The datapath alone takes the 28 cycles, so the span
cannot meet them while the walks, the confirmation and the write-back
follow the new states. The requirement is taken here as the span from the
pop, which is met.

A halo update is never written while a peek is open, so a waiting update
that is earlier than the peeked event squashes the peek, and the update is
then applied at the next decision point. An update at the peeked event's
time or later waits and does not squash it. This is the case of the
neighbour's own export of a shared event, which must follow this engine's
commit of that event, so squashing for it would take the same peek again
without end.

Halo updates from the mesh are held until every event at or before the
update's time has been committed here: an update with time `u` is applied
at a decision point when no peek is open and the head entry, live or stale,
is later than `u`, or the queue is empty. It comes before the head's own
decision at that point. This keeps a neighbour's update of a shared partner from cancelling
the shared event before this engine commits it. Horizon messages pass a
held update.

Loads and removals are executed between events, when no peek is open. A
load, removal or read sent before a horizon message is executed before
every event that only that message allows.

Because no counter is written while a peek is open, the two counters read
again at the pop always match in the protocol model. The read is kept as a
check on the implementation.

The conflict check of "Events at one tick" is made at the confirmation,
from the counters and time words read again. When the head fails it, the
peek is squashed with its tagged walks, nothing is popped or written, and
the error is set.

Events at one tick
------------------

Event times are whole ticks, so two events of one particle can round to the
same tick. An event is *shared* when one of its two particles is a halo copy
in this engine (state word bit 3). The neighbour that owns the copy holds
the same event and classes it as shared too. Every other entry is *local*:
a pair of local particles, a cell crossing or a placeholder. Both engines of
a shared event must apply it to the same states. Three rules keep them
together, and where they cannot, the engine stops with `tick_conflict` and
the host resolves the tick.

Walk minimum
~~~~~~~~~~~~

A walk compares its candidates by the emitted time `max(T, now)`. At equal
time a shared candidate is kept over a local one, and among candidates of
one kind the earlier stays. The walk sets the entry's *tie* bit when at
least two shared candidates share its minimum time.

Queue order
~~~~~~~~~~~

Entries of equal time are committed shared before local. A tied entry
sorts after the untied shared entries of its tick. Entries of the same
kind and tie keep their insertion order. The queue compares the key
`{T mod 2^18, local, tie}` by the sign of its difference, which orders by
time first because every entry lies within `W <= 2^16` ticks after `now`.

With one shared event and any number of local events of a particle at one
tick, both engines therefore apply the shared event first, from the states
at the start of the tick. The local entries are then stale and are walked
again.

Conflict check
~~~~~~~~~~~~~~

Two shared events of one particle at one tick cannot be ordered alike by
both engines, because each neighbour may hold only one of them. The engine
checks the head at tick `T` at the decision point and sets `tick_conflict`
instead of committing or dropping it in each of these cases:

#. The head is live and its tie bit is set.
#. The head is live and shared, and the time word of either particle
   already reads `T`, because the particle was written back earlier in this
   tick.
#. The head is shared and stale, and a particle that made it stale was
   written back exactly once since the prediction, at `T` (its counter is
   the entry's plus one and its time word reads `T`). A particle that is no
   longer valid does not count. The head is dropped as before when it is
   untied and its pair, in either order, is on the mirror list.

The mirror list holds the last four shared pairs committed at the current
tick, with that tick. A commit at a later tick clears it, a fifth shared
commit at one tick pushes out the oldest pair, and a pair on the list
counts only for a head at the list's tick. The list exists because the
commit of a shared event leaves its mirror entry, owned by the other
particle, stale at the same tick with both counters moved by one. A tied
head is never excused by the list. Its own mirror sorts ahead of it, so
excusing it would drop the tied partner's event in this engine while the
neighbour that holds that event commits it.

On a conflict nothing is written or popped, EVENTS does not count, and the
head stays in the queue. The first conflict latches its 24-bit time and the
head's owner and partner IDs in CONFLICT_TIME, CONFLICT_OWNER and
CONFLICT_PARTNER, which reset and `CONTROL.clear_errors` clear. The engine
stops as for every error and answers each HORIZON with HEAD_TIME. Note that
HEAD_TIME cannot carry the conflict: a report equal to the horizon reads as
an empty queue, and a late halo update can give a conflict after the
report.

Host procedure
~~~~~~~~~~~~~~

When any ERRORS bit is set, you must stop sending HORIZONs. For
`tick_conflict`, read the CONFLICT registers of every engine that set it
and take the earliest time. Restart every engine from its last saved state
with horizons before that tick, then resolve the tick in software: commit
its events of the particles concerned in an order of your own and write
the result to every engine that holds them, by REMOVE and LOAD. Then go on
with HORIZONs as before.

False alarms
~~~~~~~~~~~~

The check is conservative. It stops the engine in these cases, although
both engines would have agreed:

* a tie whose tied partner moves before `T`, because the entry does not
  track the tied partner
* a shared event at `T` that follows another event of one of its particles
  at `T`, such as a cell crossing or a placeholder, or a load at `T`
* a fifth shared commit at one tick, when a mirror entry finds its pair
  pushed out of the list

The protocol model checks the rule with three engines and one particle
shared toward two of them (`make model`). Its fault runs show that checks 2
and 3, the mirror list and the exclusion of tied heads from it are each
needed. It has no case in which check 1 alone prevents a divergence,
because every tie in it has an untied entry ahead of it.

Error flags
-----------

Each error is sticky, stops commits and the drop of stale heads, and is
cleared only by reset or by `CONTROL.clear_errors`.

.. list-table::
   :header-rows: 1

   * - Error
     - Set when
   * - `queue_overflow`
     - an entry is pushed out of the last node and its owner counter is still current
   * - `cell_overflow`
     - a particle enters a cell whose three slots are full; the cell's overflow bit is set and the particle is not listed, though it is still stored and walked
   * - `store_full`
     - a load or halo arrival finds no free ID
   * - `counter_alias`
     - an epoch count reaches 8
   * - `tick_conflict`
     - the head fails the conflict check of "Events at one tick"; the head stays in the queue and the CONFLICT registers latch the first one

Capacity
--------

The queue holds `32 x QUEUE_NODES` entries (512 at 16). Each stored particle
has at most one live entry, so live entries never exceed 512, and the rest
of the queue holds stale entries until they reach the head. The store holds
512 IDs. The largest load that you may give is 432 particles, so that
80 IDs stay free for halo arrivals and migrations. A load beyond the free
IDs sets `store_full`.

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Prediction unit
     - `predict_unit`
     - one pair a cycle through a fixed-latency pipeline
   * - Running minimum
     - `event_min`
     - earliest candidate of each walk; emits its queue entry
   * - Cell walker
     - `cell_walker`
     - walk requests to pair streams
   * - Event queue
     - `event_queue`, `queue_node`
     - sorted chain of `QUEUE_NODES` nodes of 32 entries
   * - Commit unit
     - `commit_unit`
     - sequencer: peek, stale check, impulse, write-back, mesh operations
   * - Particle store
     - `particle_store`
     - the six prediction macros, bank arbitration, forwarding, ID allocation
   * - Mesh port
     - `mesh_port`
     - flits to requests and back, held halo updates, horizon
   * - Configuration ring
     - `config_ring`
     - ring stage and core registers
   * - Memory BIST
     - `bist_controller`
     - March C- on all macros

Walks are requested by the commit unit into a walk FIFO of 8 entries. The
cell walker takes one walk at a time. It first asks the particle store for
the walked particle's state, which the prediction unit holds for the whole
walk, then streams the self pair (local particles only) and one pair for
each valid slot of the 27 cells, skipping the particle itself. A halo walk
reads only local cells, which skips the other halo copies. A copy that has
moved into a local cell is still streamed, because the cell list does not
mark copies. The prediction unit gives such a pair no event, and PAIRS
does not count it, so the walk has the model's result and pair count.
The last pair of a walk is marked. A walk with no pair at all (a halo copy
with no local neighbour) is reported done at once.

For each pair, the particle store reads the partner's state and time word
from its bank and the prediction unit starts the pair on the next cycle.
Since every pair of a walk shares the walked particle, each pair needs one
read of one bank, so the stream runs at one pair a cycle. The commit unit
has priority at the banks, and a pair read that meets a commit access waits
a cycle.

The event queue is a chain of nodes, each a circular buffer in its own
32x46 register file with its own head pointer, count, head entry and tail
entry. All nodes before the last occupied one are full. An insert finds the
first node whose tail entry is later than the new entry (or the last
occupied node), ripples through that node one entry per cycle, writing the
earlier of the carried and the stored entry and carrying the later one, and
passes the node's last entry to the next node, which stores it at its front
by moving its head pointer back. Full nodes behind it pass their tails on in
the same way, in parallel. A pop advances node 0's head pointer and moves
one entry from the front of each node to the back of the one before it,
with all nodes in parallel. Each node's ripple step reads, compares, selects
and writes back in one cycle, which is the design's tightest loop.

Size
----

The cells below are counted by unit with the hierarchy kept
(`make cell-count`, LVT cells at the slow corner, submodules included),
from the frozen RTL. The flat synthesis of the flow gives 131,605 cells for
the same RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Counted
   * - `predict_unit`
     - 22,000
     - 44,761
   * - `commit_unit`
     - 10,000
     - 35,143
   * - `event_queue` (16 nodes)
     - 7,000
     - 24,831
   * - `particle_store`
     - 1,000
     - 8,026
   * - `mesh_port`
     - 3,000
     - 4,577
   * - `cell_walker`
     - 1,500
     - 2,650
   * - `config_ring`
     - 1,500
     - 2,093
   * - `event_min`
     - 800
     - 1,638
   * - `bist_controller` and collars
     - 3,500
     - 345 and in the wrappers
   * - Total
     - 50,000
     - 124,087

The block is about 2.5 times the planned size. The prediction unit's
products, square root and divider carry a 54-bit discriminant at one pair a
cycle, and the commit unit needs three dividers to finish an event in 28
cycles. Each queue node keeps three 46-bit entry registers with their
selects. The store's ID map is 512 flops with a two-level search. The
timing rework of the commit datapath and the prediction unit (runs place-3
to place-5) added about 9,000 cells, mostly in duplicated operand registers
and in dividers that find three bits a cycle. `QUEUE_NODES` stays at 16
although 12 would be nearer the plan: the 384 entries of 12 nodes cannot
hold one live entry for each particle at the largest load, and the 6,400
cells saved would still leave the block over twice its planned size.

RTL freeze
----------

The RTL is frozen as of commit cf2cbce. Its last changes made the commit
datapath's dividers and square root radix 8, grouped the queue's compares,
and registered the late counter enables, each for a failing path of runs
place-3 and place-4. A later change to `rtl/` needs a reason from a report,
a review finding or a failing test, named in its commit message.

The die outline follows from the frozen netlist's cells at 54% starting
utilization. The flow's synthesis gives 131,605 cells of 16,500 um2, and
the 22 macros take 5,896 um2, so the core needs (16,500 + 5,896) / 0.54 =
41,474 um2. With a square box of side W, a core margin of 2.16 um and a
notch of W/3 by 2W/5, the core's area is (W - 4.32)^2 - 2W^2/15, which
reaches 41,474 um2 at W = 223.75 um. Rounded up to whole rows and sites:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 223.83 um by 223.83 um
   * - L
     - (0, 0), (0, 223.83), (149.202, 223.83), (149.202, 134.19),
       (223.83, 134.19), (223.83, 0)
   * - Notch (router)
     - 74.628 um by 89.64 um at the northeast corner
   * - Core area
     - 41,495 um2, 54.0% used at synthesis

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - `clk`
     - 1.111 ns (900 MHz); 10 ns in shift
     - everything but the ring stage
   * - `ring_clk`
     - 10 ns, asynchronous to `clk`
     - ring register stage and the ring side of the register handshake

`rst_n` and `ring_rst_n` are active low and asynchronous at the pins. Each
passes through its domain's `reset_sync`, which asserts at once and releases
after two edges of its clock. All other registers have synchronous resets.
In `test_mode` the synchronizers are bypassed and the pin drives the reset.
`clock_gate` ORs its domain's synchronized reset into the enable, so gated
registers see the reset's clock edges.

A reset of the core domain alone clears the queue, the walk FIFO, the
pipelines, the particle occupancy, the error flags and every core register
(the interaction table included), keeps nothing of the particles, and then
clears every cell word and every time word (about 260 cycles, shown by
`STATUS.init_done`). You
must write the configuration again after a core reset. A reset of the ring
domain alone clears the ring's two register stages and the ring side of the
handshake, and the core keeps running.

The register crossing is a toggle handshake. The ring side flips a request
bit with the held write flag, address and data, and the core flips an
acknowledge bit once it has executed the request, with the read data held.
Both bits, and each side's view of the other side's reset, pass through
`sync_bit`. The held data is not reset. The core skips a write whose ring
side went into reset before the core executed it, and while the ring side
sees the core in reset it drops its request and refuses new ones (setting
the overrun bit). After a ring reset, the ring side holds a core request
until its view of the core reset has crossed, two ring cycles, and then
starts or refuses it (the interface specification, section "Ring"). A read
that completes as a core reset arrives has its data-valid bit withdrawn on
the next cycle. A request is busy for 3 ring cycles, 4 at most.

The minimum length of `rst_n` is 32 cycles of `clk` and 3 cycles of
`ring_clk`, so that the ring side sees it. The minimum length of
`ring_rst_n` is 3 cycles of `ring_clk`. While a domain is in reset,
`mesh_in_ready`, `mesh_out_valid` and `ring_out_valid` are held low through
the asynchronously asserting output of its `reset_sync`.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Held
     - Clocks
   * - `func`
     - `test_mode` = 0, `scan_enable` = 0, BIST collars off
     - `clk` 1.111 ns, `ring_clk` 10 ns
   * - `bist`
     - `test_mode` = 0, `scan_enable` = 0, BIST collars on
     - as in `func`
   * - `shift`
     - `test_mode` = 1, `scan_enable` = 1
     - both 10 ns from one tester source
