Chiton-DMD microarchitecture
============================

The units of `dmd_engine` are wired together in `rtl/dmd_engine.v` by the
signals below, each with its timing. You find the function in the
specification and the ports in the interface specification. All signals
are in the `clk` domain unless stated, every unit has a synchronous active
high `reset`, and `soft_clear` is a one-cycle pulse at the end of BIST that
returns the unit to its reset state. A valid/ready pair transfers on a
rising edge where both are high.

Speculation tag
---------------

Every walk request, walk item, prediction and queue entry made for the open
peek carries `tag = 1`, and so does the walk of the owner of a head whose
only stale particle is the partner. Only one peek or such drop is open at
a time. The commit unit pulses `spec_confirm` when the peek or the dropped
head is popped: every unit then clears the
tag of everything that it holds, in that cycle, including an item that
enters in that cycle. It pulses `spec_squash` when the peek is dropped:
every unit then discards everything tagged that it holds, in that cycle,
including an item that enters in that cycle. The two pulses are never high
together. The tables below (`core2_table` and so on) pack pair class k in
bits `26k+25:26k` (26-bit fields) or `24k+23:24k` (depth).

Commit unit to cell walker
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - `walk_valid`, `walk_ready`
     - one walk request; the walker holds a FIFO of 8
   * - `walk_id[8:0]`
     - walked particle
   * - `walk_cell[8:0]`
     - its cell `{x[2:0], y[2:0], z[2:0]}`
   * - `walk_halo`
     - the walked particle is a halo copy: no self pair, and halo partners give no event
   * - `walk_tag`
     - speculation tag
   * - `walk_empty`, `walk_empty_tag`
     - pulse: a walk ended with no item at all (halo copy with no neighbour)
   * - `idle`
     - the FIFO is empty and no walk is being read or streamed

Cell walker and particle store
------------------------------

The walker reads up to one cell word in each bank a cycle. It raises
`cell_read0` and/or `cell_read1` with the word addresses. When
`cell_grant` is high in that cycle the reads are taken, and the words
arrive on `cell_rdata0` and `cell_rdata1` on the next cycle. Without the
grant, the walker holds the request. A cell outside the frame is not read.

The walker sends items to the store on `item_valid`, `item_ready`. A walk
is one start item (`item_start = 1`, `item_i = item_j = ` walked particle),
then the self pair for a local walk (`item_self = 1`, `item_j = item_i`),
then one item for each valid slot of the 27 cells except the walked
particle itself. `item_last` marks the walk's last item, and the start item
is never the last. `item_tag` and `item_halo_walk` are the walk's. A halo
walk reads only local cells, so it meets a halo copy only when the copy
has moved into a local cell. The cell word does not mark copies, so the
walker streams that slot, and the store and the prediction unit recognise
it by the copy's state bit.

Particle store to prediction unit
---------------------------------

For each item the store reads the state and time word of `item_j` (the
walked particle for a start item) and presents them on the next cycle, or
later if the commit unit holds that bank:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - `pr_valid`
     - one item, no back-pressure: the prediction unit takes every item
   * - `pr_start`
     - the state is the walked particle's; the prediction unit keeps it for the walk
   * - `pr_i`, `pr_j`
     - IDs
   * - `pr_state[127:0]`, `pr_time[31:0]`
     - particle j's state and time word, forwarded from the commit unit when `pr_tag` is 1 and j is a peeked particle
   * - `pr_self`, `pr_last`, `pr_tag`, `pr_halo_walk`
     - as the item's

The self pair needs no read, and the store passes it without one.

The store counts pairs in `count_pairs` while `run` is 1. A start item is
no pair, and neither is a halo walk's item whose partner is a halo copy.
An untagged pair counts one cycle after it leaves the store. A tagged pair
is added to an 8-bit pending count instead, which is added to
`count_pairs` in the cycle after `spec_confirm` and cleared after
`spec_squash`. The commit unit counts walks in `count_walks` in the same
way, with a 2-bit pending count of tagged walk requests. Both counters sit
behind registers and feed only the ring.

Forwarding
----------

While `fwd_valid` is 1 the commit unit holds the open peek's new states:
particle `fwd_id_a` with `fwd_state_a` and `fwd_time_a`, and `fwd_id_b`
likewise (equal IDs for a cell crossing). A tagged read of one of them,
start item or pair, takes these values in place of the bank's.

Prediction unit to running minimum
----------------------------------

The prediction unit has a fixed latency. For each item other than a start
it gives one result, in order:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - `res_valid`
     - one result
   * - `res_event`
     - the pair has an event (always 1 for a self pair). In a halo walk an event more than `W` after `now`, or after the open peek's event time for a tagged pair, counts as none
   * - `res_time[23:0]`
     - event time, raised to `now` when earlier
   * - `res_owner`, `res_partner`
     - walked particle and partner
   * - `res_owner_counter`, `res_partner_counter`
     - event counters (time word bits 3:0) as read
   * - `res_shared`
     - the walked particle or the partner is a halo copy (state word bit 3 as read); 0 for a self pair
   * - `res_last`, `res_tag`
     - as the item's

