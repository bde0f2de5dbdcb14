Interface of giglio-pfc
=======================

This document gives what is seen at the ports and registers of ``giglio_pfc`` and of its
partition ``pfc_channel``, fully enough to build a testbench from. The reference model
(``model/pfc_model.py``) is the executable form of the rules below, and the two must agree.

Top-level ports
---------------

Every port is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. ``N`` is 0 to 3.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - use
   * - north
     - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - \-
     - core clock (938 ps) and its reset
   * - north
     - ``cu_valid``, ``cu_data``, ``cu_ready``
     - in, in, out
     - 1, 128, 1
     - ``core_clk``
     - coding-unit records from the parser
   * - north
     - ``mc_valid``, ``mc_error``, ``mc_samples``, ``mc_end``, ``mc_ready``
     - out, out, out, out, in
     - 4, 4, 640, 1, 1
     - ``core_clk``
     - sample groups to motion compensation
   * - south
     - ``chN_rx_clk``, ``chN_rx_rst_n``, ``chN_rx_lane``
     - in
     - 1, 1, 154
     - ``chN_rx_clk``
     - return link of channel N
   * - south
     - ``chN_txc``, ``chN_tx_lane``
     - out
     - 1, 49
     - ``chN_txc``
     - request link of channel N
   * - west
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
       ``apb_irq``
     - 
     - 12 address, 32 data
     - ``apb_clk``
     - register slave (APB3) and interrupt
   * - west
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 40, 40
     - ``scan_clk``
     - scan test

All transfers on ``cu_`` and ``mc_`` follow valid/ready rules: a transfer happens on a rising
edge of ``core_clk`` at which both valid and ready are high, and a source that has raised valid
holds it and its data until the transfer.

Records
-------

A record describes one coding unit (CU). Positions are in luma samples and motion vectors
in 1/16 luma sample.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [12:0]
     - ``x``
     - CU left edge
   * - [25:13]
     - ``y``
     - CU top edge
   * - [28:26]
     - ``log2_width``
     - 2 to 7 (4 to 128 samples)
   * - [31:29]
     - ``log2_height``
     - 2 to 7
   * - [32]
     - ``use_l0``
     - list 0 predicts
   * - [33]
     - ``use_l1``
     - list 1 predicts
   * - [36:34]
     - ``ref_pic_l0``
     - reference picture table entry, 0 to 7
   * - [39:37]
     - ``ref_pic_l1``
     - 
   * - [57:40], [75:58]
     - ``mv_l0_x``, ``mv_l0_y``
     - signed, two's complement
   * - [93:76], [111:94]
     - ``mv_l1_x``, ``mv_l1_y``
     - signed
   * - [127:112]
     - reserved
     - must be 0

A record with ``log2_width`` or ``log2_height`` below 2, or with a reserved bit set, is a record
error. It is taken at the port like any other record and gives no blocks. It is counted in
``RECORD_ERRORS``, and raises ``IRQ_STATUS.RECORD_ERROR``, when the mapper reaches it, which can be
hundreds of cycles after its transfer. A record with neither list in use (an intra CU) is accepted
and gives no blocks. The parser guarantees that the CU lies inside the picture and that ``x`` and
``y`` are multiples of the CU size; the block does not check either.

Blocks and tiles
----------------

A CU is cut into sub-blocks of ``sbw x sbh`` with ``sbw = min(width, 16)`` and
``sbh = min(height, 16)``, taken in raster order inside the CU. Each sub-block gives, in this
order, an L0 luma block and an L0 chroma block (when ``use_l0``) and then an L1 luma block and
an L1 chroma block (when ``use_l1``). Blocks are numbered from 0 after a core reset, modulo 256.

A tile is 8 x 8 samples of one plane. The chroma plane holds Cb and Cr interleaved, so it is as
wide as the luma plane in samples and half as high. For picture ``p`` of the reference picture
table, tile ``(row, column)`` of a plane has the address ``base + row * stride + column``, with
the plane's base and the picture's stride in tiles, both multiples of four. The channel of a
tile is its address modulo 4.

The reference region of a block is its area moved by the integer part of the motion vector and
widened by the interpolation margin, then clamped to the plane. With ``(bx, by)`` the sub-block's
position, ``>>>`` an arithmetic shift and clamping per coordinate:

.. list-table::
   :header-rows: 1

   * - plane
     - integer vector
     - first and last sample column
     - first and last sample row
     - clamp to
   * - luma
     - ``mv >>> 4``
     - ``bx + mvx - 3`` to ``bx + mvx + sbw + 3``
     - ``by + mvy - 3`` to ``by + mvy + sbh + 3``
     - ``[0, width - 1]``, ``[0, height - 1]``
   * - chroma
     - ``mv >>> 5``
     - pairs ``bx/2 + mvx - 1`` to ``bx/2 + mvx + sbw/2 + 1``
     - ``by/2 + mvy - 1`` to ``by/2 + mvy + sbh/2 + 1``
     - pairs ``[0, width/2 - 1]``, rows ``[0, height/2 - 1]``

For chroma the pair range ``[p0, p1]`` covers sample columns ``2 p0`` to ``2 p1 + 1``. The tile
columns of a block are those of its first and last sample column divided by 8, and likewise
the rows. A block therefore covers one to four tile columns, one to four tile rows for luma and
one to three for chroma, and each channel holds at most one of its columns.

For example, a 16 x 16 L0 luma block at (16, 16) with a zero vector covers samples 13 to 35 in
both directions, so tile columns and rows 1 to 4. Its column 4 falls in channel 0, columns 1 to
3 in channels 1 to 3.

MC port
-------

MC lane N carries the groups of the tiles in channel N. A group is 4 x 4 samples of 10 bits, in
``mc_samples[160 N + 10 i +: 10]`` for sample ``i`` in raster order. Blocks leave in block order.
Within a block, lane N sends, for each tile row from top to bottom of its one column, the four
groups of that tile in the order top-left, top-right, bottom-left, bottom-right. A lane with no
column in the block sends nothing for it.

A beat is taken at each rising edge with ``mc_ready`` high. ``mc_valid[N]`` says that lane N's
group is in the beat. ``mc_end`` marks the beat that completes the current block on every lane,
and the next block's groups can come in the very next beat. ``mc_end`` can come with
``mc_valid`` all low, when the last lane to finish had no tile in the block. While ``mc_ready``
is low every ``mc_`` output holds its value, including in the beat that carries ``mc_end``.
``mc_error[N]`` flags a group whose tile was poisoned on the link, timed out, or whose header
was malformed; the lane's samples are then 0.

Requests can meet on one resource in the following cases, with the outcomes given:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the same tile named by two blocks close together
     - the second use hits the recent list and shares the slot. Samples are the same either
       way, so the port shows no difference.
   * - a hit on a slot whose count falls to zero in the same cycle
     - the hit wins: the count stays at one and the slot stays live.
   * - a tile used by more than 15 blocks in flight
     - the sixteenth use takes a new slot and fetches again, and the recent-list entry then
       names the new slot. Samples are the same.
   * - a fetch and an emit of one slot
     - the emit waits until the fetch has been accepted by the partition and the slot has
       landed.
   * - beats of one slot interleaved with beats of others
     - allowed in any order. A slot lands when all four of its beats have arrived.
   * - two fetches with neighbouring channel-local addresses
     - merged into one paired request, with the oldest unpaired fetch when several qualify.
       Counted in rising edges of ``core_clk``, a fetch taken at the partition's fetch port at
       least six edges before the first edge at which the earlier, unpaired request is sampled
       on ``tx_lane`` is merged into it, and one taken later is not. A paired request waits for
       the full pacing credit, so a merged fetch is in fact always taken at least ten edges
       before its request is sampled. A link reset that holds a request after it has left the
       queue delays it further without merging. The order of the returns is free.
   * - an APB write to a configuration register while ``CTRL.ENABLE`` is 1
     - refused with ``pslverr`` = 1. The register keeps its value.
   * - ``mc_ready`` low in the cycle a block retires
     - the beat with ``mc_end`` holds until ``mc_ready`` is high. The block retires then.

Latency
-------

