Hand-off views
==============

`dmd_engine` goes to the chip team as a hard block beside its tile's mesh
router, which fills the notch at the northeast corner of the block's
223.83 um square bounding box. You receive the layout, the final netlist,
an abstract for placement and routing, timing models of the three modes
at the slow and fast corners, parasitics of both corners and the
constraints of each mode. `make views` writes all of them from the final
database that sign-off reads, into `build/views/`. The build folder is not
committed, so you make the views again from a checkout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - `dmd_engine.gds`
     - layout, macros as empty cells
     - copy of the flow's `6_final.gds`
   * - `dmd_engine.v`
     - final netlist without fill, decap and tap cells
     - `write_verilog`, physical-only masters removed as in the flow's final report
   * - `dmd_engine.lef`
     - abstract: size, pins, supply straps, obstructions over the L
     - `write_abstract_lef -bloat_occupied_layers`, obstructions cut to the L and clear of the pins
   * - `dmd_engine_func_slow.lib`, `dmd_engine_bist_slow.lib`, `dmd_engine_shift_slow.lib`
     - timing model of each mode at SS, 0.63 V, 100 C, for late paths
     - `write_timing_model` with the slow libraries only, checks and clock-to-output delays set from derated flat timing
   * - `dmd_engine_func_slow_min.lib`, `dmd_engine_bist_slow_min.lib`, `dmd_engine_shift_slow_min.lib`
     - the same for early paths
     - the same session
   * - `dmd_engine_func_fast.lib`, `dmd_engine_bist_fast.lib`, `dmd_engine_shift_fast.lib`, and their `_min` copies
     - timing models of each mode at FF, 0.77 V, 25 C
     - the same with the fast libraries only
   * - `dmd_engine_slow.spef`, `dmd_engine_fast.spef`
     - parasitics of every routed signal net
     - `extract_parasitics` with the platform's extraction rules
   * - `dmd_engine_func.sdc`, `dmd_engine_bist.sdc`, `dmd_engine_shift.sdc`
     - constraints of each mode, flat, in ps and fF
     - `write_sdc` after reading `constraints/MODE.sdc` at the slow corner
   * - `logs/`
     - the log of each step, the check's tables
     -

Making the views
----------------

Run `make views` from the repository's root. It runs the flow through
`make final` first when the final results are out of date. Every view is
written by `scripts/write_views.tcl` in an OpenROAD session of its own:
the netlist, the abstract, the parasitics of each corner, and then for
each mode the slow model, the fast model and the constraints. Each session
loads one corner's Liberty files only. The check runs last (see "Checking
the views"). Every step prints its progress with the prefix `views:`,
`check_views:`, `check_gds:` or `check_models:`, and stops the target with
a FAIL line when an input is missing or a view is not written.

These variables select what the views are made from:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - `FROM`
     - `build/flow/results/asap7/dmd_engine/base`
     - results folder of the run
   * - `VIEWS`
     - `build/views`
     - output folder
   * - `VIEWS_STAGE`
     - `6_final`
     - database in `FROM`, without `.odb`
   * - `VIEWS_PARASITICS`
     - `extract`
     - `extract` for routed wires, `placement` for estimates before routing
   * - `NUM_CORES`
     - 8
     - OpenROAD and OpenSTA threads of each session
   * - `VIEWS_JOBS`
     - 2
     - model and constraint sessions run at once

With `FROM` set to anything but the flow's own results, the flow is not
run. For example, the views of the ECO's results are made with::

    make views FROM=build/flow/results/asap7/dmd_engine/eco VIEWS=build/views_eco

A database before routing can be used for trials of the views and of the
check, for example a placed one::

    make views FROM=/path/to/results VIEWS=/path/to/views VIEWS_STAGE=3_place VIEWS_PARASITICS=placement NUM_CORES=2

The parasitics are then the placement estimates of `flow/set_rc.tcl`,
written as SPEF so that the models and the check read them as they would
read extracted ones. A stage without a GDS of its own gets one from the
flow's merge script (`def2stream.py`) run on a DEF of the database in a
scratch flow variant under `VIEWS/stream/`. Never hand such views to the
chip team. Their wire delays are estimates, a model written before the
clock tree has no real tree latency in its arcs, and a top level balanced
to early views misses hold on the final ones.

At two threads, with two sessions at once (`VIEWS_JOBS`, default 2), the
views of the design after the clock tree took 16 minutes and the
check 6 (the trial described below). Most of a model session goes into
timing the design and writing the draft model.

