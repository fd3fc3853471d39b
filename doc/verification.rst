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
