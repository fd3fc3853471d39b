Chiton-DMD interface
====================

`dmd_engine` is driven through a 128-bit mesh port in each direction and
configured through a register ring, and every behaviour that you can
observe at its ports and registers is given here, so that you can verify
the block from this document alone. The arithmetic and the event rules
are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - `clk`
     - in
     - 1
     -
     - core clock, 900 MHz
   * - `rst_n`
     - in
     - 1
     - async
     - core reset, active low
   * - `ring_clk`
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - `ring_rst_n`
     - in
     - 1
     - async
     - ring reset, active low
   * - `ring_in_valid`
     - in
     - 1
     - `ring_clk`
     - a ring word is present
   * - `ring_in_data`
     - in
     - 32
     - `ring_clk`
     - ring word
   * - `ring_out_valid`
     - out
     - 1
     - `ring_clk`
     - a ring word is present
   * - `ring_out_data`
     - out
     - 32
     - `ring_clk`
     - ring word
   * - `mesh_in_valid`
     - in
     - 1
     - `clk`
     - inbound flit present
   * - `mesh_in_ready`
     - out
     - 1
     - `clk`
     - inbound flit accepted when both are high
   * - `mesh_in_data`
     - in
     - 128
     - `clk`
     - inbound flit
   * - `mesh_out_valid`
     - out
     - 1
     - `clk`
     - outbound flit present
   * - `mesh_out_ready`
     - in
     - 1
     - `clk`
     - outbound flit taken when both are high
   * - `mesh_out_data`
     - out
     - 128
     - `clk`
     - outbound flit
   * - `scan_in`
     - in
     - 16
     - `clk` in shift
     - scan chain inputs
   * - `scan_out`
     - out
     - 16
     - `clk` in shift
     - scan chain outputs
   * - `scan_enable`
     - in
     - 1
     - static
     - scan shift enable
   * - `test_mode`
     - in
     - 1
     - static
     - test mode: bypasses reset synchronizers, enables clock gates

Every output is driven from a register, except that `mesh_in_ready`,
`mesh_out_valid` and `ring_out_valid` are also ANDed with their domain's
reset. A transfer completes on a rising edge of the port's clock at which
valid and ready are both high. Valid, once high, stays high with the same
data until the transfer completes. The engine never makes `mesh_in_ready`
depend on `mesh_in_valid` in the same cycle.

Mesh messages
-------------

A message is one flit, or a header flit followed by a payload flit. Bits
127:124 of a header flit give the operation. The payload flit is a particle
state word as in the specification's data formats.

.. list-table:: Header flit fields
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - operation
   * - 123:115
     - particle ID
   * - 114:91
     - time
   * - 90:87
     - type
   * - 86:71
     - tag
   * - 70
     - refused
   * - 69:62
     - time word bits 7:0 (epoch count and counter)
   * - 61:0
     - zero

.. list-table:: Inbound operations
   :header-rows: 1

   * - Op
     - Name
     - Payload
     - Action
   * - 1
     - LOAD
     - yes
     - allocate the lowest free ID, write a local particle with the header's time and type, list it in its cell, walk it, send ID_ASSIGNED
   * - 2
     - HALO_ARRIVE
     - yes
     - as LOAD, for a halo copy
   * - 3
     - HALO_UPDATE
     - yes
     - held until every event at or before its time has committed; then write position and velocity of halo copy ID, time word as a write-back, move its cell, walk it; the copy keeps its own state word bits 7:0 (type, halo, valid), so the payload's bits 7:0 are ignored; a copy that leaves the frame is removed by REMOVE instead
   * - 4
     - REMOVE
     - no
     - unlist ID, clear the valid bit of its state word and free the ID; its counter is incremented, and the rest of both words is kept
   * - 5
     - HORIZON
     - no
     - set the horizon to the header's time and owe one HEAD_TIME; passes a held update
   * - 6
     - READ
     - no
     - send STATE for ID with its words as stored, also for an ID that is not valid