For a block whose tiles all come back while the pipeline is otherwise idle, the first samples
of the block reach the ``mc_`` port at most 14 core cycles after the completion of its last tile
leaves the completion FIFO inside the partition. Measured at the pins, the crossing adds at most
6 core cycles plus one ``rx_clk`` period: capture on the falling edge, one register stage, the
decode stage, the slot write and FIFO push, and the two-flop synchronizer. The testbench checks
20 core cycles from the ``rx_clk`` edge that presents the block's last beat.

Return link
-----------

Each return link carries one 16-byte beat per ``rx_clk`` cycle. The memory side launches the
lanes on the rising edge of ``chN_rx_clk``, each within 80 ps of the edge at the pin, and the
block captures them on the falling edge. The duty cycle of ``chN_rx_clk`` at the pin is 47% to
53%. An idle link sends all zeros. ``chN_rx_clk`` runs continuously, also while the link is
idle, because the return path needs three more rising edges after the one that launches a
tile's last beat to land the tile, and a link reset is released on that clock.

.. list-table::
   :header-rows: 1

   * - lanes
     - field
   * - [153]
     - valid
   * - [152]
     - epoch
   * - [151:146]
     - slot
   * - [145:144]
     - beat (0 to 3)
   * - [143:16]
     - data[127:0]
   * - [15:8]
     - check bits of code B
   * - [7:0]
     - check bits of code A

Code A is a Hsiao SEC-DED code over 74 bits, data[63:0] as bits 0 to 63 and lanes [153:144]
as bits 64 to 73. Code B covers data[127:64] as bits 0 to 63. In both, data bit ``j`` has the
column value ``col[j]``, the ``j``-th 8-bit value of odd weight of at least three in increasing
order (7, 11, 13, 14, 19, 21, 22, 25, ...). Check bit ``i`` is the XOR of the data bits whose
column has bit ``i`` set. A syndrome equal to a column corrects that bit, a syndrome of weight one
is a flipped check bit, and any other nonzero syndrome is uncorrectable. The memory side reports
an uncorrectable read by inverting check bits 15 and 14.

.. list-table::
   :header-rows: 1

   * - beat received
     - effect
   * - clean or corrected, valid, current epoch
     - written
   * - uncorrectable in code A
     - dropped, whatever its valid and epoch lanes show, counted in ``DROPPED`` and raises
       ``IRQ_STATUS.DROP[N]``. Its slot ends by the timeout.
   * - uncorrectable in code B only
     - written. When the tile's four beats are in, its slot lands poisoned if its request is
       still outstanding, and the tile counts in ``POISONED`` either way.
   * - valid = 0 or an old epoch
     - ignored.

A taken beat in which either code corrected a bit, check bits included, counts in
``CORRECTED``, also when code B then poisons its slot. Beats with valid 0 or an old epoch never
count there. While the link is in reset the return path takes no beat and counts none.

Beat ``b`` of slot ``s`` holds words ``2b`` and ``2b + 1`` of the tile, as data[63:0] and
data[127:64]. The beats of a tile can come in any order and interleaved with other tiles.

Request link
------------

The request lanes are launched by ``core_clk`` and forwarded with ``chN_txc``. Each lane changes
within 35 ps of ``chN_txc`` at the pins. At most one request leaves per cycle, and on average at
most one tile every four cycles, because the return link can only bring one tile back in four.

.. list-table::
   :header-rows: 1

   * - lanes
     - field
   * - [48]
     - valid
   * - [47]
     - epoch
   * - [46]
     - pair
   * - [45:40]
     - first slot
   * - [39:34]
     - second slot (0 when not paired)
   * - [33:2]
     - channel-local tile address (tile address [33:2]), the lower one when paired
   * - [1]
     - even parity over [48:25]
   * - [0]
     - even parity over [24:2]

The memory side answers a request with four beats for the first slot's tile and, when paired,
four for the second slot's tile at the next channel-local address, all with the request's epoch.
It accepts every request, and drops one with a parity error. The pacing is a credit of 0 to 8,
8 after reset, one more each cycle: a single request needs and takes 4, a paired one 8. The
credit is empty while a link reset is seen, so a request held by the reset leaves first on
release and the next one follows at least four cycles later. Two fetches pair only when the
lower address plus one is the higher without wrapping, so addresses 0xFFFFFFFF and 0 never
pair.

Tile format
-----------

