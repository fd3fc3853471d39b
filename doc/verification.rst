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

The generator also writes meta lines 8 to 16 (the model's counters and
peaks) and `NAME.out.hex` (every HALO_EXPORT and MIGRATE message in the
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
     - `+test=reset_min +seed=1`: `test_reset_min`
     - random inputs on both ports for 200 to 1,500 cycles without a reset,
       then `ring_rst_n` for 3 `ring_clk` cycles and `rst_n` for 32 `clk`
       cycles, both falling together. A core write and read-back and a ring
       register write and read-back must then work.
   * - Each reset alone at its minimum length
     - `+test=reset_min +seed=1`: `test_reset_min`
     - `rst_n` alone for 32 `clk` cycles must bring WINDOW_LOG2 back to 14
       and leave the ring working. `ring_rst_n` alone for 3 `ring_clk`
       cycles must keep WINDOW_LOG2. Both start from a configured engine.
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

The bench does not apply a reset of one domain alone at its minimum length
from a random start. The random start of `test_reset_min` ends with both
resets, and the bench's ring and mesh checks cannot run while either domain
still holds random state. The four-state check covers each reset alone from
an unknown start, but for unknown outputs only.
