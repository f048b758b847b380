.. ============================================================================
.. interface.rst    Kiskadee-PSB ports, packets and register behaviour
.. ============================================================================

===============================
Kiskadee-PSB Partial-Sum Buffer
===============================

---------
Interface
---------


1 Links
=======

Kiskadee-PSB meets the rest of the tile through three links. The matrix array
sends update rows and shrinks on the update link, a valid/ready link on the
core clock. The tile router sends fill and configuration packets on the fill
link and receives drain packets on the drain link. Both are credit links of
512-bit flits on the NoC clock. Test pins reach the scan chains and the BIST.

This document specifies everything that can be observed at these ports: the
port lists, the handshakes, the packet formats, the credit rules, the
configuration registers, the behaviour around resets and the outcome of every
case in which two requests meet on one slot or one resource. The structure
behind it is in the Kiskadee-PSB Specification. Port timing budgets are in its
section 16 and the minimum reset lengths in its section 3.4.


2 Ports
=======

Every port name starts with the prefix of its interface. Ports on ``clk``
are sampled and driven at rising ``clk`` edges, and ports on ``noc_clk`` at
rising ``noc_clk`` edges.

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.00 ns
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous
   * - ``noc_clk``
     - in
     - 1
     - NoC clock, 1.25 ns, asynchronous to ``clk``
   * - ``noc_rst_n``
     - in
     - 1
     - NoC reset, active low, asynchronous, shared with the router's ends of
       both links

The block is specified at these periods (``clk`` at 0.909 ns in releases
2.0, 2.0.1 and 2.1), at any phase between the two clocks.

2.2 Update link
---------------

The update link ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``upd_valid``
     - in
     - 1
     - A transfer is offered
   * - ``upd_ready``
     - out
     - 1
     - The block can accept a transfer
   * - ``upd_op``
     - in
     - 2
     - Operation (section 3.2)
   * - ``upd_offset``
     - in
     - 8
     - Slot offset from ``head``
   * - ``upd_data``
     - in
     - 1024
     - Row of 32 FP32 values, column c at bits [32c+31:32c]

2.3 Fill link
-------------

The fill link ports are on ``noc_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``fill_valid``
     - in
     - 1
     - A flit is sent, against one credit
   * - ``fill_data``
     - in
     - 512
     - The flit
   * - ``fill_credit``
     - out
     - 1
     - One credit per cycle in which it is high

2.4 Drain link
--------------

The drain link ports are on ``noc_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``drain_valid``
     - out
     - 1
     - A flit is sent, against one credit
   * - ``drain_data``
     - out
     - 512
     - The flit
   * - ``drain_credit``
     - in
     - 1
     - One credit per cycle in which it is high

2.5 Test
--------

The test ports are listed below. In functional operation ``scan_mode`` and
``scan_en`` must be held low, and ``scan_out`` has no defined value.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 10.0 ns
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Selects ``scan_clk`` at both clock roots.
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Chain outputs
   * - ``mbist_start``
     - in
     - 1
     - ``clk``
     - BIST request, sampled once after reset (section 8)
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST finished, held until the next reset
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - A macro failed, valid while ``mbist_done`` is high


3 Update link
=============

3.1 Handshake
-------------

A transfer happens at a rising ``clk`` edge at which ``upd_valid`` and
``upd_ready`` are both high. The block samples ``upd_op``, ``upd_offset`` and
``upd_data`` only at that edge. The sender may raise, lower or change
``upd_valid`` and the payload in any cycle, because no rule of the block
depends on them outside a transfer.

``upd_ready`` comes from a register and changes only just after a ``clk``
edge. It does not depend on ``upd_valid`` in the same cycle. The one
exception is a fall of ``rst_n``, which lowers ``upd_ready`` at once
(section 5). A transfer, once accepted, is never dropped except by a reset.

3.2 Operations
--------------