A tile is 512 bits in eight 64-bit words, bit 0 being bit 0 of word 0. Bits [63:0] hold four
16-bit group headers, group ``g`` (0 top-left, 1 top-right, 2 bottom-left, 3 bottom-right) at
``[16 g +: 16]`` with the base in bits [9:0] and the residual width ``k`` in bits [13:10]. The
residuals follow from bit 64, group after group, each group holding 16 residuals of ``k`` bits,
LSB first. Sample ``i`` of a group is ``(base + residual i) mod 1024``. A tile with a width above
10, or with ``64 + 16 (k0 + k1 + k2 + k3)`` above 512, overruns. Its four groups leave with
``mc_error`` set, and the use counts in ``OVERRUNS``.

Slot life and errors
--------------------

A slot whose tile has not come back lands poisoned at the fifth quarter boundary counted from the
cycle its request left, a quarter being ``SLOT_TIMEOUT`` / 4 core cycles rounded up. For a multiple
of four that is between ``SLOT_TIMEOUT`` and 1.25 times it after the request. The slot is counted in
``TIMEOUTS``, raises ``IRQ_STATUS.TIMEOUT[N]`` and is held out of use until the link's next reset,
because a late beat for it could still arrive in the same epoch. When eight slots of one link are
held out, ``IRQ_STATUS.WITHHELD[N]`` is raised. Software must then reset that link
(``chN_rx_rst_n``), because the link can run out of slots and stop.

A ``SLOT_TIMEOUT`` captured while slots are outstanding (see Registers) takes effect at the end
of the current quarter when it is higher. When it is lower it takes effect within a few cycles
of its capture, and the current quarter ends at most one new quarter later. Such a slot lands
between the lower of the two values and 1.25 times the higher after its request left.

A tile that lands poisoned is dropped from the recent list at once, so a later block fetches it
again. Blocks that already share the slot receive its groups with ``mc_error``.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain.
No port of ``giglio_pfc`` accepts a transfer, and no output presents one, while the logic behind
it is in reset. The partition's own outputs go idle at the first ``core_clk`` edge of the reset
(see Partition ports).

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - first cycle after release
   * - ``core_rst_n``
     - all core logic of both levels and every return path are reset, counters are cleared and
       the core is disabled until it sees ``CTRL.ENABLE`` again, when it captures the
       configuration anew. ``cu_ready``, ``mc_valid``, ``mc_end`` and request
       valid stay low. The memory side must be reset with it, so no return for an earlier
       request arrives later. It counts no link reset and raises no ``LINK_RESET`` interrupt.
     - ``cu_ready`` rises once ``CTRL.ENABLE`` has been seen again, a few cycles after the
       release. A record offered then is taken and processed like any other.
   * - ``chN_rx_rst_n``
     - the memory side's end of that link is reset with it and drops its outstanding requests.
       The return path ignores beats, the link's epoch changes, every slot whose request was sent
       and has not landed lands poisoned, and queued fetches wait. The event is counted in
       ``LINK_RESETS`` and raises ``IRQ_STATUS.LINK_RESET[N]``. Held-out slots are released.
     - the return path takes beats again from the one launched on the fifth rising edge of
       ``chN_rx_clk`` after the release, and then only those with the new epoch. Beats launched
       on the first four edges are ignored whatever their valid, epoch and check bits, and count
       nowhere. Queued requests leave with the new epoch once the core side has seen the release.
   * - ``apb_rst_n``
     - the registers return to their reset values and ``apb_pready`` stays low. Because
       ``CTRL.ENABLE`` reads 0 again, the core stops taking new records, and blocks in flight
       finish with the configuration captured at enable. The counters keep their values.
     - a transfer can start in the first cycle. It completes after the wait states given under
       Registers.

After a link reset the return path opens again through a handshake with the core side. Its reset
synchronizer takes the release at the first two rising edges of ``chN_rx_clk``. The core side's
hold of its end of the completion FIFO, which is in place after a reset of at least four
``core_clk`` cycles, then crosses a two-flop synchronizer at the third and fourth edges and is
registered once more at the fifth, so that the new epoch, which changes with the hold, has crossed
as well. The path opens at the sixth edge, the same edge at which the beat launched at the fifth
edge, captured on the falling edge between them, enters the decode stage. A release close to an
edge can be taken one edge later, and every later step then moves with it. After a shorter reset
the core side may not yet hold its end at the release, and the first beat taken can then come up to
two edges later.

