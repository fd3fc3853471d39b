Integrating Chiton-DMD
======================

`dmd_engine` is one tile's event engine. It sits beside the tile's mesh
router, which fills the notch at the northeast corner of the block's
L-shaped outline, and it is joined to its neighbours only through that
router and the configuration ring.

Mesh router
-----------

The router's ports meet the block's pins on the notch's two inner edges:
`mesh_in_*` on the vertical edge and `mesh_out_*` on the horizontal edge,
each running from the notch's inner corner outward as valid, ready, then
data bit 0 to data bit 127. Both directions are registered inside the
block, and each has a budget of 500 ps of the 1.111 ns cycle outside it.

Particle IDs are this engine's own. The router keeps the map between a
particle's IDs in neighbouring engines: a LOAD or HALO_ARRIVE carries a
16-bit tag that the engine returns with the ID that it chose, and every
later message names that ID. The router also turns a MIGRATE into a LOAD
at the neighbour that owns the particle's new cell, and sends a
HALO_EXPORT to each neighbour that holds a copy. A copy that leaves a
neighbour's frame is removed there by REMOVE.

Time and the horizon
--------------------

All engines share one time base. Each engine commits the events at or
before its horizon and then reports the time of its first live head by
HEAD_TIME. The router (or the host) gives each engine a horizon no later
than the earliest time that any neighbour may still change a shared
particle, and so two engines that hold the same event across their face
both commit it. A HALO_UPDATE beyond the horizon waits inside the engine
until the next HORIZON, which must be the next message after it.

The protocol model checks one router rule that meets this. The router
sends a HORIZON to every engine and waits for a HEAD_TIME from each. The
next horizon is then the earliest of these HEAD_TIME values and of the
times of every HALO_UPDATE that it forwarded since the last HORIZON. A
HEAD_TIME equal to the horizon that was sent comes from an empty queue and
is left out. The updates must count, because an engine that applies one
after its report can commit at the horizon and export again, so its report
is out of date. With a time step of zero, a horizon often repeats, and each
repeat must be answered by a HEAD_TIME. When no HEAD_TIME and no update
gives a time, the run is over.

Configuration ring
------------------

The ring enters at the west edge (`ring_in_*`, `ring_clk`, `ring_rst_n`)
and leaves at the east edge (`ring_out_*`), with two register stages in
the block. A ring controller addresses engine `n` of the chain by hop count
`n`, and must leave 4 ring cycles between requests to one engine.

Resets
------

Both resets are active low and may be asserted at any time. Hold `rst_n`
low for at least 32 cycles of `clk` and 3 cycles of `ring_clk`, and
`ring_rst_n` for at least 3 cycles of `ring_clk`. After a core reset,
wait for STATUS.init_done, then write the configuration again.

Test
----

`test_mode` and `scan_enable` are static in functional use and held at 0.
Scan shift runs both clocks at 10 ns from one tester source. Memory BIST
is started by CONTROL bit 2 with `run` at 0, takes about 2,570 core cycles
at 900 MHz, and reports one fail bit for each of the 22 macros.

Power
-----

The block's supply pins are the M9 straps of the chip grid, which runs
over the whole L. The static IR analysis assumes bump sites on a 50 um
pitch for each rail, VDD and VSS interleaved, each feeding the M9 straps
under a 16 um pad. A chip grid with a coarser bump pitch must be checked
again. The IR drop limit of 3% per rail is this block's share; the drop
in the chip grid above M9 comes on top of it.