A HALO_UPDATE waits in the engine until its time is earlier than the head
entry's, live or stale, or the queue is empty (the specification's "Event
cycle" section). An update beyond the horizon therefore waits for a later
HORIZON only while the head is not later than the update. A HORIZON can
pass only that one waiting update, so the router must send the next
HORIZON before any other message that follows an update beyond the
horizon.

The engine owes one HEAD_TIME for each HORIZON that it has taken and not
yet answered. While 14 or more are owed, the mesh port takes no HORIZON.
The HORIZON then waits in the inbound buffer with the messages behind it,
and `mesh_in_ready` falls once the buffer is full, until a HEAD_TIME is
sent. A router that leaves at most 14 HORIZONs unanswered is never held in
this way.

Fields that an operation does not use are ignored. An ID is valid from the
LOAD or HALO_ARRIVE that takes it until the REMOVE that frees it, and a
reset or the end of BIST leaves every ID not valid. The valid bit of the
state word is not used to judge this, because an ID that was not taken
since a reset can hold any state word. A HALO_UPDATE or REMOVE of an ID
that is not valid, or an update of a local particle, is ignored. Such an
update waits like any other before it is ignored, and the messages behind
it wait with it. Operation codes 0 and 7 to 15 are dropped as one-flit
messages.

.. list-table:: Outbound operations
   :header-rows: 1

   * - Op
     - Name
     - Payload
     - Meaning
   * - 1
     - ID_ASSIGNED
     - no
     - tag and the ID given to a LOAD or HALO_ARRIVE; refused = 1 and ID 0 when the store was full
   * - 2
     - HALO_EXPORT
     - yes
     - a local particle in a border cell after a commit, with its ID, time, type and time word bits
   * - 3
     - MIGRATE
     - yes
     - a local particle that reached a halo cell, with its state as stored (halo bit set); it stays here as a halo copy
   * - 4
     - STATE
     - yes
     - answer to READ, with the particle's time and time word bits
   * - 5
     - HEAD_TIME
     - no
     - the answer to one HORIZON, sent when the engine stops; its time is given in the specification's "Head rules" section

Outbound messages leave in the order in which they were made. Inbound
messages are executed in order, except that a HORIZON may pass one held
HALO_UPDATE. Messages made for one event leave as: HALO_EXPORT or MIGRATE of
the owner, then of the partner.

Requests that meet
------------------

* A HALO_UPDATE that is earlier than the event of the open peek squashes
  the peek, and the peek is taken again after the update. An update at the
  peeked event's time or later waits for the commit and does not squash.
  The update is applied only once every event at or before its time is
  committed.
* A LOAD, HALO_ARRIVE, REMOVE or READ waits until no peek is open, so it
  sees the state of the last committed event. A READ of a particle whose
  event is being confirmed returns the state after that event. A waiting
  LOAD, HALO_ARRIVE, REMOVE or READ goes ahead of the next peek, so such
  messages sent without a pause hold commits back until they stop. It also
  goes ahead of a peeked head that the horizon allows but whose
  computation has not started, so a LOAD, HALO_ARRIVE, REMOVE or READ sent
  before a HORIZON is executed before every event that only that HORIZON
  allows, whatever the idle cycles inside the message.
* At the banks, commit and mesh accesses come before prediction reads, and
  a prediction read waits. The order between the walker's cell reads and a
  cell-list update of a load or a halo update is free, because the
  update's walk follows it. A commit's move of a particle between two cell
  lists waits until the walker is idle, because the walks of the committed
  pair start before it and must find the particle in one of the two cells.
* A ring write of a core register takes effect between two cycles of the
  engine. Writing the interaction table or `WINDOW_LOG2` while `run` is 1
  is allowed but gives undefined events until every particle is walked
  again; write them while `run` is 0.
* Starting BIST stops the engine: `mesh_in_ready` falls, commits stop, and
  the march overwrites every macro. When BIST ends, the core is
  initialised as after reset (queue empty, no particles, cells cleared, no
  HEAD_TIME owed), with the BIST result and the configuration kept, and it
  takes no head until the next HORIZON. Start it with `run` = 0.