Registers
---------

The registers sit on ``apb_clk``. Every register transfer completes without wait states, except a
counter read and a transfer that starts as ``apb_rst_n`` is released. Counted from the first rising
edge of ``apb_clk`` that samples ``apb_rst_n`` high, a transfer whose setup phase ends at that
edge waits two cycles, and one whose setup phase ends at the next edge waits one. Addresses are
byte offsets of 32-bit words.

A counter read has three wait states, so with its setup phase it takes five ``apb_clk`` cycles. Its
request crosses to ``core_clk``, the core side takes a snapshot of the counter and raises an
acknowledge within six ``core_clk`` cycles of the request (5.6 ns), and the acknowledge crosses
back through a two-flop synchronizer before the response is registered. At the rated clocks the
core side's part ends before the first wait state, whatever the phase of the two clocks, so the
count does not vary. A counter read whose setup phase follows directly on the end of another
counter read waits one cycle more, because the previous acknowledge has to fall first.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - [0] CORE_ENABLED, [1] CORE_IN_RESET
   * - 0x008
     - ``PICTURE_SIZE``
     - RW, refused while enabled
     - 0
     - [12:0] WIDTH, [28:16] HEIGHT, luma samples, multiples of 8
   * - 0x00C
     - ``SLOT_TIMEOUT``
     - RW, refused while enabled
     - 4096
     - [15:0] core cycles, 0 counts as 65536
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [3:0] LINK_RESET, [7:4] TIMEOUT, [11:8] DROP, [15:12] WITHHELD, bit N of each for channel N,
       [16] RECORD_ERROR
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``. ``apb_irq`` is high while any enabled status bit is set.
   * - 0x100 + 16 p
     - ``LUMA_BASE[p]``
     - RW, refused while enabled
     - 0
     - [31:0] tile address [33:2] of picture p's luma plane, p = 0 to 7
   * - 0x104 + 16 p
     - ``CHROMA_BASE[p]``
     - RW, refused while enabled
     - 0
     - [31:0] tile address [33:2] of the chroma plane
   * - 0x108 + 16 p
     - ``STRIDE[p]``
     - RW, refused while enabled
     - 0
     - [15:2] stride in tiles, [1:0] read as 0
   * - 0x200 + 4 k
     - ``COUNTER[k]``
     - RO
     - 0 at core reset
     - 32-bit counters, wrapping, listed below

An access to any other address completes with ``pslverr`` = 1, and a read returns 0. A write to
``STATUS`` or a counter completes with ``pslverr`` = 1. Bits outside the listed fields read as 0
and ignore writes. A counter read while the core is in reset completes with ``pslverr`` = 1 and
data 0. Interrupt events that come close together on one bit are merged.

.. list-table::
   :header-rows: 1

   * - k
     - counter
     - counts
   * - 0
     - ``RECORDS``
     - records taken at the port, record errors included
   * - 1
     - ``BLOCKS``
     - blocks retired at the MC port
   * - 2
     - ``TILE_USES``
     - tiles named by blocks
   * - 3
     - ``HITS``
     - tile uses served by the recent list
   * - 4
     - ``RECORD_ERRORS``
     - records with a field error
   * - 8 + 8 N
     - ``REQUESTS[N]``
     - requests sent on link N
   * - 9 + 8 N
     - ``PAIRS[N]``
     - of them paired
   * - 10 + 8 N
     - ``LINK_RESETS[N]``
     - resets of link N
   * - 11 + 8 N
     - ``TIMEOUTS[N]``
     - slots timed out
   * - 12 + 8 N
     - ``DROPPED[N]``
     - beats dropped for code A
   * - 13 + 8 N
     - ``CORRECTED[N]``
     - beats corrected
   * - 14 + 8 N
     - ``POISONED[N]``
     - tiles whose four taken beats include one uncorrectable in code B, one count a tile. A
       tile counts also when its slot is no longer outstanding and does not land, as when the
       late beats of a timed-out slot complete it.
   * - 15 + 8 N
     - ``OVERRUNS[N]``
     - tile uses whose header overran, one for each block that reads the tile, poisoned tiles
       not included

