giglio-pfc specification
========================

giglio-pfc is the reference prefetch and reorder cache of an 8K VVC decoder. The parser runs
about two CTUs ahead of motion compensation (MC) and sends one record per coding unit. The block
turns each record into reference blocks, works out the 64-byte tiles that each block will read,
fetches the ones it has not fetched recently over four LPDDR5X channel links, decodes them, and
hands the samples to MC in block order, up to four 4x4 groups a cycle. The SoC has one copy.

The ports, lane maps, register map and everything seen at them are in the interface
specification. This document describes how the block works inside, and derives its main sizes,
clocks, floorplan and margins.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``giglio_pfc``
   * - channel partition, hardened, four instances ``u_channel0`` to ``u_channel3``
     - ``pfc_channel``
   * - modes
     - ``func``, ``shift``
   * - top clocks
     - ``core_clk``, ``ch0_rx_clk`` to ``ch3_rx_clk``, ``ch0_txc`` to ``ch3_txc`` (generated),
       ``apb_clk``, ``scan_clk``
   * - partition clocks
     - ``core_clk``, ``rx_clk``, ``txc`` (generated), ``scan_clk``
   * - sizing parameter
     - ``REQ_QUEUE_DEPTH`` in ``pfc_channel``, 29 (20 to 40 accepted)

Data flow
---------

A record enters through a skid buffer. The mapper cuts the CU into sub-blocks of at most 16 x 16
luma samples, and each sub-block into one luma and one chroma block per list in use. For each
block it computes the clamped reference region and sends it to the four lane slices one tile row
a cycle. A row holds at most one tile per lane, because the four columns of a region fall in
four different channels.

Each lane slice looks its tile up in its bank of the recent list. A hit adds one to the slot's
reference count and fetches nothing. A miss takes a free slot of the lane and sends a fetch to
its partition. When the block's last row has passed, the lane writes the block's descriptor
(its slots in row order and their count) into its descriptor memory at the block's number. The
emit issue reads descriptors back in block order and sends one emit per tile, or one empty emit
when the lane has no tile in the block.

The partition queues fetches, merges neighbours into paired requests and paces them onto the
request link. The memory side returns four beats per tile. The return path corrects each beat,
writes it into the slot memory and, when a slot has all four beats, pushes a completion across
to the core clock. The emit queue waits for its head slot to land, reads the tile (two 256-bit
reads over the four slot macros), decodes it into four groups at one group a cycle and sends
them up with the block number. After the reads it sends a read notice, which makes the lane
decrement the slot's count. A slot whose count falls to zero is free again.

The merge holds eight groups per lane. A lane presents its head group only when it belongs to
the head block. The head tracker retires the head block in the cycle in which its last group
leaves on every lane.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - job
   * - record intake
     - ``pfc_record_intake``
     - top
     - skid buffer on the ``cu_`` port
   * - mapper
     - ``pfc_mapper``
     - top
     - record to blocks, block to tile rows, 256-block stall
   * - lane slice (x4)
     - ``pfc_lane_slice``
     - top
     - recent-list bank, slot allocator and counts, descriptors, emit issue
   * - merge
     - ``pfc_merge``
     - top
     - output FIFOs, head tracker, ``mc_`` port stage
   * - registers
     - ``pfc_registers``
     - top
     - APB slave, picture table, counters, interrupt
   * - request path
     - ``pfc_request_path``
     - partition
     - request queue, coalescing, pacing, launch flops
   * - return link
     - ``pfc_return_link``
     - partition, ``rx_clk`` up to the completion FIFO
     - capture, SEC-DED, slot write, beat masks, completion FIFO, link reset control
   * - slot manager
     - ``pfc_slot_manager``
     - partition
     - landed, poisoned and timeout state, poison notices
   * - emit queue
     - ``pfc_emit_queue``
     - partition
     - emits in order, slot reads, read notices, markers
   * - decompressor
     - ``pfc_decompressor``
     - partition
     - one group a cycle

The units are standard-cell logic and are placed by the placer. The section Floorplan gives what
the scripts fix: the partitions, the macros, the pins and the cells of the link ports.

Recent list and slots
---------------------

The recent list has 32 entries, eight per lane. A tile can only be in its own channel's bank,
so each lane compares one tile a cycle against eight entries. An entry maps a channel-local tile
address to a live slot of the lane. Each lane has 64 slots with a 4-bit reference count.