Abstract
--------

A LEF macro has only a rectangular `SIZE`, and the kit's technology LEF
defines no `OVERLAP` layer, so the abstract gives the L by its
obstructions. `write_abstract_lef -bloat_occupied_layers` obstructs the
whole bounding box on every layer, notch included. The script cuts every
obstruction to two rectangles, the west part of the box at full height
and the part east of it below the notch, and fails on any obstruction line
that it cannot parse. The notch is then free on every layer, from the
implant and well layers to M9 and Pad, and a pin that lies inside the notch
stops the step. Around every signal pin the obstruction of the pin's layer
is cut back by one track pitch (48 nm on M4 and M5), so that a top-level
wire can reach the pin's outer end without touching an obstruction.

`SIZE` remains the bounding box. A top-level tool that checks overlap by
the macro's size alone reports the router in the notch as an overlap, and
that report must be judged against the obstructions. Every layer is
obstructed across the rest of the L, so the top level routes nothing over
the engine.

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - Edge
     - Order
   * - `mesh_in_valid`, `mesh_in_ready`, `mesh_in_data[127:0]`
     - M4
     - notch, vertical edge
     - upward from the notch's inner corner, data bit 0 first
   * - `mesh_out_valid`, `mesh_out_ready`, `mesh_out_data[127:0]`
     - M5
     - notch, horizontal edge
     - eastward from the notch's inner corner, data bit 0 first
   * - `ring_in_data[31:0]`, `ring_clk`, `ring_rst_n`, `ring_in_valid`
     - M4
     - west
     - upward from the south corner
   * - `ring_out_valid`, `ring_out_data[31:0]`
     - M4
     - east, below the notch
     - upward from the south corner
   * - `scan_in[15:0]`, `scan_enable`, `test_mode`, `clk`, `rst_n`, `scan_out[15:0]`
     - M5
     - south, centred
     - eastward
   * - `VDD`, `VSS`
     - M9
     - straps across the L
     -

Every signal pin is centred on a track of its layer, with tracks 48 nm
apart on M4 and M5. The box is not a whole number of tracks from the
tracks' origin, so a mirrored copy (north and south, or east and west,
swapped) keeps its pins on track only when it is placed 30 nm off the
grid of an unmirrored one. Place mirrored copies with `place_macro`, which
snaps the pins to the tracks, and not by setting their location directly.

The kit's technology LEF has no antenna rules and its cells give no gate
or diffusion areas, so the abstract carries no antenna figures and a top
level built on this kit has nothing to check them against. The check
fails when the technology LEF has antenna rules and the abstract lacks the
figures.

Timing models
-------------

Each model is written by `write_timing_model` in a session of its own with
only its corner's Liberty files loaded. With both corners in one session,
the fast model gets the slow corner's clock-to-output delays, which hides
hold misses at the top. Every session reads the corner's SPEF, propagates
the clocks through the built tree and reads the mode's constraints, so the
clock insertion delay inside the block is part of every arc. The models
carry it apart as well, in `min_clock_tree_path` and
`max_clock_tree_path` arcs of `clk` and `ring_clk`.

There is one model for each mode, because a mode's case analysis decides
which arcs exist at all:

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Ports with arcs
   * - `func`
     - `test_mode` and `scan_enable` at 0, BIST collars off
     - mesh and ring ports
   * - `bist`
     - `test_mode` and `scan_enable` at 0, BIST collars on
     - mesh and ring ports, the SRAM paths from the controller
   * - `shift`
     - `test_mode` and `scan_enable` at 1, both clocks at 10 ns
     - scan ports, resets, mesh and ring ports as the tester sees them

Read the model of the mode that you time, with that mode's clocks. A
placement and routing tool that takes one model for each corner should
take the `func` models. The reset pins `rst_n` and `ring_rst_n` have no
arcs in `func` and `bist`, where they are asynchronous and bounded inside
the block by the SDC's `set_max_delay`.

The models are written without the SDC's `set_driving_cell`.
`write_timing_model` adds the driving cell's delay to every arc, the clock
pins' arcs included, and a top level then reads hold at this block as
better than flat timing does. Drive the block's inputs from your own
netlist instead. The port budgets of the SDC are not part of a model.

Two more gaps of `write_timing_model` are closed by the script, from flat
timing in the same session:

* It leaves the SDC's derates (5% early and late on cells and nets, 10% on
  the SRAMs) out of every arc, and a top level can never put them back on
  setup and hold values. The script times every input at zero delay from
  the clock at the block's pin, with the derates and without clock
  uncertainty, and writes the period less the setup slack as the setup
  value and the negative hold slack as the hold value.
* A Liberty arc holds one delay, and `write_timing_model` gives it the late
  clock-to-output delay, so a top level reads early paths (hold at the far
  side) as late ones. The script shifts every clock-to-output table so
  that its value at the port's SDC load is the flat late arrival, derates
  included, and writes a copy of the model, `dmd_engine_MODE_CORNER_min.lib`
  (library `dmd_engine_MODE_CORNER_min`), whose tables give the flat early
  arrival.

Read each model for late paths and its `_min` copy for early ones (in
OpenSTA, `read_liberty -max` and `read_liberty -min`). The block's derates
are inside the models, so set no derate on the block's instance. The
clock tree arcs (`min_clock_tree_path` and `max_clock_tree_path`) remain
as `write_timing_model` writes them, without derates. The resets'
`setup_rising` arcs in `func` and `bist`, and arcs to a clock that the SDC
does not time a port against (the scan inputs' arcs to `ring_clk` outside
shift mode), are also left as written, and each model session lists them
in its log.

The test engineers get the test document, "Test of dmd_engine", with the
scan chain order and the BIST result map, which `make test-files` writes from the same final database.

Parasitics and constraints
--------------------------

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
values and differ only in their date line. Each corner's file comes from
its own session's extraction, and you read them with `read_spef -corner`
under the corner's name.

The committed mode files source the sign-off command's SDC helper, which
measures each port's reference register from the built tree.
`dmd_engine_MODE.sdc` is the result written out by `write_sdc`, and it
stands alone: ports, clocks, case analysis (one of them on the BIST select
register's output pin), derates, loads, drivers and exceptions, with each
port delay counted from a `-reference_pin` register chosen at the slow
corner. Unlike the models, it keeps `set_driving_cell` on the inputs.

Checking the views
------------------

`make views` ends with `make views-check`, which you can also run alone on
views that are there. It reads every view back in fresh sessions, runs
every step even if an earlier one failed, and ends with
`check_views: PASS` or with a FAIL line that names the failed steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Fails when
   * - abstract
     - `scripts/check_views.tcl`
     - The abstract's size is not the die's. An obstruction reaches into the
       notch or within a pitch of a signal pin, or a routing layer is not
       obstructed over exactly the L less the pins' clearance. A pin differs
       from the netlist's ports in name or direction or from the database's
       pin in layer and shape, touches no edge of the L, or lies off its
       layer's tracks. A bus spans two layers or edges, or its bits are out
       of order along the edge. A model lacks a netlist port or has no
       setup, hold or clock-to-output arc. A SPEF file has no design header
       or fewer nets than the database has signal nets.
   * - gds
     - `scripts/check_gds_cells.py`
     - A master's references in the GDS top cell differ from its instances
       in the database, a standard cell's or macro's instances in the
       netlist differ from the database, the netlist holds a fill, decap or
       tap cell, or the GDS references a cell that is neither a master nor a
       via.
   * - MODE_CORNER
     - `scripts/check_models.tcl`, in OpenSTA
     - The mode's SDC does not read back on the netlist or lacks a clock,
       or the model's setup or hold slack at a named port differs from flat
       timing by more than 3 ps.

The abstract's edges are named from the database's outline: `west`,
`south`, `east` (the south wing's east edge), `north` (the west part's top
edge), and the notch's `notch_vertical` and `notch_horizontal` edges.

The timing comparison builds a wrapper netlist around the model's cell,
reads the model with `-max` and its `_min` copy with `-min`, and times it
as a top level would: the mode's clocks, uncertainty, loads, port case
analysis and the exceptions between clocks and ports, no derates, the
clocks propagated, and the named ports at zero delay from their clock at
the block's pin. The flat side reads `dmd_engine.v`, the corner's SPEF
and the mode's SDC as written, without its drivers and port delays, and
times the same ports at zero delay. Setup and hold slack of each named
port, at its worst path, must agree within 3 ps. Note that the script
writes the setup, hold and clock-to-output values from flat timing of the
same netlist, so the comparison shows that the models read back as written
at a top level (arcs, units, loads, corners). It is not a timing check made
independently of that flat timing. The named ports are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs to registers
     - Registers to outputs
   * - `func`
     - `mesh_in_valid`, `mesh_in_data[8]`, `mesh_in_data[127]`, `mesh_out_ready`, `ring_in_valid`, `ring_in_data[0]`
     - `mesh_in_ready`, `mesh_out_valid`, `mesh_out_data[0]`, `mesh_out_data[127]`, `ring_out_valid`, `ring_out_data[0]`
   * - `bist`
     - `mesh_in_valid`, `mesh_out_ready`, `ring_in_valid`
     - `mesh_in_ready`, `mesh_out_valid`, `ring_out_valid`
   * - `shift`
     - `scan_in[0]`, `scan_in[15]`
     - `scan_out[0]`, `scan_out[15]`

Each step writes its table to `logs/compare_MODE_CORNER.txt`.

Views of release 1.2
--------------------

Run release-1.2.3 (runs/release-1.2.3.rst), whose database release 1.2's
sign-off run passed (tag `v1.2`), ran `make views` on its swap-only ECO
database, `build/flow/results/asap7/dmd_engine/eco/6_final.odb`, which
wrote every view from extracted wires, and `check_views: PASS` ended it.

The abstract reads back as a 223.830 um box with a 74.628 by 89.640 um
notch free on all 20 obstructed layers (the implant, well, gate and
active layers, M1 to M9 and Pad), 364 signal pins, as many as the
netlist's port bits, and the two supply pins on M9 (`VDD` on 18 straps,
`VSS` on 19). Every bus lies on one layer and edge in bit order, and
the M4 and M5 pins lie on their 0.048 um tracks, a mirrored copy on
track with a shift of 0.030 um. The technology LEF has no antenna rules
and the abstract no antenna figures.

