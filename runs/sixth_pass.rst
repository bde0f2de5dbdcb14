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