The lookup, allocate and update steps form a short pipeline, and a row in the lookup stage sees
the table changes made by the row ahead of it. We settled these cases in the specification
before writing the RTL, and the pipeline model checks them:

- A hit and a read notice on one slot in one cycle leave the count unchanged, so the hit keeps
  the slot alive.
- A match whose count is 15 is not a hit. The tile takes a new slot, and the matching entry is
  overwritten with it, so the bank never holds two entries for one tile.
- A slot whose count falls to zero is freed, and every entry naming it is cleared at once, so a
  reallocated slot can never be hit through its old entry.
- A poison notice clears the entries naming the slot, so later blocks fetch the tile again.
- Otherwise a miss replaces the entry at the bank's round-robin pointer.

A lane tells the mapper it is ready while it has at least seven free slots and room in its
fetch FIFO. The mapper issues a row one cycle after it sees every lane ready, so the reserve
covers the rows already on their way and the allocations still in the lane's pipeline. The emit issue sends the emits of a
block only after every fetch that the lane issued up to and including that block has been
accepted by the partition. This matters because the partition clears a slot's landed bit when it
accepts the slot's fetch, and a hit can name a slot whose fetch is still on its way.

Blocks in flight are counted from the mapper's first row of a block to its retirement at the MC
port. The mapper stalls at 256, the size of the descriptor ring. A CTU of 8x8 bi-predicted CUs
gives 1024 blocks, and with every tile hitting the mapper would otherwise lap the ring.

Partition request path
----------------------

The request queue holds ``REQ_QUEUE_DEPTH`` fetches in arrival order. The depth was 32 in the
plan and moves the partition's size most, at about 140 cells an entry. At the first synthesis,
29 entries gave 24,057 logic cells, the nearest to the planned 24,000, so the depth is 29. A new fetch whose
channel-local address is one more or one less than a queued, unpaired entry is merged into the
oldest such entry, which becomes a paired request for the two tiles. The return link can bring
back one tile every four cycles, so the pacing allows one tile every four cycles on average. The
queue holds the burst from the mapper and gives neighbours time to pair. Neighbours in one
channel are tiles four columns apart, which is what two horizontally adjacent 16 x 16 blocks
fetch.

A fetch taken at the port spends its first cycle in the port register, where its two neighbour
addresses are formed, and its second in the increment stage, whose neighbours are compared with
every entry. In the third cycle the insert stage merges it or appends it. An entry that leaves
the queue in a cycle is on the request lanes two cycles later, through the request stage and the
launch flops. A fetch therefore merges only into an entry that has not left by its insert cycle,
which the interface specification states as a window at the ports (section MC port).

Partition return path
---------------------

The 154 lanes are captured on the falling edge of ``rx_clk``, half a cycle after the memory side
launches them, by a block of flops of their own. The next stages correct codes A and B, check
valid and epoch, write the beat into two of the four slot macros and set its bit in the slot's
beat mask. When the mask is full the completion, with the slot's poisoned flag, goes into an
eight-entry FIFO with Gray-coded pointers. The core side takes each completion as soon as it is
visible, lands the slot and compares it with the emit queue's head in the same cycle.

A slot is in one of three states in the core domain: idle (landed or never used), queued (its
fetch is in the request queue) or sent. Only a sent slot can land. A completion for a slot that
is not sent lands nothing, which happens only when the late beats of a timed-out slot complete
its tile. ``POISONED`` is counted from every completion that leaves the FIFO with the poisoned
flag, so such a tile still counts there when one of its beats was uncorrectable in code B.

Link reset
----------

A reset of one return link alone is the hard case. The memory side's end of the link is reset
with it (an integration rule) and forgets its outstanding requests, but beats already on the
wire can still arrive. We handle it in this order:

1. The rx domain enters reset at once and stops taking beats.
2. When the core side sees the return path out of service, it toggles the link's epoch, holds
   its end of the completion FIFO, stops sending requests, lands every sent slot as poisoned
   (with a poison notice each) and tells the top, which releases the lane's withheld slots.
3. The rx reset clears the beat masks. The return path clears its FIFO write pointer and its
   error count crossings only after it has seen the core's hold for two cycles, so the new epoch
   has crossed too. Only then does it take beats again, and only beats with the new epoch.
