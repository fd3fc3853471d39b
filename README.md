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

![Routed dmd_engine, run route-2](doc/images/route-2-routing.png)

The picture is the routed design of run route-2, the frozen RTL (commit
cf2cbce, flow at 7ef33f1 with the same RTL) taken to GDS in the 223.83 um L,
drawn by the flow's final report. The router's notch is the empty northeast
corner, and the SRAM macros stand along the west and south edges.

## Status

The design is **not signed off**. The RTL was frozen at commit cf2cbce
(doc/spec.rst, "RTL freeze") and has since changed three times, each for a
failing bench check: CYCLES counts the cycle of a counter clear, HEAD_TIME
answers every HORIZON, and a partner-stale head is dropped only at a
decision point (the last two found by the protocol models,
doc/verification.rst). Every listed run of the testbench passes. The
latest GDS with a full sign-off run is route-2, of the RTL as frozen
(runs/signoff.csv, runs/route-2.rst): 24 checks pass, drc, lvs, ir, power,
gatesim and equiv among them. Open:

- route-2: setup -57.6 ps at SS (173 endpoints), hold -4.8 ps at FF
  (3 endpoints), setup -44.4 ps in bist, shift-mode hold -144 ps and
  removal -55 ps, 240 pins over the slew limit at SS, five scan ports
  without a buffer, one M4 spacing violation at a macro pin, and 99.3 ps of
  clk skew at SS against the plan's 40 ps.
- The closure pass close-1 (runs/close-1.rst) reached global route with
  the fixes for these: the scan ports buffered at their pins, the ring_clk
  tree balanced to clk's (shift hold +10.0 ps after a shift-mode session),
  the time and state banks apart, and a skew trim by buffer flavour after
  global route. It stopped there on an error of the new hook, since fixed
  and run on another database (where its hold repair inserted no buffer and
  left -10.1 ps), and has no detailed route. Setup read
  -50.0 ps at global route before the hook.
- The detailed router's memory (43.8 GB on route-2, aim under 32 GB):
  3.55 million V1 cuts between the M1 and M2 rails were most of the
  router's shapes; with them spaced 0.54 um apart its memory at a tenth of
  the first pass fell from 14.5 to 10.2 GB, but a full route with the
  change has not run.