The GDS holds each of the final netlist's 141,049 instances (141,027
standard cells and the 22 macros, of 214 masters) as often as the
netlist does, plus 168,602 physical-only cells (taps and fill) and
1,638,480 references to 28 via cells; the four macro masters are empty
cells. Each SPEF file holds the 141,045 signal nets of the database.
Each `func` and `bist` model has 173 setup, 171 hold and 179
clock-to-output arcs at both corners, and each `shift` model 175, 175
and 179.

The writing sessions read the design with the clocks propagated through
the built tree and the inputs without driving cells, as the models are
written:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold (ps)
     - FF setup, hold (ps)
   * - `func`
     - +14.2, -0.0
     - +222.3, +0.6
   * - `bist`
     - +14.2, -0.0
     - +222.3, +0.6
   * - `shift`
     - +1,418.4, -0.0
     - +1,638.8, +0.6

In the `func` sessions the worst hold is an input at zero external delay
from its reference register, driven by an ideal edge; the `bist` and
`shift` sessions read the same hold figures. A timing session of its own on the
same database, SPEF and `func` constraints, with the drivers left out as
in those sessions (run record release-1.2.3, "Readings after the run"),
read -0.04 ps at SS from `mesh_in_data[126]` to
`u_mesh_port.u_in_fifo.entry0[126]` and +0.59 ps at FF from `scan_in[1]`
to `u_store.u_alloc.taken[413]`. With the constraints' BUFx4 drivers on
every input, `clk` included, as the sign-off run times them, hold is
+12.2 ps at SS (+15.4 ps on the `mesh_in_data[126]` path) and +2.0 ps at
FF (the `scan_in[1]` path).

The scripts' changes to the models as `write_timing_model` wrote them:

.. list-table::
   :header-rows: 1

   * - Model
     - Setup and hold values changed by up to
     - Late clock-to-output changed by up to
     - Early clock-to-output changed by up to
   * - `func` and `bist` at SS
     - 37.4 ps
     - 30.7 ps
     - 304.5 ps
   * - `func` and `bist` at FF
     - 23.5 ps
     - 19.6 ps
     - 184.3 ps
   * - `shift` at SS
     - 62.4 ps
     - 18.2 ps
     - 76.4 ps
   * - `shift` at FF
     - 37.3 ps
     - 13.4 ps
     - 41.5 ps

Every named port of the check agreed with flat timing to 0.1 ps in every
mode and corner (44 rows in `logs/compare_MODE_CORNER.txt`). Slack in ps
of some of them at zero external delay, flat netlist with SPEF against
the model:

.. list-table::
   :header-rows: 1

   * - Mode
     - Port
     - SS setup, flat / model
     - SS hold, flat / model
     - FF setup, flat / model
     - FF hold, flat / model
   * - func
     - `mesh_in_valid`
     - 887.0 / 887.0
     - -162.9 / -162.9
     - 990.0 / 990.0
     - -123.2 / -123.2
   * - func
     - `ring_in_valid`
     - 10126.4 / 10126.4
     - -262.3 / -262.3
     - 10065.9 / 10065.9
     - -156.6 / -156.6
   * - func
     - `mesh_out_data[0]`
     - 590.6 / 590.6
     - 411.4 / 411.4
     - 800.5 / 800.5
     - 232.1 / 232.1
   * - func
     - `ring_out_data[0]`
     - 9338.0 / 9338.0
     - 545.6 / 545.6
     - 9613.7 / 9613.7
     - 299.3 / 299.3
   * - shift
     - `scan_in[0]`
     - 10161.4 / 10161.4
     - -284.9 / -284.9
     - 10085.3 / 10085.3
     - -175.6 / -175.6
   * - shift
     - `scan_out[0]`
     - 9343.8 / 9343.8
     - 534.0 / 534.0
     - 9592.4 / 9592.4
     - 317.1 / 317.1

As in the trial below, the models' values are set from flat timing in the
writing session, so the agreement is no test against an independent timer.
Release 1.1's views are made from its commit (2e4794b, tag `v1.1`) and
release 1.0's from its own (c63886e, tag `v1.0`).

Trial on the database after the clock tree
------------------------------------------

No routed database of the frozen design was on hand when the views were
last changed, so `make views` and its check were run on `4_cts.odb` of
the flow at commit 0f9c190 (the frozen RTL), with `VIEWS_STAGE=4_cts`,
`VIEWS_PARASITICS=placement` and `NUM_CORES=2`. The
figures below come from that run and are placement estimates, not
extracted parasitics. The SPEF files hold the estimated parasitics of all
136,573 signal nets. The GDS was streamed from the database by the flow's
merge script, so it has no fill and no wires. The extraction, the copy of
`6_final.gds` and a netlist with fill cells were not exercised.

The abstract check passed with 364 signal pins and the two supply pins
(`VDD` on 18 M9 straps, `VSS` on 19), the notch free on all 20 obstructed
layers, and every bus in bit order along its edge. The GDS check counted
136,537 netlist instances against 226,681 references in the GDS top cell:
136,515 standard cells and 22 macros in both, 6,351 tap cells in the GDS
only, and 83,793 references to 23 via cells.

The models as `write_timing_model` wrote them were further from flat
timing than the check's 3 ps. The script's changes to them measure that
distance:

.. list-table::
   :header-rows: 1

   * - Model
     - Setup and hold values changed by up to
     - Late clock-to-output changed by up to
     - Early clock-to-output changed by up to
   * - `func` and `bist` at SS
     - 35.6 ps
     - 27.3 ps
     - 271.0 ps
   * - `func` and `bist` at FF
     - 21.8 ps
     - 16.7 ps
     - 150.8 ps
   * - `shift` at SS
     - 63.9 ps
     - 17.5 ps
     - 80.6 ps
   * - `shift` at FF
     - 36.2 ps
     - 12.2 ps
     - 41.1 ps

After those changes every named port agreed with flat timing to 0.1 ps in
every mode and corner. Because the models' values are set from flat
timing in the writing session, the agreement shows that the written
netlist, SPEF and SDC reproduce that timing in a separate OpenSTA session
and that the models carry it through a wrapper, late and early. It is no
test of the models against an independent timer. Slack in ps with the
named ports at zero delay, from the trial on `4_cts.odb` with placement
estimates:

.. list-table::
   :header-rows: 1

   * - Mode
     - Port
     - Path
     - SS setup, flat / model
     - SS hold, flat / model
     - FF setup, flat / model
     - FF hold, flat / model
   * - func
     - `mesh_in_valid`
     - input to register
     - 932.0 / 932.0
     - -214.0 / -214.0
     - 1027.1 / 1027.1
     - -154.8 / -154.8
   * - func
     - `mesh_in_data[8]`
     - input to register
     - 1161.4 / 1161.4
     - -205.4 / -205.4
     - 1161.0 / 1161.0
     - -154.1 / -154.1
   * - func
     - `mesh_in_data[127]`
     - input to register
     - 1208.7 / 1208.7
     - -221.1 / -221.1
     - 1181.8 / 1181.8
     - -161.2 / -161.2
   * - func
     - `mesh_out_ready`
     - input to register
     - 898.5 / 898.5
     - -211.6 / -211.6
     - 981.6 / 981.6
     - -151.7 / -151.7
   * - func
     - `ring_in_valid`
     - input to register
     - 10164.4 / 10164.4
     - -316.8 / -316.8
     - 10086.4 / 10086.4
     - -179.0 / -179.0
   * - func
     - `ring_in_data[0]`
     - input to register
     - 10143.3 / 10143.3
     - -289.6 / -289.6
     - 10063.2 / 10063.2
     - -160.8 / -160.8
   * - func
     - `mesh_in_ready`
     - register to output
     - 343.0 / 343.0
     - 445.6 / 445.6
     - 652.2 / 652.2
     - 254.8 / 254.8
   * - func
     - `mesh_out_valid`
     - register to output
     - 362.3 / 362.3
     - 408.3 / 408.3
     - 659.2 / 659.2
     - 239.2 / 239.2
   * - func
     - `mesh_out_data[0]`
     - register to output
     - 620.5 / 620.5
     - 390.3 / 390.3
     - 807.0 / 807.0
     - 228.5 / 228.5
   * - func
     - `mesh_out_data[127]`
     - register to output
     - 618.5 / 618.5
     - 386.8 / 386.8
     - 804.1 / 804.1
     - 230.4 / 230.4
   * - func
     - `ring_out_valid`
     - register to output
     - 9125.0 / 9125.0
     - 677.8 / 677.8
     - 9507.6 / 9507.6
     - 361.0 / 361.0
   * - func
     - `ring_out_data[0]`
     - register to output
     - 9253.1 / 9253.1
     - 619.4 / 619.4
     - 9569.8 / 9569.8
     - 338.0 / 338.0
   * - bist
     - `mesh_in_valid`
     - input to register
     - 932.0 / 932.0
     - -214.0 / -214.0
     - 1027.1 / 1027.1
     - -154.8 / -154.8
   * - bist
     - `mesh_out_ready`
     - input to register
     - 898.5 / 898.5
     - -211.6 / -211.6
     - 981.6 / 981.6
     - -151.7 / -151.7
   * - bist
     - `ring_in_valid`
     - input to register
     - 10164.4 / 10164.4
     - -316.8 / -316.8
     - 10086.4 / 10086.4
     - -179.0 / -179.0
   * - bist
     - `mesh_in_ready`
     - register to output
     - 343.0 / 343.0
     - 445.6 / 445.6
     - 652.2 / 652.2
     - 254.8 / 254.8
   * - bist
     - `mesh_out_valid`
     - register to output
     - 362.3 / 362.3
     - 408.3 / 408.3
     - 659.2 / 659.2
     - 239.2 / 239.2
   * - bist
     - `ring_out_valid`
     - register to output
     - 9125.0 / 9125.0
     - 677.8 / 677.8
     - 9507.6 / 9507.6
     - 361.0 / 361.0
   * - shift
     - `scan_in[0]`
     - input to register
     - 10165.5 / 10165.5
     - -301.3 / -301.3
     - 10087.6 / 10087.6
     - -184.2 / -184.2
   * - shift
     - `scan_in[15]`
     - input to register
     - 10063.7 / 10063.7
     - -198.2 / -198.2
     - 10054.8 / 10054.8
     - -150.2 / -150.2
   * - shift
     - `scan_out[0]`
     - register to output
     - 9337.2 / 9337.2
     - 542.8 / 542.8
     - 9596.4 / 9596.4
     - 314.7 / 314.7
   * - shift
     - `scan_out[15]`
     - register to output
     - 9434.3 / 9434.3
     - 455.7 / 455.7
     - 9657.5 / 9657.5
     - 262.5 / 262.5

A check that fails
------------------

