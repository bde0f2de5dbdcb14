Tenth pass: the top from a smaller RTL
======================================

Figures are at SS with 5% OCV and the setup uncertainty unless a corner is named.

The ninth pass's top synthesized to 48,057 logic cells against the 48,000 that sign-off allows,
and its finished layout (the fourth ECO round) lost ground against the eighth pass on setup,
slew, flat shift hold and port skew. The top is therefore synthesized and laid out again from a
smaller RTL. The partition keeps the ninth pass's third ECO round (``eco3``), and the top reads
copies of its views (``PARTITION_VIEWS``, identical files). The top's work area for this pass is
a folder of its own, beside the ninth pass's, which stays as it was for comparison.

RTL (commit ff10a39)
--------------------

Three parts of the top were rewritten with the same behaviour at every port:

- The event counters keep low parts sized to their largest step: eight bits for tile uses and
  hits (four a cycle), seven for corrected and dropped counts (three a cycle) and six for the
  rest. The shared incrementer adds a pending carry at the bit above its counter's low part.
- Each lane slice takes the block number of its update stage from its count of written
  descriptor blocks, since rows reach it in block order and every block writes its descriptor
  at its last row. The block number no longer travels with the rows.
- The mapper sends one row address, its next-group address and a select bit per lane, instead
  of four 34-bit lane addresses. Each lane selects in front of its lookup register.

``make giglio_pfc-synth`` with ``signoff run --only size`` on each tree (4d32b0e from a
checkout of its own, with its own work area):

.. list-table::
   :header-rows: 1

   * - RTL
     - logic cells
     - mapped cells
     - size check
   * - 4d32b0e, just before fec7e8c
     - 47,951
     - 51,015
     - passes, 49 to spare
   * - fec7e8c to 7a34603
     - 48,057
     - 51,120
     - fails by 57
   * - ff10a39
     - 47,464
     - 50,514
     - passes, 536 to spare

Alone, the counters gave 47,537 and the two row changes 47,666. ``make function-giglio_pfc``:
lock, design (with the lint) and bench pass, 21 of 21 items, 68.23 GB/s, 14.4 cycles.
``make mutants-giglio_pfc``: coverage 1,306 of 1,306 lines and 421 of 421 branches, mutants 30
of 30 and control 20 of 20.

The old and the new RTL were also compared by simulation, outside the repository:

- every bench case (all 14) on both, with every output port of ``giglio_pfc`` dumped at each
  change and each clock edge: the dumps are identical. A copy of the new RTL in which lane 0
  never takes the next-group address differs from the first ``ch0_tx_lane`` change on;
- the old and the new ``pfc_registers`` side by side under the same random APB traffic and
  events at their full ranges, with core and APB resets and counters set near 2^32, for 20
  million core cycles in all. At the rated clocks (938 ps and 10 ns) every output and every
  counter's value agreed in 12 million cycles with about 178,000 counter reads, in which the
  7-bit parts wrapped 34,000 to 70,000 times a run. A copy with a 6-bit part on the corrected
  counters failed at cycle 583.

That comparison also found the limit of the new counters. A counter read takes its counter's
turn out of order and holds the others back a cycle, so a counter waits up to 39 cycles at the
rated clocks, and longer when reads come closer together. A 7-bit part that counts three a
cycle wraps every 43 cycles, so with an APB clock of 1.2 ns or faster the turns can fall 43
cycles apart and a carry is lost; the run at 270 ps lost one (a read 128 low). The counter read
itself is specified for the rated clocks only (Registers, in the interface specification),
where the new parts keep four cycles in hand. The comment in ``pfc_registers`` that gives the
wait as 38 cycles leaves out the read's cycle. It is left for the next change of the top's RTL,
since every such change rebuilds the top.

Flow
----

- ``mc_ready`` enters 2 to 4 um east of ``core_clk`` (``flow/giglio_pfc/pins.tcl``). Its loads,
  the four heads and 32 sample gates, stand from x = 136 to 672 um. The ninth pass put the pin
  at x = 521 um, so lane 0's gates lay 360 um away (-127 ps at their enables in its fourth
  round), while lane 2's passed.
- The first ECO round makes the second round's edits as well (commit 7a34603): the partitions'
  scan clock cells, the clock slew split and the delay in front of each ``txc`` port buffer. The
  fourth round runs on the first. On the ninth pass's base layout the merged sessions planned
  what the two rounds had: 6 cells on the APB clock mux's scan input, 8, 5, 2 and 2 at the
  partitions' ``scan_clk`` pins, 71 clock slew drivers, hold cells in rounds of 3,298, 1,580,
  399, 58 and 6, and 104 for shift hold, with the worst ``core_clk`` hold at +5.0 ps after them.
  Each layout of the top now takes three routes of every signal net after its own instead of
  four.

Top: flow to global route
-------------------------

``make giglio_pfc-grt FLOW_CORES=12 PARTITION_VIEWS=<copy of the partition's eco3 results>`` in
the pass's own work area, at commit ff10a39. Synthesis to the end of global route took about 1 h 33
min (tree 59 min, of which 36 min timing repair; global route 11 min).