The running minimum emits the earliest event of each walk after its last
result, as a queue entry on `ins_valid`, `ins_ready`, with its time raised
to `now` when earlier. Because the results are already raised, it compares
the times that it will emit. At an equal time a shared result replaces a
local minimum, and a shared result equal to a shared minimum sets the
entry's tie bit. Otherwise the earlier result stays. A tagged entry is held until `spec_confirm` or
dropped at `spec_squash`. A walk with no event pulses `walk_empty` with the
walk's tag after its last result.

Event queue
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - `ins_valid`, `ins_ready`, `ins_entry[45:0]`
     - an insert; `ins_ready` is 1 only when the queue is idle
   * - `ins_done`
     - pulse when an insert has landed and the head reflects it
   * - `head_valid`, `head_entry`
     - the earliest entry, valid when the queue holds an entry and is idle
   * - `pop`
     - one-cycle pulse, only while `head_valid`; removes the head
   * - `idle`
     - no insert or pop in progress
   * - `evict_valid`, `evict_entry`
     - pulse: an entry was pushed out of the last node
   * - `count`, `peak`
     - entries held, and the most held since `clear_peak` (counted while
       `run`). `count` follows a pop or an insert one cycle later.

The queue orders entries by their 20-bit key (entry bits 45:26, tick
modulo 2^18, local bit and tie bit) through the sign of the key difference.
At one tick a shared entry therefore goes ahead of a local one and an
untied shared entry ahead of a tied one. On equal keys a new entry goes
behind the entries already held.

Commit particle and cell channels
---------------------------------

The commit unit has priority at the banks, and its channels never wait.
`cp_valid` with `cp_id` reads, or with `cp_write` writes, the state word
and time word of one particle in one cycle. Read data is on `cp_rstate` and
`cp_rtime` on the next cycle. `cc_valid` with `cc_cell` (`{parity,
word[7:0]}`) reads or writes one cell word, with the same timing. A write
and a read of the same word in one cycle are not issued.

`alloc_req` (a pulse) asks for the lowest free ID. Within 4 cycles
`alloc_done` pulses with `alloc_ok` and `alloc_id`, and the ID is then
taken. `free_req` with `free_id` frees an ID at once. `target_taken` shows
one cycle later whether the ID on `free_id` is taken, and the commit unit
judges the target of a HALO_UPDATE or REMOVE by it, because the reset
clears the taken bits but not the state words. `particle_count` is the
number of taken IDs.

Commit unit and mesh port
-------------------------

The mesh port decodes inbound messages into requests on `req_valid`,
`req_ready` with `req_op` (the inbound operation code), `req_id`,
`req_time`, `req_type`, `req_tag` and `req_state` (the payload flit, or
zero). It executes HORIZON itself into `horizon`, also while a request is
waiting, so a horizon passes a held update. `horizon_taken` is high for
one cycle, with the new `horizon`, after each HORIZON is taken, also one
that repeats the last time. Each pulse adds one to the commit unit's count
of HEAD_TIMEs owed, and each HEAD_TIME sent takes one off. The commit unit
holds `horizon_room` low while 14 or more are owed, and the mesh port then
takes no HORIZON. The commit unit takes no head until the first pulse after
a reset or `soft_clear`. It sends outbound messages on `msg_valid`,
`msg_ready` with `msg_op` (the outbound operation code) and the header
fields; `msg_state` is the payload for operations that have one. The mesh
port keeps a FIFO of at least two outbound messages. While `block` is 1
the mesh port takes no inbound flit.

BIST bus
--------

The BIST controller drives one bus to all 22 SRAM wrappers: `bist_select`
(collars on), `bist_ce`, `bist_we`, `bist_addr[7:0]`, `bist_data` (the
background bit, written to every data bit), and with a read `bist_compare`
and `bist_expect`. A wrapper compares the read data of the next cycle with
`bist_expect` in every bit and sets its sticky `bist_fail` on a mismatch.
`bist_clear` clears it. A 32-entry wrapper takes only addresses below 32.
The fail bits are numbered as in the interface specification.

SRAM wrappers
-------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Functional port
   * - `sram_state`
     - `fakeram_256x128`
     - `ce`, `we`, `addr[7:0]`, `wdata[127:0]`, `rdata[127:0]`
   * - `sram_time`
     - `fakeram7_256x32`
     - `ce`, `we`, `addr[7:0]`, `wdata[31:0]`, `rdata[31:0]`
   * - `sram_cells`
     - `fakeram7_256x34`
     - `ce`, `we`, `addr[7:0]`, `wdata[33:0]`, `rdata[33:0]`
   * - `sram_queue`
     - `fakeregfile_32x46`
     - `ren`, `raddr[4:0]`, `rdata[45:0]`, `wen`, `waddr[4:0]`, `wdata[45:0]`

