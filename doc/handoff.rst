Hand-off views
==============

`dmd_engine` goes to the chip team as a hard block beside its tile's mesh
router. The team gets the layout, an abstract for placement and routing
that has the L outline, timing models at the slow and fast corners, the
final netlist, parasitics and the functional constraints. `make views`
writes all of them from the flow's final database into `build/views/`.
The build folder is not committed, so you make the views again from a
checkout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - `dmd_engine.gds`
     - layout, macros as empty cells
     - copy of the flow's `6_final.gds`
   * - `dmd_engine.lef`
     - abstract: size, pins, and obstructions of every layer over the L
     - `write_abstract_lef -bloat_occupied_layers`, obstructions cut to the L
   * - `dmd_engine_slow.lib`
     - timing model at SS, 0.63 V, 100 C
     - `write_timing_model` with the slow libraries only
   * - `dmd_engine_fast.lib`
     - timing model at FF, 0.77 V, 25 C
     - `write_timing_model` with the fast libraries only
   * - `dmd_engine.v`
     - final netlist without fill, decap and tap cells
     - copy of the flow's `6_final.v`
   * - `dmd_engine_slow.spef`, `dmd_engine_fast.spef`
     - parasitics of every routed signal net
     - `extract_parasitics` with the platform's extraction rules
   * - `dmd_engine_func.sdc`
     - functional-mode constraints, flat, in ps and fF
     - `write_sdc` after reading `constraints/func.sdc` at the slow corner
   * - `logs/`
     - the log of each step
     -

Making the views
----------------

Run `make views` from the repository's root. It runs the flow through
`make final` first when the final results are out of date. The steps are
`scripts/write_views.tcl` in four OpenROAD sessions (abstract, slow, fast
and constraints) and then `scripts/check_views.tcl` in a fifth. Each step
prints its progress with the prefix `views:` or `check_views:`, and stops
the target with a FAIL line when an input is missing or a view is not
written.

To write the views of another run, name its results folder and an output
folder, for example::

    make views FROM=build/flow/results/asap7/dmd_engine/eco VIEWS=build/views_eco

With `FROM` set to anything but the flow's own results, the flow is not
run. `NUM_CORES` sets OpenROAD's thread count. At two threads the views of
the full design take about 16 minutes, most of it in the two extractions.

The last step reads the views back in a fresh session. It fails when the
abstract's size differs from the die, when an obstruction reaches into the
notch or a routing layer is not obstructed over exactly the L, when the
abstract's pins differ from the database's ports in name or direction,
when a model lacks one of the abstract's signal pins or has no setup, hold
or clock-to-output arc, or when a SPEF file has no design header or no
nets. It does not compare timing values with a timing run.

Abstract
--------

A LEF macro has only a rectangular `SIZE`, and the kit's technology LEF
defines no `OVERLAP` layer, so the abstract gives the L by its
obstructions. `write_abstract_lef` obstructs the whole bounding box on
every layer, notch included. The script cuts every obstruction to two
rectangles, the west part of the box at full height and the part east of
it below the notch, and fails on any obstruction line that it cannot
parse. The notch is then free on every layer, from the implant and well
layers to M9 and Pad, and a pin that lies inside the notch stops the step.

`SIZE` remains the bounding box. A top-level tool that checks overlap by
the macro's size alone reports the router in the notch as an overlap, and
that report must be judged against the obstructions. The router's pins
(`mesh_in_*` on M4 along the notch's vertical edge and `mesh_out_*` on M5
along its horizontal edge) lie on the notch's boundary. The supply pins
are the M9 straps of the chip grid. Every layer is obstructed across the
whole L, so the top level routes nothing over the engine.

Timing models
-------------

Each model is written in a session of its own with only its corner's
Liberty files loaded. With both corners in one session, the fast model
gets the slow corner's clock-to-output delays, which hides hold misses at
the top. Both read the extracted parasitics, propagate the clocks through
the built tree and read `constraints/func.sdc`. The clock insertion delay
inside the block is therefore part of every arc.

The models are written without the SDC's `set_driving_cell`.
`write_timing_model` adds the driving cell's delay to every arc, the clock
pins' arcs included, and a top level then reads hold at this block as
better than flat timing does. On the database after the clock tree, with
placement estimates, the driver made the fast model's clock-to-output up to
12 ps later. Drive the block's inputs from your own netlist instead. The
port budgets of the SDC are not part of a model.

The models cover the functional mode only: `test_mode`, `scan_enable` and
the BIST collar select are held off by case analysis. The shift and BIST
modes have no model, and their constraints are `constraints/shift.sdc` and
`constraints/bist.sdc`. The test engineers get doc/test.rst with the scan
chain order and the BIST result map, which `make test-files` writes from
the same final database.