To see the check fail, a copy of the trial's views was broken in a
scratch folder: the shapes of `mesh_out_data[1]` and `mesh_out_data[2]`
were swapped in the abstract, an M5 obstruction was put inside the notch,
one `BUFx2_ASAP7_75t_R` instance was taken out of the netlist, and the
rising-data setup value of `mesh_in_valid` in `dmd_engine_func_slow.lib` was made
20 ps smaller. `make views-check` on that copy printed these FAIL lines and
exited non-zero::

    check_views: FAIL obstructions reach into the notch on 1 layers: M5
    check_views: FAIL obstruction on M5 covers 43455.434 um2, the L less the pins' clearance 43405.434 um2
    check_views: FAIL abstract pin mesh_out_data[1] M5 153744 133998 153768 134190 differs from the database's {M5 153360 133998 153384 134190}
    check_views: FAIL abstract pin mesh_out_data[2] M5 153360 133998 153384 134190 differs from the database's {M5 153744 133998 153768 134190}
    check_views: FAIL mesh_out_data[2] breaks the bit order along the notch_horizontal edge
    check_views: FAIL 5 problems in the views
    check_gds: FAIL BUFx2_ASAP7_75t_R (cell): 2963 in the netlist, 2964 expected
    check_gds: FAIL 1 cells differ between broken/dmd_engine.gds, broken/dmd_engine.v and the database
    check_models: FAIL mesh_in_valid max slack 946.5 ps in the model, 932.0 ps flat (+14.5 ps)
    check_models: FAIL 1 problems in the func model at slow
    check_views: FAIL in abstract gds func_slow

Limits
------

* The macros are the kit's fakeram abstracts, which have no layout. The GDS
  holds their 22 cells empty, and the chip team must merge the memories'
  own layouts. Their Liberty views are typical only and derated by 10% in
  the SDC, so every model arc through a macro is an estimate.
