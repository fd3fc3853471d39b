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
`build/bench/`, runs four runs at a time, and prints the last line of each run.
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
       to HEAD_TIME over EVENTS), `pairs_per_event` (PAIRS over EVENTS) and
       `commit_latency`. Fails above 128 cycles per event, below 76 pairs per
       event, above 28 cycles of commit latency, or when the CYCLES register
       differs from the bench count by more than 3% plus 100 cycles.
       `mesh_out_ready` stays high, so this run is the activity for power.
   * - `+test=physics`
     - Cases `core_pair`, `well_pair`, `mirror`, `halo_meet` and `horizon`, with
       a reset before each.
   * - `+test=halo`
     - Cases `halo_update` and `halo_early`.
   * - `+test=errors`
     - Cases `store_full`, `cell_overflow` and `alias` (ERRORS against meta
       line 7, and EVENTS must not grow once an error is set). Then a queue
       overflow: 432 resting local particles and 80 approaching halo copies fill
       the 512 entries with `run` = 0, four HALO_UPDATE messages push live
       entries out, and ERRORS must read 1. Commits must not start with the
       error set, and `CONTROL.clear_errors` must clear it.
   * - `+test=reset_core`
     - `rst_n` alone, with `mesh_out_ready` held low and a flit offered, at
       nine phases of the clock. Then during loads, with a LOAD offered in the
       first cycle after the reset (it must be answered with ID 0), and during a
       run with back-pressure, with a READ offered in the first cycle. Core
       registers must read their reset values, RING_STATUS bit 3 must show the
       reset, and the case `core_pair` must pass afterwards.
   * - `+test=reset_ring`
     - `ring_rst_n` alone while the core runs and two ring words are in flight.
       The ring must accept a word in the first cycle after its reset
       synchronizer releases, the core registers and EVENTS must carry on, and
       the case `mirror` must pass afterwards.
   * - `+test=reset_min +seed=1`
     - Starts without a reset, with random inputs for a random time. Then
       both resets, `rst_n` alone (32 `clk` cycles) and `ring_rst_n` alone (3
       `ring_clk` cycles) at their minimum lengths, each followed by a register
       write and read-back. Then 76 resets swept across a core register write
       (core reset in each `clk` cycle, ring reset every 4 ns, both every 3
       `clk` cycles). The register must read the old value (ring reset) or the
       reset value (core reset), or the new value, never a mix.
   * - `+test=backpressure`
     - Cases `halo_meet` and `mirror` with `mesh_out_ready` high 40% of the
       time and gaps of up to 3 cycles between inbound flits.
   * - `+test=bist`
     - BIST with no fault after loading 16 particles: STATUS must show done
       and pass, BIST_FAIL must be 0, and `mesh_in_ready` must stay low while
       STATUS shows BIST running. Afterwards the core must hold no particles,
       keep its configuration and pass the case `core_pair` without a reset.
   * - `+test=bist_fault +sram_fault=fakeram7_256x34`
     - BIST with bit 0 of word 5 stuck at 0 in both cell-list macros: BIST_FAIL
       must read exactly bits 4 and 5, and STATUS pass must be 0.
   * - `+test=ring`
     - Reset value of every core register, write and read-back of the
       interaction table and WINDOW_LOG2, hop forwarding of writes and reads for
       engines 1 to 63 hops on (which must change nothing here), a back-to-back
       stream of responses and empty words, and the overrun flag for two
       requests in consecutive cycles, including that the first request takes
       effect and that reading RING_STATUS clears the flag.

Every run prints `FIGURE commit_latency N`, the largest MAX_COMMIT_LATENCY read
in the run, and fails when a value above 28 is read.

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
bench also reads every ID that the expected file names. A LOAD writes counter
old + 1, and the macros are not cleared by reset or BIST, so the counter
expected in each final STATE is the file's value plus the counter read before
the load. All other bits are compared exactly.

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

Not covered
-----------

* Scan shift and `test_mode`. The scan ports are held at 0.
* Ordering of the HALO_EXPORT and MIGRATE messages of one event (owner before
  partner), because the bench cannot tell which event a message belongs to.
* The internal rules (one live queue entry per particle, no stale entry looks
  live) are visible only through the final states and counters.
* The queue overflow run rests on the bench's own count of queue entries. If
  the engine inserts fewer entries than counted, the overflow is not reached
  and the run fails.