- The block is 2.6 times its planned size (doc/spec.rst, "Size").
- The three RTL changes after the freeze are in no routed layout yet.
- The RTL keeps halo-walk entries beyond the window, against the
  specification's "Time window and counters" (doc/testbench.rst, "Known
  misses"), and events of one particle at one tick with a copy and a local
  partner are an open case of the specification (doc/spec.rst, "Events at
  one tick").

`signoff/pending` lists every open sign-off item with its figure. The
table's figures name their runs; route-2's layout comes from commit 7ef33f1
(RTL as frozen), place-6's from commit b92daff, and the records are in
`runs/`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput | at most 128 cycles per event | 127.70 cycles | bench run `workload`, commit aaf92e5 |
| Pairs per event (workload) | at least 76 | 83.45 | bench run `workload`, commit aaf92e5 |
| Commit latency, pop to velocity write-back (`commit_latency`) | at most 28 cycles | 1 cycle, read from MAX_COMMIT_LATENCY (the pop is seen at no port or macro pin) | bench, every run, RTL of commit f5785fa |
| Peek computation, head read to new states (`peek_latency`) | at most 28 cycles | 31 cycles at the macro pins on a well capture, an upper bound that also counts the walk request | bench run `physics` under the macro clocking bench, RTL of commit f5785fa |
| Core clock at SS 0.63 V 100 C | 1.111 ns, WNS above -56 ps at placement | -37.6 ps (TNS -4.1 ns, 291 endpoints) | run place-6, commit b92daff (RTL as frozen) |
| Core clock after routing | 1.111 ns | **-57.6 ps** at SS (173 of 32,992 endpoints); bist -44.4 ps; +12.3 ps after eco-1's moves, before its routing | run route-2, full sign-off run (runs/signoff.csv), commit 7ef33f1; run eco-1 |
| Hold at FF | 8 ps uncertainty | -4.8 ps at 3 queue SRAM inputs; shift mode -144 ps at 27 endpoints, removal -55 ps | run route-2, full sign-off run |
| Ring clock | 10 ns | met with 5.8 ns to spare at placement | run place-1 |
| Clock skew within `clk` | about 40 ps, insertion about 300 ps | **99.3 ps** at SS and 78.8 ps at FF, insertion 369.0 and 225.9 ps | route-2, scripts/clock_tree_report.tcl |
| SLVT share | at most 35% of cells | 6.4% placed (place-6), 7.9% in route-2's final database | runs place-6 and route-2, `make vt-share-final` |
| Scan | 16 chains within 10% | 16 chains of 987 to 988 flops; every chain shifts as traced in a simulation of route-2's final netlist | runs place-6 and route-2, `make chains` and `make scan-final` |
| Starting utilization | 54% of the L's core | 54.0% at synthesis, 57.2% placed, 58.9% final | runs place-6 and route-2, `make utilization` |
| Size | about 50,000 cells | 131,605 cells at synthesis, **2.6 times the plan** | run place-5 |
| Static IR drop | 3% per rail | passes (`ir`, 2 of 2 items) | run route-2, full sign-off run |
| Layout rules and LVS | clean | `drc` and `lvs` pass; the router left one M4 spacing violation at a macro pin (`routing`) | run route-2, full sign-off run |
| Power | figure recorded | 97.0 mW in func with the workload's activity | run route-2, full sign-off run |
| Memory BIST | March C- on all 22 macros | passes in RTL simulation with a planted fault caught, and on route-2's netlist (`gatesim`, 24 of 24 items) | bench runs `bist`, `bist_fault`; run route-2, full sign-off run |
| Coverage | 90% of lines and branches | 98.3% lines, 96.8% branches | `signoff run --only coverage`, commit aaf92e5 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (28 and 19 by the engine bench alone) | `signoff run --only mutants`, commit aaf92e5 |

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
| `make model`, `model-faults`, `model-findings` | the protocol models of the event order with rumur, and their fault and finding runs (doc/verification.rst), outside `make ci` |
| `make synth`, `floorplan`, `place` | the flow stages, results in `build/flow/` |
| `make timing-place` | slow-corner timing of the placed design by unit |
| `make eco` | the timing and electrical ECO on the routed database, to a final database and GDS in `build/flow/results/asap7/dmd_engine/eco/` (doc/handoff.rst) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make eco-swap` | the swap-only ECO on the routed database (clock trims, setup and hold by threshold flavour, no new wires), to a final database and GDS in the same `eco/` folder (doc/handoff.rst) |
| `make signoff` | rebuilds from a clean tree to the detailed route, runs the swap-only ECO to GDS, writes the views and runs the sign-off command and the project's checks on the ECO's database (hours) |
| `make views` | the hand-off views from the final database: GDS, netlist, abstract, timing models of each mode and corner, SPEF and SDC, and their check (doc/handoff.rst) |
| `make test-files` | the scan chain order and BIST result map from the final database (doc/test.rst) |
| `python3 model/dmd_model.py` | the reference model's workload figures |

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the event rules,
  clocks, resets and modes.
- `doc/interface.rst`: ports, mesh messages, ring and registers.
- `doc/microarchitecture.rst`: the signals between units and their figures.
- `doc/floorplan.rst`: outline, macros, pins, power grid, clock tree and scan.
- `doc/handoff.rst`: the hand-off views and the sign-off run.
- `doc/test.rst`: memory BIST and scan for the test engineers, with the
  chain order and BIST result map in `doc/test/`.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/model.rst`, `doc/verification.rst`, `doc/testbench.rst`,
  `doc/checks.rst`: the model, the cases, the testbench and the project's
  own checks.
- `runs/`: the table of runs and a record of each run that decided
  something.