Enable and configuration capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL.ENABLE`` reaches the core through a two-flop synchronizer on ``core_clk``. Once the core
sees it set, it waits until the record intake and every mapper stage are empty. At that edge it
captures ``PICTURE_SIZE``, ``SLOT_TIMEOUT`` and the picture table and becomes enabled, and
``cu_ready`` rises one edge later. Records taken after the capture are mapped with the new
configuration. Every record taken before it is mapped entirely with the configuration captured
before, also when an APB reset came in between. Configuration writes are refused while
``CTRL.ENABLE`` is 1, so the values captured are those written before the enable.

The delays below count rising edges of ``core_clk`` after the ``apb_clk`` edge that completes
the write of ``CTRL.ENABLE``. With the mapper empty, the synchronizer takes the new value at the
first edge, the core captures and is enabled at the third, and ``cu_ready`` rises after the
fourth, so the first record can be taken at the fifth. The clocks are asynchronous, so the
synchronizer can take the value one edge later, and every later step then moves with it. Records
taken before that are still in the mapper hold the capture back until the mapper is empty, and
the mapper stalls while a lane has no free slot or 256 blocks are in flight.

``STATUS.CORE_ENABLED`` follows the core's enable through a two-flop synchronizer on
``apb_clk``. It changes at the second ``apb_clk`` edge after the enable changes, or the third
when the synchronizer takes it one edge later, and a read returns the new value when its setup
phase ends at a later edge. With the mapper empty the core is enabled within 4 ns of the write,
inside the same APB cycle, so a read whose setup phase ends at the third ``apb_clk`` edge after
the write completes returns 1, and one that ends at the first or second returns 0.

Writing ``CTRL.ENABLE`` = 0 disables the core at the third ``core_clk`` edge, counted as above,
and ``cu_ready`` falls after the fourth, so a record can still be taken at the fourth edge.
Records already taken are mapped with the configuration they were taken under, and their blocks
are delivered as usual. ``STATUS.CORE_ENABLED`` falls with the same delays as it rises.

Partition ports
---------------

``pfc_channel`` has the link ports of one channel on its south edge, without the ``chN_``
prefix, and on its north edge the ports below. All of them are on ``core_clk`` and registered on
both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - clocks, reset and test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the partition's scan chains
   * - ``timeout_cycles``
     - in
     - 16
     - ``SLOT_TIMEOUT`` as captured by the core
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_tile``, ``fetch_slot``
     - in, out, in, in
     - 1, 1, 34, 6
     - fetch of a tile into a slot
   * - ``emit_valid``, ``emit_ready``, ``emit_slot``, ``emit_block``, ``emit_empty``,
       ``emit_last``
     - in, out, in, in, in, in
     - 1, 1, 6, 8, 1, 1
     - tiles to send up, in block order
   * - ``read_valid``, ``read_slot``
     - out
     - 1, 6
     - a slot has been read for one block
   * - ``poison_valid``, ``poison_slot``, ``poison_withhold``
     - out
     - 1, 6, 1
     - a slot landed poisoned, and whether it is held out
   * - ``link_reset``
     - out
     - 1
     - the link was reset
   * - ``group_valid``, ``group_data``, ``group_last``, ``group_error``, ``group_block``,
       ``group_marker``, ``group_credit``
     - out, out, out, out, out, out, in
     - 1, 160, 1, 1, 8, 1, 1
     - groups to the top, with a credit returned for each freed output FIFO entry
   * - ``status_request``, ``status_pair``, ``status_timeout``, ``status_poisoned``,
       ``status_overrun``, ``status_corrected``, ``status_dropped``
     - out
     - 1 to 2
     - counter events

The group stream carries one entry a cycle, marked by ``group_valid``. An empty emit gives one
entry with ``group_valid``, ``group_marker`` and ``group_last`` set and its block number, and
takes a credit like a group. The partition starts with eight credits and gets one back for each
cycle with ``group_credit`` high.

The partition's outputs are registered with a synchronous reset, so they are idle from the first
``core_clk`` edge after ``core_rst_n`` falls. The request lanes (``tx_lane``) are gated with the
reset and go idle at once. This is harmless inside the top, whose own ports go idle at once.