.. list-table::
   :header-rows: 1

   * - stage
     - tenth pass
     - ninth pass
   * - tree, free flops and gated branches
     - branches +61.5 to +267.9 ps after the free flops, register root delayed 230.1 ps;
       ``core_clk`` at SS on placement parasitics 638.2 to 726.3 ps, mean 669.3 ps
     - +26.6 to +205.8 ps, 164.9 ps; 575.4 to 726.8 ps, mean 614.2 ps
   * - port registers after balancing
     - -19.0 to +23.2 ps from the mean
     - -36.1 to +111.6 ps
   * - setup repair after the tree
     - 870 endpoints, worst left -84.2 ps (lane 3's sample gate 6 enable), 60 endpoints
     - 659 endpoints, worst left -147.9 ps (lane 0's FIFO count), 73 endpoints
   * - hold repair after the tree
     - 15,008 endpoints, 13,658 hold cells
     - 12,581 endpoints, 12,233 hold cells
   * - global route
     - no overflow (usage 14.85%), 714,577 um; -152.65 ps WNS and -18,256 ps TNS in the flow's
       report
     - no overflow (14.9%), 715,962 um; -164.0 ps and -15,199.2 ps

The register tree's root is delayed to the 0.9 quantile of the gated branches' lead, and on
this placement that quantile is 65 ps later than on the ninth pass's. Every other branch is
brought to the free flops with delay cells, so the whole tree stands about 55 ps later at SS.
The port budgets count from the mean arrival, so this moves no port path, but the mean over
both levels is held to 595 +-25 ps by ``make clock-levels``.

Top: detailed route and finish
------------------------------

``make giglio_pfc-final FLOW_CORES=12``, started at the end of global route: violations 26,406
→ 3,752 → 2,603 → 222 → 94 → 14 → 2 → 2 → 0 in 2 h 48 min, peak 29.3 GB (ninth pass: 25,718 →
3,600 → 2,423 → 119 → 13 → 6 → 4 → 4 → 0 in 1 h 23 min). From the fourth iteration on it ran on
one or two threads, on a few regions, for 25, 18, 21 and 12 min.

The flow's finish report gives -73.44 ps WNS and -15,778.8 ps TNS (ninth pass -152.6 ps and
-13,188.7 ps, on ``mc_ready``). The same database timed in its own session, without the flow's
report settings, puts lane 0's sample gate 6 first at -87.9 ps: ``mc_ready`` reaches it through
three buffers and the lane's AND2, and the last wire takes 67.2 ps at 202.9 ps of slew, so that
the gate's setup time is 96.2 ps. Next come the counters' upper parts (-73.4 ps at
``g_counter[7]``), whose shared incrementer now works on 26 bits, lane 0's sample gates and
merge FIFO count, and head 3 (-74.6 ps before the ECO round on placement parasitics).

Own checks on this base layout, before any ECO round (``make -j4 -k flat-timing clock-levels
LEVELS_TOP=<the top's base results>``), with the partition's ``eco3``. They fail, as the ninth
pass's base did:

.. list-table::
   :header-rows: 1

   * - figure
     - tenth pass base
     - ninth pass base
   * - flat ``func`` setup / hold at SS
     - -96.7 / -148.7 ps
     - -134.6 / -132.1 ps
   * - flat ``func`` setup / hold at FF
     - -25.5 / -96.1 ps
     - -25.7 / -106.2 ps
   * - flat ``shift`` hold at SS / FF
     - -604.7 / -349.4 ps
     - -505.4 / -319.1 ps
   * - ``core_clk`` over both levels at SS
     - 398.7 to 760.5 ps, mean 628.2 ps
     - 373.0 to 708.9 ps, mean 570.4 ps
   * - ``core_clk`` port registers of the top at FF
     - -29.9 to +33.8 ps from the mean
     - 
   * - each ``rx_clk``
     - 350.7 to 451.1 ps (the partition's own spread)
     - 350.7 to 451.0 ps

The mean of ``core_clk`` misses 595 +-25 ps by 8.2 ps, the cost of the later register root; the
ninth pass met it. ``rx_clk`` is set by the partition's tree, which this pass does not change:
its read pointer synchronizers stand 57 ps after the partition's mean, and the top's branch to
each ``rx_clk`` pin is already its shortest (39.9 ps against a target of 17 ps).

First ECO round, planned on this layout
---------------------------------------

The round's sessions, as committed with this record, were run on this base without their
route, to try their new steps:

- the partitions' scan clocks: HB4xp67 cells alone, each added while the pin was more than half
  a cell short, left the four pins 781.8 to 854.5 ps against a target of 825.4 ps. HB4xp67
  cells while a whole cell is short and then HB1xp67 cells bring them to 817.9 to 835.5 ps;
- the heads' retire split. The first form moved the AND2 to the head's registers and took
  away the retire's buffers, so that the AND4 in the middle of the strip drove 250 um of wire
  itself: head 3 came to -272 ps on placement parasitics. The AND4 now drives the retire's own
  buffers, and an AND2 with ``mc_ready`` stands in front of the registers; head 3 then leaves
  the worst 30 paths (-74.6 ps before the round);
- long wires on setup paths: 9 pins that a driver over 30 um away reaches at over 120 ps of
  slew take a BUFx12f halfway along the wire;
- hold rounds of 3,218, 1,109, 174 and 29 cells, and 109 for shift hold (79 endpoints in the plan).

Not run
-------

- The top's three ECO rounds, its sign-off and our own checks but flat timing and clock levels
  on this pass. The base's detailed route took 2 h 48 min, and the first ECO round's route of
  every signal net would not have ended within the working session.