Every wrapper also has `clk`, `reset`, `test_enable` and the BIST bus
(`bist_select`, `bist_ce`, `bist_we`, `bist_addr[7:0]`, `bist_data`,
`bist_compare`, `bist_expect`, `bist_clear`, `bist_fail`). A read (`ce`
with `we` low, or `ren`) gives its word on `rdata` on the next cycle, and
`rdata` then holds until the next read, because the macro's clock is gated
off between accesses. After a write of the single-port macros `rdata` is
not defined. In `sram_queue` a read and a write in one cycle are allowed,
and a read of the address being written gives the old word. With
`bist_select` high the functional inputs are ignored.

Unit figures and rules
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Figure or rule
   * - Prediction unit
     - Fixed latency of 34 cycles from `pr_valid` to `res_valid`, no stall. The last stage raises the time to `now` (one cycle old, which changes no result because `now` moves only at a commit with no untagged walk in flight), drops a halo walk's event beyond the window, and registers the result again, so that it can be placed beside the running minimum. The drop compares the time with registered window ends of `now` and of the forwarded event time. Products are carry-save trees registered before their final add, the cross term b and the discriminant's products use radix-4 Booth digits of |dv_s| and of a, and each divider stage compares the shifted remainder with one, two and three times the divisor at once. A start item gives no result. With no event, `res_time` is 0. The self pair uses only the walked particle's held copy. A halo partner gives no event in a halo walk, which never applies to the self pair.
   * - Running minimum
     - A walk's entry reaches the insert FIFO two cycles after its last result, and `walk_empty` comes one cycle after it. The FIFO holds four entries and drops a push when full, so the commit unit keeps at most four walks in flight.
   * - Cell walker
     - A walk reads its 27 cells in 14 steps, two words in different banks a step. A halo walk reads only local cells and issues its start item only once a partner is found. About 0.95 items a busy cycle with dense cells.
   * - Particle store
     - `alloc_done` comes 4 cycles after `alloc_req`. Init clears the cell and time words in 256 cycles after a reset or `soft_clear`. The wrappers take the core reset, not `soft_clear`, so BIST fail bits survive the end of BIST.
   * - Event queue
     - An insert takes 34 cycles from acceptance to `ins_done`, 36 with a pop in the same cycle, and the pop is done first. `head_valid` returns 3 cycles after a pop. Once the new entry has taken a slot, every later ripple step writes, so a displaced entry never moves behind an older entry with the same key. If every node is full and no entry is later than the new one, the new entry itself is evicted.
   * - Commit unit
     - The owner is read in the cycle that takes the head entry, and the partner in the next cycle, in which the datapath starts. The datapath loads the new states at the end of the 28th cycle, counting the head read as the first. Its three multiplier lanes leave each product in carry-save form for the next step's adder, and the square root and the three dividers find three bits a cycle. A quotient of 2^18 or more is not computed, because it saturates the velocity whatever the old value. Confirming reads both time words again, then writes the owner, then writes the partner with `pop` and `spec_confirm` in one cycle, so the pop to the velocity write-back is one cycle. The partner's counter, read again, is compared in the cycle after it arrives, so a mismatch there squashes the peek in the owner's write cycle, and that cycle then writes nothing. Each cell-list update is a three-cycle read-modify-write. A pair event's move of a particle between two cells waits until the walker is idle, so that the tagged walks of the pair, which started before it, read both cells on the same side of the move. A partner-stale head starts its owner's tagged walk at once and is popped with `spec_confirm` in the cycle after every untagged walk has inserted and the head was found unchanged. The registered squash causes of a peek squash it too. A queue eviction is checked against the owner's counter in the next cycle that the particle channel is free, and in the idle state a due check goes ahead of a peek. The same-tick checks of a head are found from registered compares in `S_PEEK_CHECK` and held in one flag. A head that the horizon allows returns from `S_PEEK_CHECK` to `S_IDLE` without computing while a mesh request may go, so that the request, which the mesh port took ahead of any HORIZON behind it, is executed first and the head is peeked again; a head beyond the horizon goes to `S_HOLD`, which serves the request there. A head with a conflict starts no computation or walk and waits in `S_CONFLICT_WAIT` until no walk is in flight, the queue is idle and the head is unchanged. One cycle later, unless a registered squash cause has appeared, `tick_conflict` is set with nothing written or popped. A head that has changed, or a squash cause, returns the sequencer to `S_IDLE`. The last four shared pairs committed at `now` are kept in a list, which a commit at a later tick restarts.
   * - Mesh port
     - Inbound ops 0 and 7 to 15 are dropped as one-flit messages. A two-flit header is taken even while a request waits, and only its payload waits. `block` stops acceptance only. `soft_clear` empties the outbound FIFO.
   * - BIST controller
     - A start while running is ignored. The march takes about 2,565 cycles, the fail flags are latched when it ends, and `soft_clear` pulses once.
