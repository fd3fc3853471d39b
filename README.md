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

![Routed dmd_engine, run close-4](doc/images/close-4-routing.png)

The picture is the routed design of run close-4 after its swap-only ECO
(runs/close-4.rst), drawn by the flow's final report. The router's notch
is the empty northeast corner, and the SRAM macros stand along the west
and south edges.

## Status

The design is **not signed off**. Run close-4 is `make signoff` from a
clean clone of commit b0be603 with no build folder; its own recorded
sign-off run ended in SIGNOFF FAIL with 27 checks passing and one failing,
`rtl`. The figures below come from that run (runs/signoff.csv, commit
b0be603) unless a row names another. No release has been tagged.

Open:

- The rtl check (`rtl`, on the pending list): on close-4's final netlist
  it reads 3,663 of 15,962 registers and 122 of 2,150 macro inputs as
  differing from the RTL, and leaves 194 RTL registers without a partner.
  The same RTL and the same synthesized netlist pass it against close-3's
  final netlist (rerun at commit de26b8e, 7 of 7 items), and
  equiv and gatesim pass on close-4's. The check passes on close-4's
  database after the clock tree and fails on it after global route; the
  cause is not found (runs/close-4.rst, "The rtl check").
- The clk skew is 28.7 ps at SS and 46.3 ps at FF (`make clock-tree`, aim
  40 ps), and the mean insertion 368.9 ps at SS and 225.3 ps at FF (aim
  about 300 ps).
- The detailed router peaked at 35,064,068 KB (33.4 GiB) at 12 threads,
  against an aim of 32 GB; the machine has 48 GiB, so the run fits.
- Every peek takes 29 cycles from the head read to the new states, one
  above the specification's 28 ("Event cycle"). The macro clocking bench
  prints it in three runs and fails on it with `+peek_limit`
  (doc/testbench.rst, "Known misses").
- The block is 2.6 times its planned size (doc/spec.rst, "Size").
- The RTL keeps halo-walk entries beyond the window, against the
  specification's "Time window and counters" (doc/testbench.rst, "Known
  misses"), and events of one particle at one tick with a copy and a local
  partner are an open case of the specification (doc/spec.rst, "Events at
  one tick").

Closed in close-4: the clock slew (a sink across a macro from its leaf
buffer now moves to a leaf on its side; 25.3 ps at TT against 60 ps) and
the signal slew (the post-route hook buffers slow wires; worst pin
308.9 ps against 320 ps), with setup, hold, routing, drc, lvs, IR drop and
the rest still passing. `signoff/pending` lists every open sign-off item
with its figure.

The whole sign-off run is the one inside `make signoff` (`signoff run
signoff/dmd_engine.toml -D results=build/flow/results/asap7/dmd_engine/eco
--record -j 12`); "close-4 sign-off" below names it.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput | at most 128 cycles per event | 127.7 cycles | bench run `workload`, close-4 sign-off |
| Pairs per event (workload) | at least 76 | 83.45 | bench run `workload`, close-4 sign-off |
| Commit latency, pop to velocity write-back (`commit_latency`) | at most 28 cycles | 1 cycle, from the pop to the last state write at the bank pins in every commit; MAX_COMMIT_LATENCY agrees | bench runs `bist`, `workload` and `physics` under the macro clocking bench, commit 5ad169e |
| Peek computation, head read to new states (`peek_latency`) | at most 28 cycles | **29 cycles** in every peek (doc/testbench.rst, "Known misses") | bench runs `bist`, `workload` and `physics` under the macro clocking bench, commit 5ad169e |
| Core clock at placement, SS 0.63 V 100 C | WNS above -56 ps | -29.0 ps (TNS -359 ps, 44 endpoints) | run close-3, `make timing-place` |
| Core clock after routing | 1.111 ns | setup +12.6 ps at SS in every mode (99,202 timed endpoints) | close-4 sign-off |
| Hold | met with 8 ps uncertainty | +7.0 ps, worst of every mode and corner | close-4 sign-off |
| Ring clock | 10 ns | met in every mode | close-4 sign-off |
| Clock skew within `clk` | about 40 ps, insertion about 300 ps | 28.7 ps at SS (mean 368.9 ps) and **46.3 ps** at FF (mean 225.3 ps); port registers of clk within 5.5 ps of their mean at every corner in func and bist | run close-4, `make clock-tree` on the ECO database; close-4 sign-off (`clocks`) |
| Clock slew | 60 ps at TT | 25.3 ps, worst of 15,773 pins | close-4 sign-off |
| Signal slew | 320 ps | 308.9 ps at FF, 287.7 ps at SS (worst pin `_207161_/B`); capacitance 20.6 fF of 23.0 fF | close-4 sign-off |
| SLVT share | at most 35% of cells | 10.1% | run close-4, `make vt-share-final` on the ECO database |
| Scan | 16 chains within 10% | 16 chains of 985 to 986 flops; every chain shifts as traced in a simulation of the final netlist | run close-4, `make chains` and `make scan-final` |
| Starting utilization | 54% of the L's core | 54.0% at synthesis, 58.9% final | run close-4, `make utilization` |
| Outline | at most 50,100 um2 | 50,099.9 um2, the 223.83 um L | close-4 sign-off (`goals`) |
| Size | about 50,000 cells | 131,786 cells at synthesis, **2.6 times the plan** (within the locked ceiling) | close-4 sign-off |
| Static IR drop | 3% per rail | 2.11% VDD, 1.82% VSS | close-4 sign-off (`ir`) |
| Layout rules, LVS and routing | clean | `drc`, `lvs` and `routing` pass | close-4 sign-off |
| Power | figure recorded | 97.5 mW in func at TT with the workload's activity | close-4 sign-off |
| Memory BIST | March C- on all 22 macros | passes in RTL simulation with a planted fault caught, and on the synthesized and final netlists (`gatesim`, 24 of 24 items) | close-4 sign-off |
| Coverage | 90% of lines and branches | 98.3% lines, 97.0% branches | close-4 sign-off |
| Mutants | 85% of all, 70% in control | 30 of 30, 19 of 20 in control | close-4 sign-off |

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
| `make signoff` | rebuilds from a clean tree to the detailed route, runs the swap-only ECO, writes the views from its database and runs the sign-off command and the project's checks on it (hours) |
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
