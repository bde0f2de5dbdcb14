Top level, second pass
======================

This pass rebuilt ``giglio_pfc`` from synthesis with the descriptor macros of lanes 2 and 3 at
the east ends of their stretches, the round-3 partition (its GDS and timing views, with the
abstract open by 72 nm at every edge pin, in ``build/flow/partition_views_s5``) and the changes
below. Figures are at SS with 5% OCV and the setup uncertainty unless a corner is named.

RTL and grid
------------

The merge's sample banks had one clock gate of 160 flops per lane. Each lane now has eight gates
of 20 flops (commit f30bc49), and each lane keeps its own copy of the slot timeout register in
``pfc_lane_register``, which the flow keeps whole, where synthesis had merged the four copies
into one register in lane 3. The bench, coverage (100% of lines and branches) and mutants (30
of 30, 20 of 20) pass at the top with the change.

The partitions draw about 170 mW through the top's grid. A trial on the placed top (PSM, the
M7 straps as sources, only the four partitions' 41.83 mW each) gave these drops:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M6 0.288 um and M7 0.544 um, 5.4 and 10.8 um pitch (first pass)
     - 1.55%
     - \-
   * - M6 and M7 both at twice the density everywhere
     - 0.94%
     - 0.92%
   * - M7 at 5.4 um, and M6 0.544 um at 2.7 um over the partitions only (commit c56d061)
     - 0.54%
     - 0.85%

The last grid leaves the strip's M6 tracks as they were. Global routing used 0.31% of M7 and
15.4% of all layers, and needed 17 extra rounds to clear its overflow (2 in the first pass's
floorplan trial, whose grid was the old one).

Clock tree
----------

The delay cells of the tree's balance step were put in whole and tuned by swapping masters,
and a swap drops the wire parasitics of the swapped cell's nets, so the tuning read up to
100 ps early and overshot. The step now puts cells in by rounds and times every master only
after parasitics are estimated again (commit 7cb692e). On this placement:

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - old balance step
     - new balance step
   * - partitions' ``core_clk`` pins, target 287 to 289 ps
     - 285.3 to 298.6 ps (first tree of this pass)
     - 285.3 to 298.6 ps
   * - top's own flops, min to max, mean
     - 593.8 to 783.6 ps, 645.1 ps
     - 588.5 to 729.0 ps, 625.0 ps
   * - gated branches against the free flops
     - -52.4 to +46.1 ps
     - -29.5 to +46.1 ps

The partitions' pins in the first tree already came from the one-cell-at-a-time match that
preceded the batched one. Three runs were made from the same placement: the first tree
(``base``), the batched balance (``s5b``), and a trial that also flattened small gates. The
``rx_clk`` pins stay at 38.5 ps, the delay of their buffer, against an aim of 11 ps.

Global route
------------

Timing at global route, read before detailed routing (``s5b``):

.. list-table::
   :header-rows: 1

   * - at global route
     - first pass
     - this pass
   * - setup WNS, TNS
     - -1,073.8 ps, -349,081 ps
     - -136.6 ps, -13,285 ps
   * - worst setup paths
     - detours round the lane 2 macro
     - ``u_mapper.row_tile`` (clock skew 122 ps), ``mc_ready`` into the sample gates (-109.8 ps)
   * - worst hold, FF
     - \-
     - -207.0 ps at lane 3's descriptor macro ``wd_in``

The split of the sample gates did not gain what it was meant to. The tree builder gives each
gate of 20 flops a two-level buffer tree of its own, so the gate is still clocked 266 ps before
the flops' mean (437.0 ps against 703.0 ps) while ``mc_ready`` itself takes only 233 ps from the
pin to the gate. Taking those buffers out, with a larger gate driving its flops directly, is the
fix. Two trials of it on this placement (``s5d``, ``s5e``) flattened only 8 of the gates, for a
cause not yet found, and left the tree's figures as they were, so it was not kept. The ``wd_in`` hold miss comes from lane
3's macro clock, which joins a leaf whose wire is long at FF (551.0 ps against the data flops'
332.2 ps). The incremental repair of the flow at global route was tried on a copy (``s5d``): it
placed 6,263 hold buffers in 60 minutes without moving the ``wd_in`` miss (-185.8 ps), and was
stopped. Detailed routing was started from ``s5b`` as it stood.

Detailed route and finish
-------------------------

Detailed routing of ``s5b`` (5 threads, 4 h 10 min, 26.3 GB) reached every partition pin. Its
violations fell from 26,212 after the first pass to 3,754, 2,605, 152, 55 and 20, and ended at
4 after all 64 iterations (antenna check: 0). The pass was then made the ``base`` variant and
finished with the round-3 partition's GDS (``build/flow/partition_views_s5``). The flow's finish
report gives setup WNS -104.3 ps and TNS -5,767 ps at SS with the extracted parasitics, against
-1,074.2 ps in the first pass. The first ``signoff run --record`` on this database was cut
short by the end of a session after its routing check.

Sign-off
--------

``signoff run signoff/giglio_pfc.toml -j 8 --record -D partition=build/flow/partition_views_s5``,
run again while the configuration still read the ``base`` variant, ended in 45 minutes with::

  SIGNOFF FAIL giglio_pfc (not signed off): 21 passed; failed: macros, ir, lvs, electrical;
  open: routing, slack, clocks, levels

The four failed checks fail only on pending rows that no longer match anything. The new grid
holds static IR drop to 0.71% on VDD and 0.85% on VSS (at most 1%, each partition drawing
41.83 mW), the two M6 shorts are gone, the database holds one partition abstract, and DRC passes.
Total power is 210.8 mW on the rated workload at TT, 191.3 mW of it in the macros and partitions.
Those rows were removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - second pass
   * - setup, func SS
     - -1,074.2 ps
     - -104.3 ps (``u_mapper.row_tile``), 277 endpoints
   * - request lanes, func SS
     - -87.1 ps
     - -87.0 ps
   * - hold, func FF
     - -286.8 ps
     - -190.6 ps (lane 3 ``wd_in``), 2,420 endpoints
   * - hold, shift SS
     - -731.6 ps
     - -402.6 ps (APB registers into core synchronizers)
   * - clock pin slew, TT
     - 649 ps, 484 pins
     - 291 ps, 627 pins
   * - data slew, SS
     - 399 pins
     - 18 pins, up to 383 ps
   * - routing
     - 1,100 spacing, 2 shorts
     - 4 M4 spacing at the partitions' north edges
   * - IR drop
     - 1.55% VDD, 1.67% VSS
     - 0.71% VDD, 0.85% VSS

Most of the function mode hold misses are scan inputs behind gated branches that reach their
flops early, and in shift mode the APB tree under ``scan_clk`` is 400 ps shorter than the core
tree with its delay line. Both are mended on the routed database by the ECO stage
(``top_eco.rst``).

The picture ``giglio_pfc_routed.png`` is this pass's finished GDS (``flow/layout_picture.py`` on
the ``base`` variant's ``6_final.gds``): the descriptor macros of lanes 0 and 1 at the west ends
of their stretches, those of lanes 2 and 3 at the east ends, and the thermal monitor keep-out
above partition 1.