``upd_op`` selects one of four operations. ``head`` and ``filled`` are the
architectural pointers of section 6.2, and ``tile_rows`` is 2 to the power
``TILE_SHIFT``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - ``upd_op``
     - Operation
     - Effect
   * - 0
     - update
     - Adds ``upd_data`` into slot (``head`` + ``upd_offset``) modulo 256.
       Takes effect only when the slot is resident and filled
       (``upd_offset`` < ``filled`` - ``head``), and waits until then.
   * - 1
     - shrink
     - Releases the tile at ``head``. ``head`` advances by ``tile_rows``, and
       the tile is sent as a drain packet. Takes effect only when a whole
       tile is filled (``filled`` - ``head`` >= ``tile_rows``), and waits
       until then. A shrink of an empty buffer waits for a fill.
   * - 2
     - update then shrink
     - The update, with the offset counted from ``head`` before the shrink,
       and then the shrink, in one transfer. Waits until both take effect.
   * - 3
     - reserved
     - Accepted and discarded

A waiting transfer holds every transfer behind it on the link, and the link
stalls once the block's input and skid registers are full. An update or
shrink that waits for a slot that no fill will ever write waits forever.

3.3 Arithmetic
--------------

Column c of ``upd_data`` is added to column c of the slot. The addition is
IEEE 754 binary32 with round to nearest even, and the following rules apply:

* Subnormal inputs and results are kept, never flushed to zero.
* A result too large for binary32 becomes an infinity of its sign.
* x + (-x) gives +0 for finite x, and (-0) + (-0) gives -0.
* Any NaN input, and the sum of two infinities of opposite sign, gives the
  quiet NaN 0x7FC00000.
* No exception flags are kept or reported.

3.4 Ordering and throughput
---------------------------

Every transfer takes effect after every transfer accepted before it. A
drained row therefore equals its fill data plus every update to that slot
that was accepted before the shrink that released it, added one at a time in
the order of acceptance, each sum rounded as in section 3.3.

With eight lanes the block accepts one transfer in every cycle for as long
as each transfer can take effect when it reaches the issue stage. With four
lanes it accepts one row every two cycles on average. An update issues no
sooner than two cycles after the update before it, and a shrink or reserved
operation may issue between them at no cost. At eight lanes every transfer
takes one issue cycle. The link stalls, and no result changes, when:

* an update or shrink waits for its fill (section 3.2),
* a shrink waits for room in the drain job queue, which empties as drain
  packets leave,
* a second update to one slot follows the first too closely, at the
  distances and costs given in section 7.

A tile's last update should use ``upd_op`` = 2, so that releasing the tile
costs no transfer.


4 Fill and drain links
======================

4.1 Row format
--------------

A row travels as two flits on both links. Flit 0 carries columns 0 to 15,
column c at bits [32c+31:32c], and flit 1 carries columns 16 to 31, column
16+c at bits [32c+31:32c]. The values are the stored FP32 words, unchanged.

4.2 Fill packets
----------------

Every fill packet starts with a header flit, whose fields are listed below.
Header bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [3:0]
     - Kind
   * - [23:16]
     - Rows minus 1 (1 to 256 rows), for kinds 2 and 3
   * - [39:32]
     - Register address, for kind 1
   * - [95:64]
     - Register write data, for kind 1

The kind decides the packet's length and effect.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 50

   * - Kind
     - Packet
     - Flits after the header
     - Effect
   * - 1
     - configuration write
     - 0
     - Writes the register at the address (section 6)
   * - 2
     - fill from data
     - 2 x rows
     - Allocates one slot per row at ``tail``, a row at a time, and writes
       the rows into them in order
   * - 3
     - fill with zeros
     - 0
     - Allocates one slot per row at ``tail``, a row at a time, and writes
       zero rows into them
   * - other
     - ignored header
     - 0
     - None

Packets take effect in the order in which they arrive. A fill packet never
waits for room as a whole. Each row waits only until its own slot is free,
so a packet can complete one tile and continue into the slots that the drain
of an earlier tile frees. While slots are free the fill link runs at its
full rate. A fill row that waits for its slot, or a configuration write
that is held (section 6), holds every packet behind it. Each filled row
becomes resident, and visible to updates, in order. The longest packet is a
fill of 256 rows, 513 flits.

4.3 Drain packets
-----------------

A drain packet is a header flit followed by the tile's rows in slot order,
2 x ``tile_rows`` flits. The header fields are listed below. Every header bit
not listed is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [3:0]
     - Kind, always 4 (tile)
   * - [14:8]
     - Source identifier, ``SOURCE_ID`` (section 6.1). Release 1.0 sends 0.
   * - [23:16]
     - Rows minus 1, which is ``tile_rows`` - 1
   * - [63:32]
     - Tile sequence number (section 6.2)