Ring
----

The configuration ring is a daisy chain of 32-bit words on `ring_clk`. A
word on `ring_in_*` leaves on `ring_out_*` two cycles later, changed as
below. A cycle with valid low passes a cycle with valid low.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - command: 0 none, 1 write, 2 read, 3 response
   * - 29:24
     - hop count
   * - 23:16
     - ring register address
   * - 15:0
     - data

A write or read with hop count 0 is for this engine: it is executed and
leaves as a response with hop count 0, carrying the written data or the
register's value. A write or read with a hop count above 0 leaves with the
hop count less one. Responses and commands 0 pass unchanged.

.. list-table:: Ring registers
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Description
   * - 0x00
     - RING_STATUS
     - r
     - bit 0 request busy, bit 1 read data valid, bit 2 overrun (sticky, cleared by reading), bit 3 core in reset
   * - 0x01
     - CORE_READ
     - w
     - starts a read of core register `data[7:0]`
   * - 0x02
     - CORE_RDATA
     - r
     - data of the last core read, valid when RING_STATUS bit 1 is set
   * - 0x03
     - CORE_WADDR
     - rw
     - core register address for CORE_WDATA, bits 7:0; bits 15:8 read 0
   * - 0x04
     - CORE_WDATA
     - w
     - starts a write of `data` to core register CORE_WADDR

Unused and write-only addresses read as 0, in both register maps. A core
read or write crosses into the core clock and back. It is busy for
at most 4 `ring_clk` cycles. A CORE_READ or CORE_WDATA that arrives while a
request is busy is dropped and sets the overrun bit. Leave 4 ring cycles
between requests to one engine.

RING_STATUS bit 3 shows the core reset as the ring side sees it, two ring
cycles late. While it reads 1, a CORE_READ or CORE_WDATA is refused and
sets the overrun bit. In the first two ring cycles after the ring's own
reset ends, the ring side does not yet know the core's state, so bit 3
reads 1 whatever that state is. A CORE_READ or CORE_WDATA that arrives in
those cycles is held, with bit 0 (busy) at 1, until the core's state has
crossed. It then starts if the core is out of reset, or is refused and
sets the overrun bit if the core is in reset.

.. list-table:: Core registers
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - rw
     - 0
     - bit 0 run; bit 1 clear errors (reads 0); bit 2 start BIST (reads 0); bit 3 clear counters (reads 0), which clears the counters below
   * - 0x01
     - WINDOW_LOG2
     - rw
     - 14
     - window length, 8 to 16; a write outside that range is clamped
   * - 0x02
     - STATUS
     - r
     -
     - bit 0 init done, bit 1 running, bit 2 stopped at horizon, bit 3 BIST running, bit 4 BIST done, bit 5 BIST pass, bit 6 idle (no walk, insert or peek in flight)
   * - 0x03
     - ERRORS
     - r
     - 0
     - bit 0 queue_overflow, bit 1 cell_overflow, bit 2 store_full, bit 3 counter_alias, bit 4 tick_conflict
   * - 0x04, 0x05
     - BIST_FAIL
     - r
     - 0
     - fail bit of each macro, 22 bits (order below)
   * - 0x08 + 6k + 0, 1
     - CORE2[k]
     - rw
     - 0
     - pair class k: low 16 bits, high 10 bits
   * - 0x08 + 6k + 2, 3
     - WELL2[k]
     - rw
     - 0
     - low 16 bits, high 10 bits
   * - 0x08 + 6k + 4, 5
     - DEPTH[k]
     - rw
     - 0
     - low 16 bits, high 8 bits
   * - 0x20, 0x21
     - EVENTS
     - r
     - 0
     - committed events
   * - 0x22, 0x23
     - PAIRS
     - r
     - 0
     - pairs that entered the prediction unit and were not squashed
   * - 0x24, 0x25
     - CYCLES
     - r
     - 0
     - cycles with run = 1, not stopped at the horizon (STATUS bit 2) and no error
   * - 0x26, 0x27
     - WALKS
     - r
     - 0
     - walks started and not squashed
   * - 0x28
     - SQUASHES
     - r
     - 0
     - peeks squashed
   * - 0x29
     - STALE_DROPS
     - r
     - 0
     - stale heads dropped
   * - 0x2A
     - MAX_COMMIT_LATENCY
     - r
     - 0
     - most cycles from a pop to its velocity write-back
   * - 0x2B
     - QUEUE_PEAK
     - r
     - 0
     - most entries in the queue
   * - 0x2C
     - PARTICLES
     - r
     - 0
     - valid IDs
   * - 0x2D
     - MAX_EPOCH_COUNT
     - r
     - 0
     - largest epoch count written
   * - 0x2E, 0x2F
     - NOW
     - r
     - 0
     - current time, low 16 and high 8 bits
   * - 0x30
     - MAX_COMMIT_SPAN
     - r
     - 0
     - most cycles from the head read of a committed peek to its velocity write-back, less its decision wait
   * - 0x31
     - MAX_DECISION_WAIT
     - r
     - 0
     - most cycles that one committed peek waited at its decision for walks started before it
   * - 0x34, 0x35
     - CONFLICT_TIME
     - r
     - 0
     - event time of the head that set tick_conflict, low 16 and high 8 bits
   * - 0x36
     - CONFLICT_OWNER
     - r
     - 0
     - owner ID of that head
   * - 0x37
     - CONFLICT_PARTNER
     - r
     - 0
     - partner ID of that head

