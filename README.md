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

![Routed dmd_engine, run close-2](doc/images/close-2-routing.png)

The picture is the routed design of run close-2 (runs/close-2.rst): main
at commit d8795d4, the RTL with its three changes after the freeze, taken
from synthesis to GDS in the 223.83 um L, drawn by the flow's final report.
The router's notch is the empty northeast corner, and the SRAM macros stand
along the west and south edges.

## Status

The design is **not signed off**. Figures below name their runs; close-2's
come from the flow of commits d8795d4 (to the clock tree), 0b5a2a4 (global
route hook) and 7fbf68d to 7784583 (swap-only ECO).

- close-3 (commit de4084f, the hook fix of d521f77; runs/close-3.rst)
  takes the lane sum out of the netlist-wide mapping, which had relaxed
  it to the slowest path of the whole design (955 to 610 ps unplaced), and
  keeps the state encodings for the rtl check. Placed WNS -29.0 ps; after
  the tree -18.3 ps; at global route, after the hook, setup +5.1 ps and
  hold +10.0 ps in func with no overflow (close-2 at the same point:
  -106.8 ps). The rtl check passes on its netlist (a probe on the
  global-route database; the pending row is gone). Its detailed route,
  ECO and sign-off run are not made yet, so the figures below are still
  close-2's.
- close-2 routed with no router violation in 1 h 34 min at 12 threads;
  the router peaked at 34.2 GB (route-2: 43.8 GB at 8 threads), above the
  32 GB aim during its second pass.
- The full sign-off run on close-2's base database: 24 checks pass,
  electrical among them (route-2's 240 slew misses and five unbuffered
  scan ports are gone), shift-mode hold and removal are met, and route-2's
  M4 spacing at the time bank is gone. Open or failing: setup -111.6 ps at
  SS in func and bist (79 endpoints, the commit datapath's lane sum, whose
  28-bit add is a chain of majority cells, with 80 ps of clock skew against
  it); hold -5.1 ps at FF (7 endpoints); one M4 spacing beside a VDD rail
  that the router did not report; and the rtl check, because synthesis
  re-encoded the queue's state register (the bench passes on the final
  netlist, and equiv passes).
- The swap-only ECO (`make eco-swap`) trimmed the clk tree from 97.7 to
  40.9 ps of spread at SS, brought ring_clk to clk's mean, and left setup
  at -100.4 ps and hold at +1.0 ps in its own session; no faster flavour is
  left on the failing paths. It applies its swaps to the routed database
  read fresh (its own session's extraction rewrites the wires). The whole
  sign-off run on that database (variant `ecofix`, runs/close-2.rst;
  figures in runs/signoff.csv): 25 checks pass, drc, lvs, electrical and
  hold in every mode and corner among them; open: setup -100.4 ps
  (41 endpoints), the M4 rule beside VDD, and the rtl check.
  `make signoff` now runs the ECO after the detailed route.
- A finding about the flow's own measurements: threshold swaps made through
  OpenDB left the session's timing off until the parasitics were estimated
  again (hold -17.0 ps in the session, +4.0 ps in a new one). The skew
  trim's apparent falling mean and the ring_clk overshoot of close-1 and
  close-2 came from it; the repair procedures now read the parasitics again
  after every round of swaps.
- The block is 2.6 times its planned size (doc/spec.rst, "Size").
- Every peek takes 29 cycles from the head read to the new states, one
  above the specification's 28 ("Event cycle"). The macro clocking bench
  prints it in three runs and fails on it with `+peek_limit`
  (doc/testbench.rst, "Known misses").
- The RTL keeps halo-walk entries beyond the window, against the
  specification's "Time window and counters" (doc/testbench.rst, "Known
  misses"), and events of one particle at one tick with a copy and a local
  partner are an open case of the specification (doc/spec.rst, "Events at
  one tick").

`signoff/pending` lists every open sign-off item with its figure, and the
records are in `runs/`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput | at most 128 cycles per event | 127.70 cycles | bench run `workload`, commit aaf92e5 |
| Pairs per event (workload) | at least 76 | 83.45 | bench run `workload`, commit aaf92e5 |
| Commit latency, pop to velocity write-back (`commit_latency`) | at most 28 cycles | 1 cycle, from the pop to the last state write at the bank pins, in every commit; MAX_COMMIT_LATENCY agrees | bench runs `bist`, `workload` and `physics` under the macro clocking bench, RTL of commit de4084f |
| Peek computation, head read to new states (`peek_latency`) | at most 28 cycles | **29 cycles** in every peek (doc/testbench.rst, "Known misses") | bench runs `bist`, `workload` and `physics` under the macro clocking bench, RTL of commit de4084f |
| Core clock at SS 0.63 V 100 C | 1.111 ns, WNS above -56 ps at placement | -37.6 ps (TNS -4.1 ns, 291 endpoints) | run place-6, commit b92daff (RTL as frozen) |
| Core clock after routing | 1.111 ns | **-111.6 ps** at SS in func and bist (79 of 32,946 endpoints, 2.36 ns in all); -100.4 ps after the swap-only ECO in its own session | run close-2, sign-off run on the base database (runs/close-2.rst); close-2's ECO |
| Hold at FF | 8 ps uncertainty | -5.1 ps at 7 endpoints in each mode on the base database; met in every mode and corner after the swap-only ECO | run close-2, sign-off runs on the base and ECO databases |
| Ring clock | 10 ns | met with 5.8 ns to spare at placement | run place-1 |
| Clock skew within `clk` | about 40 ps, insertion about 300 ps | 97.7 ps at SS before the ECO's trim (mean 390.1 ps), **40.9 ps** after it (mean 383.3 ps), with the extracted wires | run close-2, the swap-only ECO's session (runs/close-2.rst) |
| SLVT share | at most 35% of cells | 11.9% in close-2's ECO database | run close-2, `make vt-share-final` |
| Scan | 16 chains within 10% | 16 chains of 985 to 986 flops; every chain shifts as traced in a simulation of close-2's ECO netlist | run close-2, `make chains` and `make scan-final` |
| Starting utilization | 54% of the L's core | 53.2% at synthesis, 58.8% final | run close-2, `make utilization` on its ECO database |
| Size | about 50,000 cells | 128,450 cells at synthesis, **2.6 times the plan** | run close-2, sign-off run on the base database |
| Static IR drop | 3% per rail | 2.09% (`ir` passes) | run close-2, sign-off run on the base database |
| Layout rules and LVS | clean | `drc` and `lvs` pass on the base and `ecofix` databases; one M4 spacing beside a VDD rail (`routing`) | run close-2, sign-off runs on the base and `ecofix` databases |
| Power | figure recorded | 95.9 mW in func with the workload's activity | run close-2, sign-off run on the base database |
| Memory BIST | March C- on all 22 macros | passes in RTL simulation with a planted fault caught, and on close-2's base netlist (`gatesim`, 24 of 24 items) | bench runs `bist`, `bist_fault`; run close-2, sign-off run on the base database |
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