Drain packets leave in the order of their shrinks, and their flits are never
interleaved.

A drain packet carries the ``SOURCE_ID`` in effect at the ``clk`` edge at
which its header is formed. That edge comes at least 11 cycles after the
shrink is issued, later when the drain FIFO is full or the previous packet
is still being read. A ``SOURCE_ID`` write and a shrink travel on different
links and clocks, so their order at the ports is fixed only outside a
window, as follows.

* A packet whose tile holds rows of a fill packet whose header was sent
  after the write's header carries the value of that write or of a later
  one, unless a reset came between the write and the fill. The fill's header
  is taken after the write, the shrink waits until the tile is filled, and
  the header is formed after the shrink.
* A write whose header is sent on the fill link at or after the ``noc_clk``
  edge at which the packet's header is sent on the drain link is not carried
  by it.
* Between these bounds the packet carries the value of any write in the
  window, or the value in effect before it. Values are carried in write
  order: a packet never carries an older write's value than the packet
  before it.

The count of fill credits gives no bound here. Rule C6 leaves open the cycle
in which a credit returns, and a flit that is flushed or discarded around a
core reset also returns its credit.

4.4 Credit rules
----------------

The two links follow the same rules, with the block as the receiver on the
fill link and the sender on the drain link.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Rule
     - Statement
   * - C1
     - A sender sends a flit only while it holds a credit, and each flit
       uses one credit. At most one flit and one credit pass per cycle on
       each link.
   * - C2
     - A credit is a pulse of one ``noc_clk`` cycle. A signal that stays high
       for n cycles gives n credits.
   * - C3
     - Let R be the ``noc_clk`` edge at which a receiver's end leaves NoC
       reset. Its first credit is sampled at edge R+16 or later, and it then
       grants its whole buffer depth. For the block, R is 2 or 3 edges after
       the rise of ``noc_rst_n``.
   * - C4
     - The block's fill buffer is 64 flits deep. The credits that the block
       has granted, less the flits that it has received, never exceed 64.
   * - C5
     - The block counts every drain credit sampled at edge R+1 or later, R
       being its own release edge. A router end that keeps rule C3 sends
       none before the block's edge R+4. The block can hold up to 255
       credits, so the router's drain buffer must not be deeper than 255
       flits.
   * - C6
     - The block returns one fill credit for every flit that it receives,
       including flits that it discards (section 5). The cycle in which a
       credit returns is not specified.
   * - C7
     - Every ``fill_credit`` pulse is a credit that the router may use. The
       block never takes one back, a core reset included.

The router's end must keep rules C1 to C3 and count the block's fill credits
from its own edge R+4. No credit is then lost while the
two ends' release edges differ by up to 12 ``noc_clk`` cycles in either
order. A router end that leaves reset 12 cycles before the block sends its
first drain credit at the block's edge R+4, and a block that leaves reset 12
cycles before the router sends its first fill credit at the router's edge
R+4. A flit sent without a credit, or more than 255 drain credits held,
breaks the link and has no specified outcome.


5 Resets at the ports
=====================

The block obeys one rule at every reset: no port accepts or offers a
transfer while the logic behind it is in reset. A ``noc_rst_n`` pulse resets
the whole block. An ``rst_n`` pulse alone resets the core domain, which holds
the slots, the update link and the configuration register, and leaves the
NoC side running. Each pulse must meet the minimum length of the
Kiskadee-PSB Specification, section 3.4. The bounds in this section follow
from the two-stage synchronizers and are to be confirmed by the reset RTL.

5.1 Ports during and after a reset
----------------------------------