STATUS bit 1 reads 1 while run is 1 and no error is set, also while the
engine is stopped. Bit 2 reads 1 while run is 1, no error is set and the
engine holds a live head beyond the horizon. An engine whose queue is empty
is not stopped, so once its HEAD_TIME has been sent, bit 2 reads 0 and
CYCLES counts. Before the first HORIZON after a reset or the end of BIST,
bit 2 reads 0. Bit 6 reads 1 when no walk, insert or peek is in flight and
no inbound request waits or is being executed, except that a HALO_UPDATE
that waits while the engine is stopped at the horizon leaves bit 6 at 1.

The CONFLICT registers are written when tick_conflict is set, and
CONTROL.clear_errors clears them with the errors. Because every error
stops commits, they hold the first conflict since the last clear.

Every register from 0x20 to 0x31 except PARTICLES and NOW moves only while
CONTROL.run is 1, and CONTROL bit 3 (clear counters) sets all of them to 0.
Counters stop at their largest value, and after a clear QUEUE_PEAK follows
the entries held again. EVENTS, CYCLES, WALKS, SQUASHES, STALE_DROPS and
PAIRS show an event one cycle after it. MAX_COMMIT_SPAN and
MAX_DECISION_WAIT are 10 bits wide, stop at 1023 and take a commit in the
cycle after its pop. The specification's "Event cycle" section defines
both spans.

WALKS and PAIRS count the work that the reference model does, which has no
speculation. A walk without the speculation tag counts when it is
requested, and a pair without the tag when it enters the prediction unit.
A tagged walk or pair counts only when its peek is confirmed while run is
1, and never when the peek is squashed. A start item is no pair, and
neither is a halo copy met by a halo walk.

Read them with run = 0 for a consistent set. Clearing run stops the engine
at its next decision point. An open peek is squashed, but an event that has
already read its counters again still commits, and the counters do not
count it.

The BIST fail bits are ordered state bank 0, state bank 1, time bank 0,
time bank 1, cell bank 0, cell bank 1, then queue nodes 0 to 15.

Start-up
--------

#. Hold `rst_n` and `ring_rst_n` low for their minimum lengths.
#. Wait for STATUS.init_done (about 260 cycles of `clk`).
#. Write the interaction table and WINDOW_LOG2.
#. Send LOAD and HALO_ARRIVE messages; each is answered by ID_ASSIGNED.
#. Set CONTROL.run and send a HORIZON.
#. The engine commits every event at or before the horizon and sends
   HEAD_TIME when it stops.