4. The core side releases its end of the FIFO and resumes the queued requests, with the new
   epoch, once it sees the return path back in service.

Both FIFO pointers are therefore zero together, no beat is taken before the epoch has changed,
and the first returns of the new epoch always find the path open. The pacing credit is empty
while the link is in reset, so the requests that resume keep the pace.

Timeout
-------

A sent slot that has not landed after ``SLOT_TIMEOUT`` core cycles (4096 after reset) lands
poisoned. The timer ticks every quarter of the timeout, rounded up to whole cycles, and each
slot keeps a small age, so the slot lands between 1 and 1.25 times the timeout after its request
left, plus the rounding of the quarter. A new, lower timeout restarts the current quarter at once,
so it takes effect within a few cycles of its capture. A timed-out slot stays
out of the free pool until the link's next reset, because a late beat in the same epoch could
still write it. When eight slots of one link are held out, the interrupt asks software to reset
the link.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - clocks
   * - ``fakeregfile_128x64``
     - 4 per partition, 16
     - slot store, 64 slots of 512 bits
     - write ``rx_clk``, read ``core_clk``
   * - ``fakeram_256x64``
     - 4 in the top
     - block descriptors, one per lane
     - ``core_clk``

Beat ``b`` of slot ``s`` goes to banks 0 and 1 for even beats and banks 2 and 3 for odd beats,
at address ``2s`` for beats 0 and 1 and ``2s + 1`` for beats 2 and 3. A tile is read only after
its completion has crossed, so a slot is never read and written in the same cycle. The wrappers
``pfc_slot_ram`` and ``pfc_desc_ram`` hold the macros, and ``rtl/models/`` holds our own
simulation models of them, because the kit's models are missing or have other ports. The kit
gives typical timing only for these macros, so their paths carry a 10% derate and every figure
that depends on them is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - sinks
     - insertion at SS
     - skew
   * - ``core_clk``
     - 938 ps
     - core logic of both levels, slot macro read ports, descriptor macros
     - 595 ps at every sink
     - 100 ps across levels
   * - ``chN_rx_clk``
     - 938 ps
     - capture flops (falling edge), return path, slot macro write ports
     - 350 ps
     - 80 ps
   * - ``chN_txc``
     - 938 ps
     - forwarded from the partition's core tree
     - 
     - lanes within 35 ps at the pins
   * - ``apb_clk``
     - 10 ns
     - registers
     - 
     - 
   * - ``scan_clk``
     - 10 ns
     - every register in ``shift``
     - 
     - 

Setup uncertainty is 3% of the period (28.2 ps at 938 ps, 300 ps at 10 ns) and hold uncertainty
8 ps. We hold every ``core_clk`` sink between 545 and 645 ps and every ``rx_clk`` sink between
310 and 390 ps at SS. Registers on port paths sit on balanced branches of their own within 25 ps
of their clock's mean arrival, because sign-off allows them 5% of the period, which is 46.9 ps.

``core_clk`` enters at the centre of the north edge. The top runs it through its test mux to a
trunk along the strip, with taps to its own leaves and to each partition's ``core_clk`` pin at
the centre of the partition's north edge. Each partition builds its own tree, and the top
balances its pins to 595 ps less the partition's own insertion. ``rx_clk`` enters beside its
lanes and stays inside its partition.

Return link window
~~~~~~~~~~~~~~~~~~

The memory side launches each lane within 80 ps of the rising edge at the pin, and we capture
on the falling edge. With a 50% duty cycle the data is stable for 469 - 80 = 389 ps on each side
of the capture edge at the pin. The duty cycle at the pin can be 47% to 53%, which moves the
falling edge by up to 28 ps either way, so the constraints widen the input window to 108 ps on
both sides and leave 361 ps. The capture flops see the clock 350 ps after the pin, so for hold
the data path from the pin must be slower than the clock path by the difference. A clock path of
350 ps and a 361 ps hold window leave about 11 ps before the flop's own hold time and the 8 ps
uncertainty, so each lane needs a few tens of ps of data delay, which the setup side can easily
give. The capture flops sit as a block at least three rows deep behind their pins on a balanced
sub-tree, so that clock minus data arrival spreads by at most 40 ps across the 154 flops.

Request link window
~~~~~~~~~~~~~~~~~~~