The table gives each port's behaviour. The NoC domain's release follows the
rise of ``noc_rst_n`` by 2 or 3 ``noc_clk`` edges. A ``fill_credit`` pulse or
a ``drain_valid`` flit that is high when ``noc_rst_n`` falls is cut short at
once, so the router's ends, which the same pin resets, must ignore both
signals from the fall.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - ``noc_rst_n`` low (alone or with ``rst_n``)
     - ``rst_n`` low alone
   * - ``upd_ready``
     - Low from no later than just after the third ``clk`` edge after
       ``noc_rst_n`` falls. Transfers accepted before it falls are lost with
       the block's state.
     - Low at once when ``rst_n`` falls
   * - ``upd_ready`` after release
     - Rises no later than 16 ``clk`` cycles after both pins are high, unless
       BIST is requested (section 8)
     - Rises no later than 16 ``clk`` cycles after ``rst_n`` rises, unless
       BIST is requested
   * - ``fill_valid``
     - Ignored
     - Flits are discarded (section 5.2), and their credits return
   * - ``fill_credit``
     - Low at once when ``noc_rst_n`` falls. After release the full depth of
       rule C4 is granted, the first credit as rule C3 allows.
     - May still pulse until the NoC side has seen the core reset, at most 8
       ``noc_clk`` cycles after ``rst_n`` falls. Then low until the release
       handshake has completed after ``rst_n`` rises, then the credits of
       every flushed or discarded flit return.
   * - ``drain_valid``, ``drain_data``
     - ``drain_valid`` low at once when ``noc_rst_n`` falls. No packet after
       release until the core sends one.
     - Flits, a new packet's header included, can still leave until the NoC
       side has seen the core reset, at most 8 ``noc_clk`` cycles after
       ``rst_n`` falls. A packet cut there stays open until the core domain
       has left reset and the release handshake has completed, after
       ``mbist_done`` when BIST runs, and is then completed to its full
       length, each remaining flit either its true data or all zeros. No
       further packet until the core sends one.
   * - ``drain_credit``
     - Ignored up to the block's release edge R and counted from edge R+1
       (rule C5). The count restarts at 0.
     - Counted as usual. The count is kept.
   * - ``mbist_done``, ``mbist_fail``
     - Low from no later than just after the fourth ``clk`` edge after
       ``noc_rst_n`` falls
     - Low from no later than just after the fourth ``clk`` edge after
       ``rst_n`` falls

5.2 Fill packets around a core reset
------------------------------------

The NoC side tracks the framing of the fill link from the headers, and
during a core reset alone it discards flits as follows:

* Flits already in the fill FIFO are flushed.
* The rest of the packet in flight when ``rst_n`` falls is discarded.
* Every packet whose header arrives before the release handshake has
  completed is discarded through its last flit, even when that flit arrives
  after the handshake.
* The first header that arrives after the handshake starts the first packet
  that the core sees.

After ``rst_n`` alone, a header that arrives 16 cycles of each clock or more
after ``rst_n`` rises, or that long after ``mbist_done`` when BIST runs, is
taken.

The router may spend every credit it holds during the reset. Every flushed
or discarded flit has its credit returned (rule C6), but only after the core
domain is out of reset and the handshake has completed.

5.3 What a reset clears
-----------------------

After ``noc_rst_n`` the block is empty. Resident tiles, accepted transfers,
both FIFOs, the credit counts and the configuration are lost, and the router's
ends, reset by the same pin, start again from rule C3. After ``rst_n`` alone
the block's contents and configuration are lost in the same way, but both
links stay consistent. The router keeps its credit count, which returns to the
full depth once the discarded flits' credits are back, and every drain packet
that it receives has its full length. In both cases ``TILE_SHIFT`` returns to
7, ``SOURCE_ID`` to 0, the tile sequence number to 0 and all four pointers to
0.

The block keeps no record of which packets or transfers survived a reset,
so the system must restart both streams after either reset. It resends the
configuration, starts its fill stream at a packet boundary, and lets the array
begin again from an empty buffer.


6 Configuration register and architectural state
================================================

6.1 Configuration register
--------------------------

The block has two configuration registers, listed below. Each is written by
a configuration packet (kind 1) and cannot be read back. Writes to other
addresses are ignored, and so are the write-data bits above each register's
field: bits [31:3] for ``TILE_SHIFT`` and bits [31:7] for ``SOURCE_ID``.
``SOURCE_ID`` is added in release 1.1. Release 1.0 ignores writes to 0x01.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``TILE_SHIFT``
     - [2:0]
     - 7
     - ``tile_rows`` = 2 to the power ``TILE_SHIFT`` (1 to 128 rows)
   * - 0x01
     - ``SOURCE_ID``
     - [6:0]
     - 0
     - Identifier of the tile among the die's 128, sent in every drain
       header (section 4.3)