Parasitics and constraints
--------------------------

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
values and differ only in their date line. Each corner's file comes from
its own session's extraction, and you read them with `read_spef -corner`
under the corner's name.

The committed mode files source the sign-off command's SDC helper, which
measures each port's reference register from the built tree.
`dmd_engine_func.sdc` is the result written out by `write_sdc`, and it
stands alone. Its `-reference_pin` registers are the ones chosen at the
slow corner. It keeps `set_driving_cell` on the inputs, unlike the models.

Limits
------

* The macros are the kit's fakeram abstracts, which have no layout. The GDS
  holds their 22 cells empty, and the chip team must merge the memories'
  own layouts. Their Liberty views are typical only and derated by 10% in
  the SDC, so every model arc through a macro is an estimate.
* The views are only as good as the run that `FROM` names. Until
  `make signoff` passes, see `signoff/pending` for what is still open.
* The check reads the views back, but no top-level placement, routing or
  timing run has used them.

ECO on the routed database
--------------------------

The flow repairs timing and slew with wire estimates. On the extracted
routed design some paths and pins still miss, so `make eco` mends them on
the routed database (`flow/eco.tcl`) in a flow variant of its own,
`build/flow/results/asap7/dmd_engine/eco/`, and then runs the flow's final
report and GDS merge there. `ECO_FROM` names the routed run to start from
(by default the flow's own `base` results, which it builds first).

Four OpenROAD sessions run in turn, one for each mode's constraints, since
a session holds one mode:

.. list-table::
   :header-rows: 1

   * - Step
     - Mends
   * - `bist`
     - setup in bist mode
   * - `func`
     - port buffers, slew (at 90% of the limit) and capacitance, setup and
       hold in func mode
   * - `shift`
     - hold and removal in shift mode
   * - `route`
     - global routing for guides, detailed routing of the changed nets,
       fillers

Each editing step extracts the routed wires with the platform's rules and
times them at both corners, with placement estimates on nets that have no
wires. The moves are made on the database directly: every cell of a failing
path goes to the next faster threshold flavour (the flavours share one
layout, so no wire moves); the driver of a net over the slew or
capacitance limit goes to a faster flavour, then to a stronger drive; a
BUFx2 goes in front of each endpoint below the hold margin, round by round.
The resizer's own repair commands are not used, because on this routed
database they stop in the global router's incremental mode (a segmentation
fault without that mode, RSZ-0074 with it). Cells whose layout did not
change stay locked while the rest are legalized, and the wires of every
net whose pins changed or moved are removed for the route step. The logs
are `build/flow/logs/asap7/dmd_engine/eco/6_eco_*.log`.

The route step does not complete on this machine yet: detailed routing of
the whole design with the unchanged nets' wires in place ran out of memory
(run eco-1, runs/eco-1.rst). Until it does, `make signoff` and the sign-off
configuration use the flow's own final database, and `make eco` stands
apart.

Sign-off run
------------

`make signoff` starts from nothing. It removes `build/flow/` and
`build/views/`, runs the flow to GDS with `make final`, writes the views,
and then runs these checks in turn. Each check runs even if an earlier one
failed, and the target ends with `signoff: PASS` or with a FAIL line that
names the checks that failed. `make signoff-checks` runs only the checks,
on the results that are there.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Input
   * - `signoff-run`
     - `signoff run signoff/dmd_engine.toml`
     - the files that the configuration names
   * - `scan-final`
     - `tests/scan/run_scan_shift.sh`
     - final netlist
   * - `fourstate-final`
     - `tests/fourstate/run.sh`
     - final netlist
   * - `vt-share-final`
     - `scripts/vt_share.tcl`
     - final database
   * - `utilization`
     - `scripts/utilization.tcl`
     - synthesized and final databases
   * - `chains`
     - `scripts/chain_lengths.tcl`
     - final database
   * - `clock-tree`
     - `scripts/clock_tree_report.tcl`
     - final database, `constraints/func.sdc` and the slow SPEF

The utilization report reads the L's core from the final database as a
polygon and checks it against the bounding box less the notch. Cells are
standard cells without fill, decap and tap cells, and tap cells are listed
apart. Utilization is cells and macros over the L's core, and the free
density is cells over the core less the macros. The macros have no halo in
the database, and their keep-outs count as free core. The starting figure
counts the cells of `1_synth.odb` and must lie within 3 points of 54%. The
final figure is reported without a limit. Its log is
`build/checks/utilization.log`.

The chain report walks each chain back from `scan_out[k]` through buffers,
inverters, scan flops (QN from SI) and lockup latches (Q from D) to
`scan_in[k]` in the final database. It lists each chain's flops, latches
and inversion, and fails when a chain is broken, when a scan flop is on no
chain, or when the lengths differ by more than 10% of the longest. Its log
is `build/checks/chains.log`.