``txc`` leaves from the same leaf buffer as the 49 launch flops, through a buffer sized to match
their clock-to-output delay. The lanes must change within 35 ps of ``txc`` at the pins. After
28.2 ps of setup uncertainty this leaves 6.8 ps late and 27 ps early, so we add about 10 ps of lag
to ``txc`` to centre the window, and keep the unshared paths short so that their OCV stays small.

Resets
~~~~~~

Resets are active low, asserted asynchronously and released through ``pfc_reset_sync`` in each
domain. The rx domain's reset is ``chN_rx_rst_n`` combined with ``core_rst_n``, so a core reset
also resets the return paths. All other registers use a synchronous reset, because the kit's
scan flops have no asynchronous reset. The top's ports that accept or present transfers, and
the request lanes, are gated with their domain's synchronized reset, so they go idle as soon as
it asserts. The partition's other outputs are registered and go idle at the first ``core_clk``
edge of the reset (interface specification, section Partition ports).

Modes and scan
--------------

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. In ``shift`` both are
held at 1 and ``scan_clk`` is the only clock. Each level muxes its own clock roots with
``scan_clk`` under ``test_mode`` (``pfc_clock_mux``), and clock gates (``pfc_clock_gate``) take
``scan_en`` on their test enable. There are 40 chains: 0 to 7 in the top and eight in each
partition (8 to 15 in partition 0, and so on). A chain changes clock tree only through a lockup
latch, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The block is a long rectangle. The four partitions sit in a row along the south edge, partition
0 at the west, with 5.04 um channels, and the top's strip runs above them.

The partition outline is sized from the placed area, not the synthesized one, because scan, the
macros' hold buffers, the clock tree and repair add 20 to 30%. The first synthesis, at a queue
depth of 32, gave 3,651 um2 of standard cells (26,978 cells). With 1.3 times that once placed and
four 281 um2 macros, 53% utilization needs 11,077 um2, which at 3:1 is a core of 183.168 x
60.48 um. With 1.08 um around it for the pins the partition is 185.328 x 62.64 um.

Inside a partition, the return link's pins take the west half of the south edge and the request
link's pins the east half. The capture flops stand in four rows behind the rx pins, in pin order,
each beside its delay buffer. The request lanes' reset gates stand at their pins, their inverters
in the row above and the launch flops in the seven rows above those. The four slot macros stand
evenly spaced in a row across the middle, with their pin edges facing the centre of the partition.
The rest of the partition's logic, the return path after the capture flops, the request queue and
the decompressor included, is placed by the placer with no region of its own.

Below the partitions run four rows for the link ports' buffers, each under its own pin, and the
partitions' 2 um row halo above them, 3.24 um in all. The strip is 52.11 um high, which holds the
descriptor macros (16.72 x 42 um) and the merge, and the die keeps 1.08 um at each edge for the
pins. Up, that gives 1.08 + 3.24 + 62.64 + 52.11 + 1.08 = 120.15 um. Across, the four partitions
and three channels take 756.43 um, and with the pin margins and each partition's origin on the
48 nm grid of the M5 tracks that carry its pins, the die is 758.646 um wide. Both outlines,
185.328 x 62.64 um for the partition and 758.646 x 120.15 um for the top, are fixed at RTL
freeze.

The descriptor macros stand in the strip just above their partitions. Those of lanes 0 and
1 stand at the west ends of their lanes' stretches, mirrored (MY) so that their pins face east
into the lane slice. Those of lanes 2 and 3 stand at the east ends in R0, with their pins facing
west. This keeps the middle of the strip, from x = 208 to 550 um, free of macros, because a macro
leaves only 10 um of the strip above it to M1 to M4 and the merge gathers all four lanes there.
``core_clk`` enters within 1 um of the centre of the north edge and ``mc_ready`` 2 to 4 um east
of it, because ``mc_ready`` reaches the heads and sample gates of all four lanes in one cycle.
The other record and sample ports enter within 160 um of the centre, and the APB and test ports
on the west edge beside the strip. The strip's
logic has no placement regions of its own.

The SoC's thermal monitor needs a 20 um square keep-out whose lower-left corner lies 70 um east
of partition 1's west edge and 8 um above the partitions' north edges. Nothing of ours is inside
it: no cell, wire, via or strap on M1 to M7. The group streams of lanes 0 and 1 pass it on either
side on their way to the merge.

Power
-----