A write with the current value has no effect. A write that changes the value
is held, with every later fill packet behind it, until the buffer is empty
and idle. Empty means that every allocated slot has been filled, released by
a shrink and drained, so ``free``, ``head``, ``filled`` and ``tail`` are
equal. Idle means that no issued update is still to be written back and that
every drain packet has been handed to the drain FIFO. Transfers that wait on
the update link do not delay it. Then ``TILE_SHIFT`` takes the new value and
all four pointers return to 0.

A ``SOURCE_ID`` write takes effect in the order of the fill stream, in the
cycle in which the block takes its header, once every packet ahead of it
has been taken. A fill row that waits for its slot, or a held
``TILE_SHIFT`` change, therefore delays it. It is never held for an empty
buffer, and it holds nothing behind it.

6.2 Architectural state
-----------------------

The state below determines every outcome at the ports. Only the tile
sequence number and the BIST result appear directly. The pointers show in
which transfers and packets wait, and in the contents of drain packets.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - State
     - Width
     - Reset
     - Meaning
   * - ``free``, ``head``, ``filled``, ``tail``
     - 9 each
     - 0
     - Slot pointers with a wrap bit. ``head`` to ``filled`` - 1 are the
       slots that updates can address, ``filled`` to ``tail`` - 1 wait for
       their fill, and ``tail`` to ``free`` + 255 are free.
   * - ``SOURCE_ID``
     - 7
     - 0
     - Sent in every drain header (sections 4.3 and 6.1)
   * - tile sequence number
     - 32
     - 0
     - Tiles drained since the last reset of either pin, modulo 2^32. The
       first drain packet after a reset carries 0.
   * - fill credits outstanding
     - 7
     - 0
     - Credits granted less flits received (rule C4)
   * - drain credits held
     - 8
     - 0
     - Credits received less flits sent (rule C5). Only ``noc_rst_n``
       resets it.
   * - BIST result
     - 2
     - 0
     - ``mbist_done`` and ``mbist_fail`` (section 8)


7 Requests that meet
====================

