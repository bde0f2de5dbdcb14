Sixth pass: second ECO rounds of both levels
============================================

Figures are at SS with 5% OCV and the setup uncertainty unless a corner is named. The work
area of the fifth pass was still in place: the top's ECO layout (variant ``eco``, commit
e926ac7) and the partition's second ECO round (variant ``eco``, commit 55b89b3).

Probes on the fifth pass's layouts
----------------------------------

Request lanes at the top's pins (flat, ``flow/levels/load_flat.tcl`` with a probe script, not
kept). The worst lane path of channel 0 at SS: the launch flop takes its clock at 644.8 ps
through both levels' trees, its lane leaves the partition 83.7 ps later and reaches the pin
through the top's port buffer (``BUFx4``, 57.2 ps) at 787.0 ps. ``txc`` leaves the same leaf
(``txc_leaf``, 640.2 ps late) through the forward cell (``HB2xp67`` SLVT, 34.3 ps early) and
its own port buffer (51.8 ps early), and the two paths share 77.8 ps of clock reconvergence
pessimism. Against the window, the lanes stand +15.9 to +59.8 ps of ``txc`` at SS and +10.1 to
+34.6 ps at FF, where the partition alone gives -23.1 to +9.0 and -8.5 to +10.9 ps:

- The partition places its lanes against 10 fF on each port (its SDC's ``set_load``). At the
  top each port drives one port buffer's input, and the forward cell, a weak delay cell, gains
  more from the lighter load than the lanes' ``AND2x4`` gates do: ``txc`` comes about 45 ps
  earlier at SS and 21 ps earlier at FF against the lanes.
- The top's two port buffers add about 110 ps of unshared path at SS, whose 5% derates widen
  the lanes' span by about 11 ps. At SS the span (43.9 ps) is wider than the window (33.8 ps),
  so no shift of ``txc`` alone fits it; at FF it fits with ``txc`` 27.8 to 37.1 ps later.
- Through the partition's Liberty views, sign-off at the top finds the lanes 94.4 ps late
  (setup) and 2.9 ps inside the hold side at SS, where flat timing gives 53.0 ps and 42.9 ps.
  A view's clock-to-output arcs each count the partition's own tree (about 340 ps to
  ``txc_leaf`` at SS) with its own derate, and Liberty has no way to tell the timer that the
  lanes and ``txc`` share it, so some 40 ps of pessimism fall on each side of the window.

Clock pins over 60 ps of slew, on the top's ECO layout in its ECO session (SS): 729 pins
behind 67 drivers. Two are delay cells of ``clock_balance.tcl`` (``clock_balance_86``, an
``HB4xp67`` with 16 registers of lane 3's FIFO at up to 365.1 ps, and ``clock_balance_134``),
47 are leaf buffers already at ``BUFx16f`` whose far pins reach 60 to 102 ps, and 18 are the
sample gates' ``ICGx5`` cells at 62 to 78 ps.

Partition scan clock at the top (shift constraints): the four partitions' ``scan_clk`` pins
hang on a buffer chain along the strip and take the clock at 171.6, 308.0, 601.2 and 643.6 ps
at SS, while the top's core registers take it at 1,100.5 ps on average. With the partition's
own insertion of about 340 ps, partitions 0 and 1 are clocked 590 and 450 ps before the top's
registers, which gives the flat shift hold misses of the fifth pass (-402.2 ps).

Capture sub-tree of the partition (``flow/lane_skew.tcl``'s measure with the sub-tree's
buffers swapped in the session, extracted parasitics of the fifth pass's second round): the
26 buffers below ``rx_capture_root`` in SLVT move the capture flops from +33.8 to +50.9 ps of
the return clock's mean to +17.2 to +31.7 ps at SS, and from +8.6 to +20.7 ps to +3.8 to
+14.8 ps at FF; the clock minus data spread stays at 37.0 ps at SS and 17.5 ps at FF.

Partition: second ECO round (commit c8dadbc)
--------------------------------------------

``make -o pfc_channel-eco pfc_channel-eco2 FLOW_CORES=4`` (the first round's final database was
in place, so ``-o`` kept make from running that round again): ``eco_second.tcl`` swapped the 30
buffers of the capture sub-tree (the 26 of the probe and four that the first round's ECO added
below them) for their SLVT twins, and the flow finished the variant ``eco2`` with no routing.
The LEF is the first round's, byte for byte.

- ``make pfc_channel-lane-skew``: capture flops +17.2 to +31.8 ps of the return clock's mean at
  SS and +3.8 to +14.9 ps at FF (first round: +33.8 to +50.9 and +8.6 to +20.7 ps); clock minus
  data spread 37.0 ps at SS and 17.5 ps at FF; ``core_clk`` port registers and request lanes as
  before (+9.0 / -23.1 ps at SS, +10.9 / -8.5 ps at FF).
- ``make pfc_channel-views``: three views, each corner in a session of its own;
  ``make pfc_channel-views-check``: VIEW CHECK PASS at SS and FF.
- ``make scan-shift-pfc_channel``: SCAN PASS, 8 chains; ``make final-layout-pfc_channel``: PASS,
  49.8% utilization, SLVT 129 of 29,494 cells (0.44%).
- ``signoff run signoff/pfc_channel.toml -j 4 --record``: the first run failed ``clocks`` on
  its pending row alone (nothing failed under ``pfc_channel:clocks:port_skew/func/SS/rx_clk``),
  and was stopped; with the row removed, the second run gave SIGNOFF OPEN, 26 passed; open:
  slack and electrical, both pending rows (the request lanes' output setup against ``txc``,
  -2.2 ps at SS, -2.6 ps at TT and -4.1 ps at FF, and their port buffers). clocks passes 13 of
  13: return clock port skew 31.8 ps at SS (at most 46.9), clock pin slew 57.1 ps at TT. DRC,
  LVS, routing, IR drop (0.41% on VDD), power (41.90 mW), equivalence, bench, coverage and
  mutants pass. ``runs/signoff.csv`` holds this run.

Top: second ECO round (commit c8dadbc)
--------------------------------------

``make -o giglio_pfc-eco giglio_pfc-eco2 PARTITION_VIEWS=<copy of the partition's second
round's views> FLOW_CORES=12``, on the fifth pass's ECO layout (``-o`` kept make from running
the first round again).

- Shift session (``eco_second_shift.tcl``): the top's core registers take ``scan_clk`` at
  1,100.5 ps on average at SS, so each partition's ``scan_clk`` pin was brought towards
  760.5 ps with ``HB4xp67`` cells: partition 0 from 171.6 to 724.0 ps (6 cells), 1 from 308.0
  to 736.3 ps (5), 2 from 601.2 to 746.7 ps (2) and 3 from 643.6 to 745.4 ps (2). Shift hold
  in the session went from -40.5 to -39.6 ps, and 25 endpoints went into the plan.
- Function session (``eco_second.tcl``): a ``BUFx16f`` behind each of the two delay cells, a
  second ``BUFx16f`` for the far pins of 47 leaves (67 drivers had pins over 60 ps at SS; the
  18 clock gates were left), an ``HB1xp67`` and a ``BUFx2`` ahead of each ``txc`` port buffer,
  hold cells in rounds of 567, 180, 22, 3 and 3, and 21 for shift hold: 868 cells in all.
- Route: a first attempt routed only the changed nets (1,468) and stopped with DRT-1231 at 60%
  of its first pass, on the scan enable of ``u_merge.g_lane[2].u_fifo.g_entry[3].data[92]``,
  a register that no edit touched; the round was changed to route every signal net again, as
  the first round does. That run: 75,610 nets routed again and 2,364 clock nets kept, one
  session, 2 h 02 min of detailed route on 12 threads at a peak of 31.9 GB, violations 30,373,
  5,385, 4,402, 221, then 2, 2 and 0.
- Finish report: -76.30 ps WNS, -2,881.5 ps TNS (first round: -78.64 ps, -1,985.1 ps).

A first try of the function session stopped before any edit landed: the first round's cells
already held the names ``eco_hold_N``, so ``odb::dbInst_create`` gave no cell. New cells now
take the first free name (``eco_name``). A second try stopped at the ``txc`` port buffers, which
``links.tcl`` holds against repair; the round frees each buffer and its input net for the
insertion and holds them again.

Own checks on the final databases of both levels:

- ``make flat-timing``: func SS setup -108.1 ps and hold -13.7 ps, FF setup -5.9 ps and hold
  -49.0 ps. Request lanes at the top's pins -9.6 / -8.3 ps at SS and -5.9 / +12.2 ps at FF
  (fifth pass -54.0 / +42.9 and -27.8 / +37.1 ps); return lanes +433.5 / +32.7 ps at SS.
  Shift: setup met, hold -182.2 ps at SS and -113.4 ps at FF, from the top's
  ``u_lane3.u_timeout_copy`` into partition 3's ``u_slot_manager.timeout_limit``; partitions 0
  to 2 -9.8 to -91.2 ps at SS (fifth pass -402.2 ps the other way, across partition 0). The
  partitions' scan clock was balanced to the whole core tree's mean, while the top's registers
  on each partition's edge take the clock earlier.
- ``make clock-levels``: ``core_clk`` over both levels 412.3 to 795.1 ps at SS, mean 618.9 ps
  (within 595 +-25 ps, fifth pass 622.7 ps), 7,220 sinks outside 545 to 645 ps; each
  partition's ``rx_clk`` 379.7 to 430.5 ps; the top's ``core_clk`` port registers -72.5 to
  +146.4 ps from the mean, the capture flops +23.1 to +37.7 ps.
- ``make final-layout-giglio_pfc``: PASS, 68.5% utilization, channels of 5.04 um, no SLVT.
- ``make scan-shift-giglio_pfc``: SCAN PASS, 40 chains, 35,165 flops.
- ``make giglio_pfc-views``: three views, each corner in a session of its own.
- ``make pictures``: both routed pictures drawn again from the ``eco2`` GDS.
- ``make handoff`` (after the sign-off): both levels' hand-off written from the ``eco2``
  layouts, every piece present.

Where the hold at FF went: in flat timing at FF, ``u_lane3.read_notice_slot[2]`` takes its clock
at 523.0 ps through ``eco_clock_slew_30``, whose input lies at the end of 99.7 ps of wire. That
buffer and ``eco_clock_slew_31`` hang on the net of ``wire9988`` (x = 540 um), were placed at
the centre of their far registers (x = 653 to 664 um, y = 72 to 76 um), 37 um below their
leaves, and take 128 to 129 ps at FF from ``wire9988``'s output to their own. Of the other 45
such buffers, two hang at the end of 32 to 37 ps of wire and the rest at 2 to 24 ps. The session timed the new nets without parasitics and did not see this.
The next round places a second leaf beside the leaf it relieves.

Top: sign-off of the second round
---------------------------------

``signoff run signoff/giglio_pfc.toml -j 6 --record`` (variant ``eco2``, the partition's second
round), 3,160 s for its longest check (drc): SIGNOFF OPEN, 25 passed; open: slack, clocks,
electrical and levels; no check failed. ``runs/signoff.csv`` holds this run's figures (power
212.11 mW, 602,063 um of wire, 76,810 placed cells). The pending rows were rewritten while the
run went on; a run of slack, electrical and levels alone (``--only``, output of its own) read
them again.

- Pass: lock, size, placement, structure, grid, crossings, design, parasitics, corners,
  equivalence, LVS, macros, coverage, bench, power, routing, IR drop (0.57% on VDD, 0.85% on
  VSS), gatesim, exceptions, constrained, sdc, rtl, mutants, drc (0 violations on 198 of the 988
  windows; ``gds/cells`` passes with the partition's second-round GDS) and goals.
- slack, 29 of 42 items: setup -99.9 ps at SS (``mc_ready`` into a sample gate's enable, 159
  endpoints); request lanes at the top's pins, output setup -49.8 ps at SS, -35.7 ps at TT and
  -28.5 ps at FF, and output hold -49.2, -24.9 and -10.5 ps (196 lanes; fifth pass -94.4 ps of
  setup and +2.9 ps of hold at SS); hold -13.7 ps at SS (16), -24.7 ps at TT (30) and -48.6 ps
  at FF (201); shift hold -39.3 ps at SS (86), -24.7 ps at TT (79) and -48.6 ps at FF (360).
- clocks, 10 of 13 items: 2 of 15,658 clock pins over 60 ps of slew at TT, worst 60.2 ps (fifth
  pass 264, worst 236.4 ps); 102 of 956 ``core_clk`` port registers more than 46.9 ps from the
  mean of 609.3 ps at SS, worst 63.0 ps early at the ``mc_samples`` registers (fifth pass 39,
  worst 76.7 ps late).
- electrical: 3 pins over 320 ps of slew at SS, worst 450.4 ps at the input of
  ``eco_partition_scan_clock_15``, the first delay cell of partition 3's scan clock chain, and
  369.1 ps at the port buffer ``output1883`` (fifth pass 19 pins, worst 365.1 ps).
- levels: the partition's sign-off is OPEN.
- ``make bench-figures`` on this run's report: 68.23 GB/s (at least 64.8) and 14.4 cycles (at
  most 21): pass.

What the pass decided: the partition's capture skew is closed by threshold voltage alone. At the
top, ``txc``'s delay centres the request lanes in flat timing and takes 44 ps off their flat
setup miss at SS, the delay cells behind the balancing step no longer set the clock slew, and
the partitions' scan clock delay moves the flat shift miss from one side of the edge to the
other. The next round keeps those, places a relieving leaf beside its leaf, balances each
partition's scan clock to the registers on its own edge, and starts each new scan clock chain
at its driver.

Changes to the top's round after its sign-off (commit 09827e0)
----------------------------------------------------------------

- A second leaf buffer now stands beside the leaf it relieves.
- Each partition's scan clock is balanced to the top's registers on its own edge (found through
  cells of one input from the partition's signal pins), less the partition's insertion to its
  port registers (315 ps), and the driver of its pin is sized up to a ``BUFx12f`` first.
- Port buffers whose output slews over 250 ps at SS are sized up two steps.

A shift session with these changes on the first round's database, run alone, found 1,390 top
registers on the edges of partitions 0 to 2 and 125 on partition 3's, set pin targets of 757.2,
698.6, 678.1 and 725.0 ps and reached 723.4, 717.4, 639.7 and 726.9 ps with 7, 6, 3 and 4 cells;
shift hold in that session went from -40.5 to -27.4 ps. A function session up to the hold rounds
ran without error and sized up 23 port buffers. Partition 3's edge target moves its pin only
18 ps earlier, so the flat shift miss there (-182.2 ps, from ``u_lane3.u_timeout_copy``, which
takes the clock well before the edge's mean) needs its own delay cells, which the top's session
can't place while the partition's views carry no scan clock. ``make -o giglio_pfc-eco
giglio_pfc-eco2`` was started with these changes at the end of the session; its results are
not recorded here. The sixth pass's measured round is kept in the work area beside it
(``build/flow/results/asap7/giglio_pfc/eco2_sixth_pass``).

Run of the changed round (commit 09827e0)
-----------------------------------------

``make -o giglio_pfc-eco giglio_pfc-eco2 PARTITION_VIEWS=<same copy> FLOW_CORES=12``: 892
cells changed (hold rounds 567, 180, 22, 3, 3; 14 for shift hold; 23 port buffers sized up),
75,608 nets routed again, 0 violations after the route's last pass; finish report -70.31 ps WNS.
Only ``make -j4 flat-timing`` (into a folder of its own) and ``signoff run
signoff/giglio_pfc.toml --only slack,clocks,electrical`` (output of its own, clocks still
running when this was written) were run on it; the full sign-off, clock levels, views,
pictures and hand-off above are still those of commit c8dadbc's layout.

- Flat timing: func SS -108.2 / -14.3 ps, FF -6.0 / -52.6 ps; request lanes as before (-9.6 /
  -8.5 ps at SS); shift hold -296.2 ps at SS and -191.0 ps at FF, again from
  ``u_lane3.u_timeout_copy`` into partition 3, now on every partition's edge (-102.2 to
  -117.5 ps at SS on partitions 0 to 2).
- Sign-off slack: setup -94.0 ps; hold -14.3 ps at SS (7), -12.6 ps at TT (8), -52.3 ps at FF
  (141); shift hold -38.4 ps at SS (55) and -28.8 ps at TT (64). electrical: one pin over,
  370.4 ps at the input of a scan clock chain cell (port buffers pass).

Placing the relieving leaf beside its leaf did not bring back function hold at FF:
``u_lane3.read_notice_slot[2]`` still takes its clock at 521.3 ps at FF. The added load makes
the ECO route the leaf's input net (``wire9988``'s, a trunk of 124 um with 18 loads) again,
and that net's new wiring is the likely cause, whichever side of the leaf the new buffer stands
on; the trunk's delay before and after was not measured. Balancing each partition's scan clock to its own edge made the flat shift hold worse
on every edge. Both changes are to be taken back, and the clock nets that the tree built should
keep their wiring. Neither finding is in the README's figures yet.
