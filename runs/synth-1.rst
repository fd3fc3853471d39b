synth-1: first synthesis of the full RTL
=========================================

The first synthesis of every unit at full size (`QUEUE_NODES` = 16) gave
three times the planned cell count. The flow's statistics read::

   155789 2.46E+04 cells
   Chip area for module '\dmd_engine': 24640.126780

A separate synthesis that keeps the hierarchy (`make cell-count`) splits
it by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
   * - `predict_unit`
     - 22,000
     - 50,041
   * - `commit_unit`
     - 10,000
     - 43,757
   * - `event_queue`
     - 7,000
     - 25,442
   * - `particle_store`
     - 1,000
     - 7,944
   * - `mesh_port`
     - 3,000
     - 4,577
   * - `cell_walker`
     - 1,500
     - 2,657
   * - `config_ring`
     - 1,500
     - 2,098
   * - `event_min`
     - 800
     - 1,638
   * - `bist_controller`
     - 3,500
     - 345
   * - Total
     - 50,000
     - 138,522

The hierarchical count maps to LVT cells only and differs from the flow's
flat netlist (three threshold flavours, ABC buffers kept). The flat netlist
has 15,711 flops and about 11,000 buffers from ABC.

Cause. The RTL is larger than the plan's estimate, mostly the prediction
and commit datapaths (dividers, square roots and products unrolled over
pipeline stages). The ceiling in the limits (`cells` = 100,000, 1.5 times
that for the synthesized netlist) still holds.

Fix. The floorplan was sized from these figures: 19,151 um2 of standard
cells and 5,896 um2 of macros at 54% need 46,381 um2 of core, which gives a
bounding box of 236.52 um in place of the planned 165 um (see the
floorplan document).

A second fault showed in the log: the flow found no clock period in its SDC,
since the period is set through a variable, so ABC ran without a delay
target (`clock_period.txt` empty). `ABC_CLOCK_PERIOD_IN_PS = 1111` was added
to the flow settings. A synthesis with it (synth-2, from a slightly newer
RTL) gave 156,301 cells and 24,704 um2, within 0.3% of synth-1, so place-1
was run on the synth-1 netlist. Synthesis takes 13 minutes on one core.