The table gives the outcome of every case in which two requests can meet on
one slot or one resource. Distances d are counted between the issues of two
updates, which equal their acceptances while the link flows freely. "Order
is free" means that the block may take either order and that the ports show
the same result either way, apart from timing.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two updates to one slot, d = 1, eight lanes
     - The sum in acceptance order. The second update is held until d = 5,
       and the link loses 4 cycles.
   * - d = 2
     - The sum in acceptance order. Held, the link loses 3 cycles.
   * - d = 3
     - The sum in acceptance order. Held, the link loses 2 cycles.
   * - d = 4
     - The sum in acceptance order. Held, the link loses 1 cycle.
   * - d = 5
     - The sum in acceptance order. Forwarded from the stage-9 register, no
       stall.
   * - d = 6
     - The sum in acceptance order. Forwarded from the copy register, no
       stall.
   * - d = 7, 8, 9 and 10
     - The sum in acceptance order. Read from the macro, no stall.
   * - Two updates to one slot, four lanes
     - The sum in acceptance order. Held for d = 2 to 5, which costs 6 - d
       cycles. Forwarded at d = 6 and 7, read from the macro from d = 8.
   * - Update to a slot allocated but not yet filled
     - Waits until the fill has written the slot, then adds to the fill
       data.
   * - Update to a slot that is not yet allocated
     - Waits until a fill packet allocates and fills it. Waits forever if
       none does.
   * - Shrink against updates still in the pipeline
     - The drain packet contains every update accepted before the shrink.
       The drain starts only after their write-backs.
   * - Update accepted after a shrink
     - Addresses the next tile, because ``head`` has moved. With
       ``upd_op`` = 2 the update is counted from ``head`` before the shrink.
   * - Shrink of a tile that is not yet fully filled, or of an empty buffer
     - Waits until the whole tile is filled
   * - Two shrinks back to back
     - The second waits until its own tile is filled
   * - Update and drain of one slot
     - Cannot meet. Updates address slots from ``head`` on, and the drain
       reads slots before ``head``.
   * - Fill and drain of one slot
     - Cannot meet. A slot is allocated to a fill only after its drain has
       read it.
   * - Drain read and update read of one bank in one cycle
     - The update reads first, and the drain read waits for a cycle in which
       no update of its bank issues, so updates to that bank in every cycle
       hold the drain until they pause. Seen at the ports only as a lower
       drain rate.
   * - Fill write and write-back of one bank at one edge
     - The write-back goes first and the fill write is delayed. Seen at the
       ports only as a lower fill rate and later credits.
   * - Fill write and drain read of one bank in one cycle
     - Both proceed (different ports and slots)
   * - Fill progress and drain progress against updates to other slots
     - Order is free
   * - Configuration write that changes ``TILE_SHIFT`` against traffic
     - Held until the buffer is empty and idle (section 6.1), with later fill
       packets behind it. Updates and shrinks that wait on the update link
       do not block it, and once it takes effect they address their slots
       from ``head`` = 0 under the new ``tile_rows``.
   * - Held configuration write against a resident tile whose shrink is
       behind a waiting update
     - The block waits forever. The array must send the shrink of every tile
       filled before a configuration write ahead of any update to a slot
       filled after it.
   * - Update sent ahead of its tile's fill, with a configuration change
       between that fill and the tiles before it
     - The block waits forever, because the held write waits for the
       resident tiles and the update waits for the fill behind the write. No
       configuration change may stand between an update sent ahead of its
       tile and that tile's fill.
   * - Fill packet that ends inside a tile, then a configuration change
     - The block waits forever, because the partial tile can never be
       shrunk. Fill packets must end on tile boundaries when a configuration
       change follows.
   * - Configuration write with the current value
     - No effect, no wait
   * - ``SOURCE_ID`` write against a shrink
     - The drain packet carries the old or the new value within the window
       of section 4.3, and order is free there
   * - ``SOURCE_ID`` write behind a held ``TILE_SHIFT`` change
     - Takes effect after the change, with the packets behind it. Drain
       packets formed meanwhile carry the old value.
   * - ``SOURCE_ID`` write against a drain packet on the link
     - The packet keeps the value that its header was formed with
   * - Two ``SOURCE_ID`` writes in a row
     - Both take effect in order. A drain packet may carry either value only
       where both lie in its window.
   * - ``SOURCE_ID`` write against a core reset
     - A write taken before the reset is lost, and one whose header arrives
       before the release handshake completes is discarded (section 5.2).
       Drain packets after the reset carry 0 until a later write takes
       effect.
   * - Fill header against a core reset
     - A packet whose header arrives before the release handshake completes
       is discarded through its last flit, with its credits returned
       (section 5.2)
   * - Drain packet against a core reset
     - Completed to its full length once the link reopens. Whether each
       remaining flit carries its data or zeros is free (section 5.1).
   * - Credit pulse against a core reset
     - Never lost (rule C7)
   * - Update transfer against ``noc_rst_n``
     - A transfer accepted before ``upd_ready`` falls is lost with the block's
       state
   * - ``mbist_start`` raised during traffic
     - Ignored. It is sampled only in the first cycle after the core domain's
       release, before any fill credit is granted.
   * - BIST after ``rst_n`` alone, with the router holding credits
     - Fill flits that arrive while BIST runs are discarded as in section
       5.2, because the release handshake completes only after
       ``mbist_done``. Their credits return after it.
   * - Reserved operation (``upd_op`` = 3)
     - No effect. Later transfers keep their order.


8 BIST at the ports
===================

``mbist_start`` is sampled once, in the first ``clk`` cycle after the core
domain leaves reset. Only that sample matters, and the pin may change freely
afterwards. The BIST itself is described in the Kiskadee-PSB Specification,
section 11. At the ports a run looks as follows:

1. While BIST runs, ``upd_ready``, ``fill_credit`` and ``drain_valid`` stay
   low. Drain credits are still counted.
2. ``mbist_done`` rises no later than 50,000 ``clk`` cycles after the sample
   cycle. ``mbist_fail`` rises in the same cycle if any macro failed.
3. Both stay high until the next reset of either pin.
4. The block then runs normally, as it would after the reset without BIST.
   It grants or returns its fill credits (section 5.1) and raises
   ``upd_ready`` no later than 16 ``clk`` cycles after ``mbist_done``. The
   buffer is empty.

The results read as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - ``mbist_done``
     - ``mbist_fail``
     - Meaning
   * - 0
     - 0
     - BIST not requested, or still running
   * - 1
     - 0
     - Every macro passed
   * - 1
     - 1
     - At least one macro failed
   * - 0
     - 1
     - Never occurs

If ``mbist_start`` is low at the sample, both outputs stay low until the next
reset.
