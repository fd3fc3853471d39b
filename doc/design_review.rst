Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none) and the test or run
that covers it. Rows DR-1 to DR-15 come from the first review of the plan
and rows DR-16 to DR-20 from the second. Rows DR-21 to DR-24 come from the
review of the rule for events at one tick (the specification's "Events at
one tick" section), and row DR-25 from the message model's check of the
rule as the review left it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A summed counter tag in mirror entries lets the partner's entry fail its check and walk its owner again, so every local event adds a live entry and the queue fills in about 300 events.
     - Serious
     - Owner and partner counters are separate fields. An owner change drops the entry only, and a partner-only change drops it and walks the owner.
     - Bench run `physics` (case `mirror`); the model's peak occupancy on the workload; the commit pipeline model's invariant of one live entry for each owner.
   * - DR-2
     - A halo update starts no prediction, so a local particle flies through the moved copy.
     - Serious
     - A halo update is handled like a commit of the copy: counter incremented and the copy walked against local particles, its soonest local event entered as an entry owned by the copy.
     - Bench run `halo` (case `halo_update`); halo walks in the model's pairs per event; the commit pipeline model's invariant that a settled engine heads its earliest event, with halo updates of the copy.
   * - DR-3
     - The speculative candidate stream reads the peeked particles' state from before the commit, so their new entries are stale on arrival.
     - Serious
     - Tagged walks take the two peeked particles from the commit registers by ID compare.
     - Bench run `workload` (final states equal the model's); the model's walks per event; the commit pipeline model's invariant that a live entry was predicted from the banks.
   * - DR-4
     - An event with a halo partner committed for the local particle alone repeats at the same time until the halo update arrives.
     - Serious
     - Such an event also writes the copy's new state and counter, without an entry for the copy.
     - Bench run `physics` (case `halo_meet`); the message model's invariant that both engines apply the same list of shared events.
   * - DR-5
     - Two neighbours that each hold a shared event at the other's horizon, or a stale head, stop for good.
     - Serious
     - Commit at or before the horizon, drop stale heads whatever the horizon, report the first live head's time.
     - Bench run `physics` (case `horizon`); the message model's liveness check, and its fault `FAULT_STRICT_HORIZON`, which ends the run with the shared event uncommitted.
   * - DR-6
     - Registers behind a clock gate miss the synchronous reset, so old events pop after reset.
     - Serious
     - `clock_gate` ORs the domain's synchronized reset into the enable; the minimum reset length counts the gate's latency.
     - Bench runs `reset_core`, `reset_min`; gate-level simulation from random starts; the four-state simulation.
   * - DR-7
     - At one particle per cell the store cannot hold a uniform load with its halo, and two walks give about 52 pairs, not 80.
     - Serious
     - The largest load is 432 particles with free IDs kept; a sticky `store_full`; pairs per event counts all walks; the workload is a compact cluster.
     - Bench runs `errors` (case `store_full`) and `workload` (`pairs_per_event`).
   * - DR-8
     - A port completes a transfer on the first edge of a reset, because the synchronously reset ready is still high.
     - Serious
     - `mesh_in_ready`, `mesh_out_valid` and `ring_out_valid` are ANDed with the asynchronously asserting `reset_sync` output.
     - Bench runs `reset_core`, `reset_ring`, `reset_min`.
   * - DR-9
     - The locked cell ceiling is twice the planned size.
     - Raised as serious
     - None. The ceiling allows for synthesis settings; the planned size is held by the first synthesis count and `QUEUE_NODES`.
     - The cell count by unit in the first synthesis record.
   * - DR-10
     - Clock, reset and test ports had no driver or load budget in `func` and `bist`.
     - Minor
     - The limits have a final entry for every other port.
     - `signoff run --early` in CI.
   * - DR-11
     - The pairs-per-event floor admitted a lighter workload.
     - Minor
     - The floor is 76.
     - Bench run `workload`.
   * - DR-12
     - A core reset during a transfer from the ring can deliver a reset value as data.
     - Minor
     - Only request and acknowledge reset; a side discards a transfer that overlaps the other side's reset.
     - Bench run `reset_min` (offset sweep over a ring write).
   * - DR-13
     - Free-running macro clocks double the macro power for the IR analysis to about 6% drop.
     - Serious
     - Each SRAM wrapper gates its macro's clock on access.
     - Sign-off power and IR at the first full pass.
   * - DR-14
     - The six prediction macros did not fit the named edges and could not face the prediction unit.
     - Serious
     - Two bank columns whose pin edges face the prediction unit, cell lists paired at the north edge, no 90 degree turns.
     - The first placement run's layout picture and congestion map.
   * - DR-15
     - A single queue row puts over half the macro power along the south edge.
     - Serious, an estimate
     - The chain turns up the east edge of the south wing.
     - The drop map of the first grid run.
   * - DR-16
     - A neighbour's halo update of a shared partner arrives before this engine commits the shared event, makes it stale and cancels it.
     - Serious
     - A halo update is held until every event at or before its time has committed; horizon messages pass it.
     - Bench run `halo` (case `halo_early`); fault `FAULT_UPDATE_AT_ONCE` in both protocol models gives a counterexample.
   * - DR-17
     - Pairs outside the peeked event are given the peek's speculative state, so real events are missed or a counter from a path that never happened looks live.
     - Serious
     - Only tagged pairs are forwarded; all other pairs read the banks.
     - Bench run `workload`; the model's event order; fault `FAULT_FORWARD_UNTAGGED` in the commit pipeline model gives a counterexample.
   * - DR-18
     - The check before a pop misses halo writes and walks still in flight, so a cancelled event is written back or an earlier collision is lost.
     - Serious
     - Pop only after every earlier walk has inserted its entry, squash the peek for a halo update that comes first, and read both counters again at the pop.
     - Bench runs `halo` and `workload`; faults `FAULT_CONFIRM_WITH_WALKS` and `FAULT_NO_UPDATE_SQUASH` in the commit pipeline model give counterexamples, and leaving out the counter read again does not.
   * - DR-19
     - With no record of whether a pair is inside its well, rounding of the event time leaves the pair on the wrong side and its well energy is applied twice.
     - Serious
     - After a well event the commit nudges the pair by 512 pu steps onto the side where the event leaves it, judged exactly as the prediction will judge it, in arithmetic that both engines of a shared event compute alike.
     - Bench run `physics` (case `well_pair`); the model's tests of the nudge.
   * - DR-20
     - Four-bit counters wrap when a particle is written back 16 times while one of its entries waits, and the stale entry looks live.
     - Serious
     - The time word's upper counter bits count write-backs per epoch; at 8 a sticky `counter_alias` stops commits.
     - Bench run `errors` (case `alias`).
   * - DR-21
     - Engine A commits the shared event (I, J) at tick 90 while the mirror entry (J, I) at 90 is also queued. The mirror is then stale with both counters moved by one at 90, so a plain stale-by-one check sets the error in ordinary runs.
     - Serious
     - The engine keeps the shared pairs committed at the current tick, and a stale untied head whose pair is on that list is dropped as before.
     - Fault `FAULT_NO_MIRROR_LIST` in the message model, which sets `tick_conflict` in a run with no two events of one particle at one tick; the halo run's tick-conflict cases.
   * - DR-22
     - Engine B commits a local event of J at tick 500, and J's walk finds (J, I) at 500 from I's state before 500, while engine A has already committed an event of I at 500. The shared event is born during the tick and no check sees it.
     - Serious
     - A live shared head at tick T whose particle's time word already reads T sets the error.
     - Fault `FAULT_NO_BORN_DETECT` in the message model (B commits J's cell crossing and then (J, I) from I's old path, and the engines log different events); the halo run's tick-conflict cases.
   * - DR-23
     - The conflict is reported through HEAD_TIME. A HEAD_TIME equal to the horizon reads as an empty queue, and a late halo update can give a conflict after the report, so the host runs on past it.
     - Serious
     - CONFLICT registers latch the first conflict, and the host stops HORIZONs on any error and resolves the tick from the registers.
     - Fault `FAULT_CONFLICT_IN_HEAD_TIME` in the message model, which ends the run with the conflicting head still live in the queue.
   * - DR-24
     - The tie bit outlives the tie when the tied partner moves before the tick, because the entry does not track the tied partner.
     - Minor
     - None. The case is a listed conservative false alarm that stops the engine for the host to resolve.
     - The specification's list of false alarms.
   * - DR-25
     - I meets J at tick 1 and then J and M at tick 2, so I's walk gives the tied entry (I, J) at 2 and J's copy gives the untied (J, I) at 2, which sorts ahead. Its commit leaves the tied head stale, the mirror list excuses it, and I's event with M is lost in engine A while engine C commits it.
     - Serious
     - A tied head is never excused by the mirror list.
     - Fault `FAULT_MIRROR_EXCUSES_TIE` in the message model.
