Design review
=============

The plan was reviewed twice against the requirements, each time by working concrete cases
through it. Every finding below was checked against the plan and the
kit. The table gives the failing case, its severity, what we changed, and the testbench run or
flow step that covers it, and its state on the current design. Run names are those of the
testbench (``+test=NAME``), and every run named as passing passed in ``signoff run --only bench``
on the commit that the README gives.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - 1
     - A 95% link figure cannot hold on realistic streams, because repeats cost decompression
       but no return beat and three-column blocks idle a lane.
     - serious
     - The figure is defined on the rated stream, which is also the power workload. Realistic
       streams report port groups per cycle, hit rate and link rate.
     - ``workload`` (``FIGURE return_gbytes_per_s``), ``realistic``
     - passes, 68.23 GB/s
   * - 2
     - Six output FIFO entries against a seven-cycle credit loop give at most 6/7 of a group a
       cycle.
     - serious
     - Eight entries, bypassed when empty.
     - ``workload``
     - passes
   * - 3
     - 64 slots do not cover 256 cycles of memory latency at 95%, because a slot also spends
       about 20 fixed cycles and its queue wait.
     - serious
     - The rated stream uses 150 cycles of memory latency. Longer latency is correct but
       slower.
     - ``workload`` at 150 cycles, ``long_latency`` at 1000
     - both pass
   * - 4
     - A lane with no tile in a block sends nothing, so groups of the next block are taken as
       the empty one's or the head hangs.
     - serious
     - Emits carry the block number, and a lane with no tile sends an empty emit that travels
       as a marker.
     - ``three_column``, message model
     - both pass
   * - 5
     - 8x8 bi-predicted CUs give 1024 blocks a CTU, so with every tile hitting the mapper laps
       the descriptor ring.
     - serious
     - The mapper stalls at 256 blocks in flight.
     - ``ctu_8x8``
     - passes
   * - 6
     - The 14-cycle budget left out the crossing and the output FIFO.
     - serious
     - Measured from the completion leaving the FIFO, with the emit match bypassing the landed
       bit and empty FIFOs bypassed (10 cycles planned). The crossing allowance at the pins is
       stated in the interface specification.
     - ``latency``
     - passes, 14.4 cycles against 20
   * - 7
     - After a link reset alone, beats of an earlier request complete a reused slot with half of
       another tile, and a three-bit Gray jump replays stale completions.
     - serious
     - Epoch bit in requests and returns, toggled by each link reset. Both ends of the
       completion FIFO are held in reset together and released in order. Queued fetches resume
       with the new epoch.
     - ``rx_reset`` with stale beats after release, message model
     - both pass
   * - 8
     - A flipped valid lane drops a beat or writes slot 0, and an uncorrectable header leaves a
       slot unknown.
     - serious
     - Code A covers valid, epoch, slot and beat, and an idle link sends the zero codeword. A
       per-slot timeout lands the slot poisoned and holds it out until the next link reset.
       Request parity covers valid.
     - ``errors``
     - passes
   * - 9
     - Port registers 50 ps from the mean arrival break the 46.9 ps that sign-off allows.
     - serious
     - Port registers on balanced branches of their own within 25 ps of the mean.
     - clock script after the tree, sign-off ``clocks``, ``make pfc_channel-lane-skew``
     - partition: sign-off's port skew passes, but the 25 ps of the plan is missed at SS
       (``core_clk`` port registers down to -37.5 ps, capture flops up to +26.4 ps); top:
       sign-off's port skew fails, 113.9 ps at SS on the first routed pass
   * - 10
     - The txc window is 6.8 ps late and 27 ps early after uncertainty, and OCV on matched
       paths fails it by about 7 ps.
     - serious
     - About 10 ps of designed txc lag, short unshared paths, the same cells on every lane.
     - lane skew report, sign-off ``slack``, ``make flat-timing``
     - partition pins: +4.6/-26.5 ps at SS and +6.7/-11.6 ps at FF, inside the window; top
       pins: -48.9 ps of setup at SS in flat timing of both final databases
   * - 11
     - The partition outline was sized from synthesized area and places at 61 to 70%.
     - serious
     - Outline sized from the placed area.
     - floorplan check in CI, first placement
     - passes, 47.1% at global placement
   * - 12
     - The top's own registers come near 9,000 flops, well above a 16,000-cell top.
     - serious
     - Reference counts of 4 bits. The cell split is counted at the first synthesis and the
       planned size corrected, not the function cut.
     - first synthesis count in ``runs/``
     - counted: 47,325 logic cells in the top, 24,057 in a partition
   * - 13
     - 154 capture flops do not fit in one row behind the pins.
     - minor
     - A capture block at least three rows deep on its own balanced sub-tree.
     - lane skew report
     - passes, clock minus data spread 39.9 ps at SS and 15.8 ps at FF
   * - 14
     - A poisoned slot stays in the recent list, so later blocks share the error.
     - minor
     - A poison notice drops the entry.
     - ``errors`` (a repeat of a poisoned tile within the list's reach arrives clean)
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - 15
     - Sixteen blocks clamped to one tile saturate its count. The next use takes a new slot and
       replaces another entry, so two entries name the tile and an OR-ed match returns a slot
       that belongs to neither.
     - serious
     - A match refused for saturation is overwritten with the new slot, and every entry naming
       a freed slot is invalidated when it is freed.
     - ``backpressure`` (16 clamped blocks with MC stalled), pipeline model
     - both pass
   * - 16
     - Slots lost to timeouts are never recovered, and after about 61 of them a lane cannot
       complete a block and the block stops.
     - serious
     - ``IRQ_STATUS.WITHHELD[N]`` is raised at eight held-out slots, and software must then
       reset the link, which releases them.
     - ``rx_reset`` (eight timeouts, interrupt, link reset, recovery)
     - passes
   * - 17
     - The top's IR-drop analysis omits the current of the four partitions, which flows
       through its M6 and M7 straps.
     - serious
     - The top's analysis adds each partition's own measured power as a load. This is what
       sign-off does by default for a hardened block, and the top's straps are sized from
       that total.
     - sign-off ``ir`` at the top
     - partition 0.41% of its 2.0%; top 1.55% (VDD) and 1.67% (VSS) of its 1.0% once the
       partitions' 41.83 mW each are given, so the top's grid must be strengthened (the first
       full run left the partitions' power out and read 0.87%)
   * - 18
     - The return-link hold budget assumes an exact 50% duty cycle of ``rx_clk``. At 53% the
       capture edge is 28 ps late and lanes padded to zero slack capture the next beat.
     - serious
     - The duty cycle at the pin is specified as 47% to 53%, and the return lanes' input delays
       are widened by 28 ps on both sides, so hold padding covers the late edge.
     - sign-off ``slack`` with the widened input delays
     - partition: every hold item passes in ``func`` at SS and FF; flat across both final
       databases the return lanes miss hold by up to 29.8 ps at SS