* The views are only as good as the run that `FROM` names. Release 1.2's
  views come from the database that its sign-off run passed, with
  extracted parasitics, and its GDS and final netlist went through the
  check ("Views of release 1.2" above); what stays open is listed in
  `signoff/pending` (the clock tree's skew and insertion aims, the
  router's memory aim, the commit span and the planned size).
* The check reads the views back, but no top-level placement, routing or
  timing run has used them, and the abstract has not been read by a
  router.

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

The route step has not completed on this machine: detailed routing of
the whole design with the unchanged nets' wires in place ran out of memory
(see the run record eco-1), and it has not been run again since the power
grid's V1 cuts were spaced out (run close-1). `make eco` therefore
stands apart from `make signoff`.

Layout ECO and swap-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make eco-swap` starts from the detailed route's database (`SWAP_FROM`,
by default the flow's own `base` results, which it builds first). Its
first step, the layout ECO (flow/eco_layout.tcl, log
`5_0_eco_layout_N.log` for round N), extracts the routed wires and times
func at both corners, then:

* moves each `clk` branch buffer above the leaves whose net carries more
  than 30 ps of wire delay at SS to its latest load, and has at least half
  of its loads across a macro (both L-shaped routes between the two
  points cross one), to the mean position of those loads; a load across a
  macro from a branch buffer that stays goes to the nearest buffer on its
  side that hangs on the same parent net;
* splits each net whose loads see more than 300 ps of slew at either
  corner and whose driver is a buffer: a copy of the buffer, fed from the
  buffer's own input, drives the farther half of the loads from their
  mean position;
* gives the next stronger drive of the same cell and flavour to the
  launching flop of each func path below 30 ps of setup slack whose output
  slew is over 60 ps, and to each other driver on it whose output slew is
  over 80 ps, reading up to 10 paths to each endpoint;
* long stages: on each path below 30 ps (up to 10 paths to each
  endpoint), a logic cell whose wire to the path's next pin takes more
  than 15 ps at SS while its output slew is over 60 ps gets a BUFx6f of
  its own flavour beside it, which drives the loads whose wires take more
  than 5 ps; the extraction is then read again, with placement estimates
  for the new buffers' nets;
* useful skew: for each `clk` leaf buffer that clocks the launching or
  capturing register of a func path below 15 ps of setup slack at SS, and
  none of whose registers has a path from or to a port, tries the drives
  and flavours BUFx16f/BUFx12f/BUFx12 SLVT, BUFx12 LVT and RVT, BUFx6f
  RVT, BUFx4 LVT and RVT and BUFx3 RVT, and keeps the one with the best
  worst setup slack into and out of the leaf's registers (at least 2 ps
  better than the leaf's own), while hold into and out of them stays at
  6 ps or more at both corners (or no worse than before, where it was
  below) and the leaf's output slew at 45 ps or less; a changed leaf is
  marked with the database property `eco_useful_skew`, and the trim's tree
  balance leaves its registers out, so that it keeps their offset. The
  stronger drives of the third rule are chosen before these trials and
  put in after them;
* legalizes the moved, added and resized cells with every other cell
  locked, routes the changed nets again in the global router's
  incremental mode, and takes every signal wire off, keeping the guides.

The flow's own detailed route step (`do-5_2_route`, then the filler step)
then routes the whole design from those guides in the `eco` variant, at
the detailed route's thread count. Detailed routing of the changed nets
with the other wires in place grew to 44 GB within its first iteration on
this design and was ended by the kernel, so the step does not keep the
wires.

The layout step and the detailed route run `ECO_LAYOUT_ROUNDS` times (2 by
default); each round after the first starts from the previous round's
route (`5_route_roundN.odb`), so that its rules read the wires that the
first round's route gave. A buffer that a round adds takes the first name
`eco_split_N` or `eco_stage_N` (and `..._net` for its net) that the
database does not hold yet, so a later round does not reuse an earlier
round's names. The useful-skew and long-stage rules came from
run release-1.2.2, whose one round left -25.5 ps through a net that the
router took 88 um round the state bank for 24 um between its pins, with
the launching registers' clock 51 ps after the capturing registers' at SS
(derates included).

The swap-only steps then change threshold flavours only, which moves no
pin and no wire, so no route step follows them. They run on the layout
ECO's routed database, the steps of `SWAP_STEPS` in turn, one session
each:

.. list-table::
   :header-rows: 1

   * - Step
     - Mode
     - Does
   * - `trim`
     - func
     - extracts the wires (the other steps read this extraction again);
       trims the clk tree's skew by its buffers' flavour, level by level
       from the root, against the starting mean, leaving out the
       registers under useful-skew leaves; brings ring_clk's mean to
       clk's by the buffers that all its sinks share; setup by faster
       flavours; hold by slower flavours where the cell's setup slack
       stays above 30 ps
   * - `bist`
     - bist
     - setup and hold by flavour
   * - `shift`
     - shift
     - hold by flavour

After every round of swaps the session reads the parasitics again: a swap
made through OpenDB leaves the swapped cells' nets with parasitics that a
new session does not give (run close-2). A step that changes a net
stops with an error. The session's own database is not written, since its
extraction rewrites the wires (on close-2 the GDS merge then joined 19
paths, and drc and lvs failed): each step writes its list of swaps
(`6_eco_STEP.swaps`) and applies it to its input database read fresh
(flow/eco_apply.tcl). The flow's final report and GDS merge then run in
the `eco` variant, `build/flow/results/asap7/dmd_engine/eco/`.

Sign-off run
------------

`make signoff` starts from nothing. It removes `build/flow/` and
`build/views/`, runs the flow to the detailed route, the layout and
swap-only ECO on its database (`make eco-swap`), writes the views from the ECO's
database, and then runs these checks in turn on it (`signoff-run` passes
`FROM` to the sign-off command as `-D results=`). Each check runs even if an earlier one
failed, and the target ends with `signoff: PASS` or with a FAIL line that
names the checks that failed. `make signoff-checks` runs only the checks,
on the results that are there. `make signoff-from-route
ROUTE_FROM=FOLDER` runs the same from an existing detailed route's
results (`5_route.odb` and its SDC, with the synthesis netlist and
database beside them): the ECO, the views and the checks, with the
earlier stages not run again.

The global-route stage's timing repair swaps no gate inputs
(flow/pre_grt.tcl). On run close-4 it had swapped the inputs of 82 gates,
and one compare point of the sign-off command's rtl proof then stayed
undecided at the command's limit, which failed the check; without the
swaps release 1.0 passed it (runs/release-1.0.rst).

Synthesis keeps every register of the RTL as a flop of its own
(flow/keep_registers.tcl, which the flow reads through
`SYNTH_CANONICALIZE_TCL`). Without it, synthesis merged registers that
load the same value in the same cycle, such as 17 bits of the commit
unit's event time with the time bits of its copy of the head entry, and
removed registers that hold a constant. The sign-off command then had to
pair those with the RTL by their behaviour, and in run release-1.1-rc1 it
lost that pairing and reported 3,340 registers as differing. With every
register kept it pairs each one by name: with the RTL and flow of commit
54f712f, the rtl check passes on the synthesized netlist (37 compare
points on random cycles), the floorplan and the placed database (8 each),
where commit d4870f4 failed from placement on, and it passes in release
1.1's sign-off run (4 points on random cycles). At synthesis the netlist
holds 209 more flops (16,283 against 16,074); the 16 chains of release
1.1's final netlist hold 16,195 scan flops.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Input
   * - `signoff-run`
     - `signoff run signoff/dmd_engine.toml -D results=FROM`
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
