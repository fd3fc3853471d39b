# Chiton-DMD event engine

Chiton-DMD is one event engine of a discrete molecular dynamics
accelerator. It holds up to 512 particles of one sub-box, local particles
and halo copies of its neighbours' particles, predicts every particle's next
collision or well crossing, keeps the events in a sorted queue of 16 nodes,
and commits them in time order. It talks to its tile's mesh router over a
128-bit valid/ready port each way and is configured over a daisy-chained
register ring. The block, `dmd_engine`, is built flat in ASAP7 at 900 MHz
with scan and memory BIST, and its outline is an L around the router's
notch.

![Placement of dmd_engine](doc/images/placement.png)

The picture is the placed design of run place-2 (RTL of commit 794974b): the prediction unit in blue, the commit unit in red, the queue in green, the store in purple, the walker in orange and the mesh port in cyan.

## Status

The design is **not signed off**. The RTL is complete at full size, every
run of its testbench passes, and the flow runs through placement. Open:

- Timing at the slow corner misses the pre-route aim by about 250 ps. The
  worst paths are the commit unit's divider, the prediction unit's well
  discriminant, the queue's control fan-out and the running minimum's
  compare (runs/place-2.rst gives the fixes planned).
- The block is 2.5 times its planned size (doc/spec.rst, "Size").
- The clock tree, routing, GDS, IR analysis and the full sign-off run have
  not been done, and the RTL is not frozen.

`signoff/pending` lists every open sign-off item with its figure.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput | at most 128 cycles per event | 126.3 cycles | bench run `workload`, commit f43f047 |
| Pairs per event (workload) | at least 76 | 83.5 | bench run `workload`, commit f43f047 |
| Commit latency, pop to velocity write-back | at most 28 cycles | 1 cycle (the computation takes 28 cycles before the pop) | bench, every run, commit f43f047 |
| Core clock at SS 0.63 V 100 C | 1.111 ns, WNS above -56 ps at placement | **-309.4 ps** (TNS -275 ns), not met | run place-2 |
| Hold at FF | 8 ps uncertainty | -1.1 ps before the clock tree | run place-2 |
| Ring clock | 10 ns | met with 5.8 ns to spare at placement | run place-1 |
| SLVT share | at most 35% of cells | 9.5% | run place-2 |
| Scan | 16 chains within 10% | 16 chains of 861 to 862 flops | run place-2 |
| Starting utilization | 54% of the L's core | 54.0% at synthesis, 58.7% placed, box 217.62 um | run place-2 |
| Size | about 50,000 cells | 123,915 cells at synthesis, **2.5 times the plan** | run synth-3 |
| Static IR drop | 3% per rail | not analysed | |
| Memory BIST | March C- on all 22 macros | passes in RTL simulation, with a planted fault caught | bench runs `bist`, `bist_fault` |
| Coverage | 90% of lines and branches | 98.0% lines, 97.2% branches | `signoff run --only coverage`, commit f43f047 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff run --only mutants`, commit f43f047 |

## Running it

The project needs the `signoff` command of this machine, which is its
sign-off, and the tools on the path: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog and
Python 3. The test command, which CI runs, is

    make ci

It runs the model's tests, the unit benches, `signoff run` for the lock,
the design, the testbench, coverage and mutants, the four-state reset
simulation, the flow through placement, `signoff run --early` on the placed
database, the floorplan and scan check and the SLVT share. The flow part
takes about 45 minutes at 8 threads.

| Command | What it does |
|---|---|
| `tests/bench/run_bench.sh` | builds and runs the twelve testbench runs |
| `make synth`, `floorplan`, `place` | the flow stages, results in `build/flow/` |
| `make timing-place` | slow-corner timing of the placed design by unit |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | the full sign-off run (needs a final database) |
| `python3 model/dmd_model.py` | the reference model's workload figures |

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the event rules,
  clocks, resets and modes.
- `doc/interface.rst`: ports, mesh messages, ring and registers.
- `doc/microarchitecture.rst`: the signals between units and their figures.
- `doc/floorplan.rst`: outline, macros, pins, power grid and scan.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/model.rst`, `doc/verification.rst`, `doc/testbench.rst`,
  `doc/checks.rst`: the model, the cases, the testbench and the project's
  own checks.
- `runs/`: the table of runs and a record of each run that decided
  something.