Partitions route on M1 to M5 and the top on M1 to M7. The partition grid uses M1 and M2 rails
and M5 straps, which are its supply pins and cross the macros' M4 supply stripes. The top adds
M6 and M7 straps over everything, connected down to the partitions' M5 straps and the descriptor
macros, and stopped around the keep-out. Its supply pins are its M7 straps.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add:
2.0% inside a partition, from its M5 pins inward, and 1.0% in the top. The analysis counts 2 mW
per slot macro and 3 mW per descriptor macro, and the top's analysis adds each partition's own
measured power as a load, so the current of all four partitions flows through the top's M6 and
M7 straps in its analysis. At most 25% of each level's cells are SLVT.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - how it is held
   * - first samples after a block's last completion leaves the FIFO, uncontended
     - 14 core cycles
     - 10 planned: read address 1, macro read 2, decompress 3, partition out 1, strip 1,
       merge 1, port 1. At the pins the crossing adds at most 6 cycles and one ``rx_clk``
       period.
   * - head retire
     - 1 cycle
     - ``mc_end`` and the next block's groups in consecutive beats
   * - return links
     - 4 x 16 B x 1066 MHz = 68.2 GB/s
     - a beat accepted every cycle, never back-pressured
   * - sustained throughput on the rated stream
     - at least 64.8 GB/s (95%)
     - testbench figure ``return_gbytes_per_s``
   * - slots per channel
     - 64
     - at one tile every four cycles, 64 slots cover a slot life of 256 cycles. A slot lives
       its memory latency plus about 20 cycles plus its queue wait, so at 95% the rated stream
       allows 150 cycles of memory latency.
   * - north ports
     - 938 - 420 - 28 = 490 ps to the first register, 440 ps from the last
     - port registers within a few um of the pins
   * - return link window
     - 361 ps each side of the capture edge, after the duty-cycle allowance
     - clock minus data spread of 40 ps or less
   * - cells
     - 24,000 per partition, 16,000 in the top
     - counted at the first synthesis and corrected there, never padded or cut

The rated stream is the one in which the links set the pace: no tile repeats within the recent
list's reach, every block covers four tile columns, MC is always ready and memory answers after
150 cycles. Every group then costs one return beat, so 95% of the link rate means the pipeline
loses less than one cycle in twenty. It is also the peak-power workload. On a realistic stream
repeats and three-column blocks lower the link figure, and the testbench reports groups per cycle
at the port, the hit rate and the link rate instead.

Protocol models
---------------

The slot's life is the protocol that this block must get right, so we checked it with two
Murphi models, written from the specification alongside the RTL of the lane slice and the slot
manager (``make model``, outside CI, about three minutes). ``model/README.rst`` gives their sizes and what they leave out.

- The message model has one lane slice and its partition at two slots, three blocks and two
  neighbouring tiles of two beats each, with fetches, pairing, beats with epochs, completions,
  emits with empty ones, read and poison notices, one link reset and one timeout. It checks
  that a slot is written only while its fetch is outstanding in the current epoch, that every
  emitted tile is the one the block asked for or is flagged, that blocks retire in order, and
  that nothing deadlocks.
- The pipeline model has the lane slice's lookup and update stages cycle by cycle, with the
  recent list, the slot table and the notices. It checks one live entry per tile, counts equal
  to the outstanding uses, no entry naming a free or poisoned slot, and no stall without a
  free slot.

The message model found three faults in the reset sequence as the specification first stated
it, which let the return path leave reset on its own. An old-epoch beat could arrive after the core had toggled the epoch
but before the return path saw the new value, and write a slot already landed as poisoned. A
stale completion could enter the FIFO after the core had emptied it and land the slot's next
fetch before its beats arrived. And when the core resumed requests at the rx release, the first
new returns could arrive before the path had opened and be lost. The handshake above closes all
three. We also had to decide these points, which the specification now states:

- A completion poisoned by code B sends a poison notice, so the recent list drops the tile.
- An emit whose slot was poisoned by a link reset is not dropped. Its groups leave with
  ``mc_error``, and its read notice frees the slot normally.
- The partition applies an accepted fetch before any later emit, and poison and read notices
  reach the lane slice in the order they were made, poison first for one slot.
- The lookup's match takes the same cycle's entry write and invalidations into account, so two
  back-to-back rows for a new tile do not both miss.

Each counterexample is a testbench case, listed with its run in ``tb/README.rst``.
