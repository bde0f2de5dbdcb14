Partition routing and sign-off
==============================

The first routed ``pfc_channel`` failed sign-off on four checks. The request queue's address
clock gates missed setup at SS, ``scan_in`` missed hold in shift mode, two clock pins and 23
data pins were over their slew limits, and the request lanes missed their window by 1.4 ps at SS
and 2.8 ps at FF. The tree had also opened up once extracted (core registers 259 to 356 ps at SS,
return clock mean 295 ps), because it was balanced on the platform's 51 ohm/um clock wire
estimate. We reran the partition from global placement to GDS with the fixes below, and wrote
the last repairs as an ECO on the routed database.

::

  fail setup/func/SS: -0.04577 ns (at least 0), u_return_link.u_link_control.link_in_reset$_SDFFE_PP1P_/QN to u_request_path.u_queue.g_entry[21].u_address_gate/u_icg/ENA; 26 of 10125 endpoints miss
  fail hold/shift/SS: -0.1181 ns (at least 0), scan_in[7] to u_return_link.u_beat_tracker.g_group[7].g_slot[1].slot_mask[2]$_SDFFE_PN0P_/SI
  fail slew/func/TT: 80.603 ps (at most 60), u_return_link.beat_data[122]$_DFF_P_/CLK; 2 of 4883 pins over

Causes and fixes
----------------

Each address gate's enable comes through ten levels of the queue's insert logic, starting at the
core side's link reset flag, and the ICG itself wants 72 to 83 ps of setup. The tree put the gate
at 200 ps, so that its 38 registers behind two buffer levels reach the free registers' mean.
The address registers feed only the head select and the neighbour compare, and their own paths
had over 200 ps to spare, so ``flow/pfc_channel/clock_balance.tcl`` now balances those 29
branches 40 ps after the free registers, and hangs the link reset flag from the tree net that
comes nearest 40 ps ahead of its leaf. Driving the 38 registers straight from a larger gate was
measured first and gained only 12 ps, at 110 to 300 ps of slew. At global route the gates had
55 ps of slack at SS, against -30 ps in the first routing.

The tree is now built and balanced on M4's resistance (``set_wire_rc -clock -layer M4`` in
``flow/pfc_channel/clock.tcl``), and ``flow/lane_skew.tcl`` uses the same estimate before
extraction. Placement repair keeps slews 10% under the limit (``SLEW_MARGIN``).

In shift mode ``scan_in`` reaches the first register of its chain with no logic between, while
its input delay counts from the mean clock arrival. The tree step now puts ``HB4xp67`` delay
cells in front of each chain's first register, one for every 60 ps of that register's lag behind
the mean plus 55 ps, and none where a chain starts on a falling-edge register, whose setup has
only 500 ps. A first try that delayed such a chain missed shift setup by 115 ps at CTS.

The lanes were left as they were. A port buffer behind each lane's reset gate (the lane's AND2
at the pin) widened the SS lane spread at CTS from 30.5 ps to 32.1 to 33 ps in every mix of
size and Vt that we tried, with ``txc`` given the same buffer, and splitting the AND2 into a
NAND2 and a port inverter gave 38.9 to 40.9 ps. Routing added 2.2 ps last time, and the window
is 33.8 ps (35 ps less 28.2 of setup uncertainty late, less 8 of hold uncertainty early). The
RTL keeps its reset gate, because the bench caught a valid request between the reset's
asynchronous assertion and the next edge without it.

ECO
---

``flow/pfc_channel/eco.tcl`` (``make -f flow/flow.mk pfc_channel-eco``) reads the routed
database and its SPEF at SS and FF, and writes the fill stage of the flow variant ``eco``, which
the flow then finishes into ``6_final`` and its GDS. It doubles the driver of every clock leaf
whose registers see more than 60 ps of slew at SS (ten leaves, most of them loaded by a slot
macro's clock pin from 40 um away), sizes up the buffers that slew over 50 ps on the paths that
still miss setup (the queue's head select fanout), and gives six request lanes that came within
0.5 ps of the window's late side at FF a smaller scan tap. ``repair_timing`` could not be used on
the routed database: it stopped with RSZ-0074 under the incremental global route, and with
EST-0104 when placement estimates were mixed with the SPEF. Detailed routing of only the changed
nets stopped with DRT-1231 on an untouched scan enable pin, so the ECO takes out every signal
wire and routes the partition again from the incremental global route's guides.

Results
-------

Figures from one corner a session with the extracted SPEF (our own sessions, and
``flow/lane_skew.tcl``), and sign-off's for the ECO column (``signoff run
signoff/pfc_channel.toml -j 6 --out build/check/pfc_channel``). Times in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first routing
     - rerun, flow
     - after the ECO
   * - setup, func SS
     - 0
     - -45.8 (26 endpoints)
     - -10.9 (8)
     - -1.6 (2)
   * - hold, shift SS
     - 0
     - -118.1 (10)
     - +16.1
     - -4.3 (1)
   * - hold, func SS and FF
     - 0
     - met
     - +0.4, +1.8
     - met
   * - lanes minus ``txc`` at SS, late and early
     - 6.8, -27
     - 8.2, -24.5
     - 4.7, -26.6
     - 4.4, -26.5
   * - the same at FF
     - 6.8, -27
     - 9.6, -10.5
     - 6.8, -11.7 (0.03 past)
     - 6.5, -11.4
   * - register clock pin slew at TT
     - 60
     - 80.6 (2 pins)
     - 81.3
     - 74.2 (15 pins)
   * - data pin slew at SS
     - 320
     - 332 (23 pins)
     - not measured
     - 442 (9 pins, the new scan taps)
   * - ``core_clk`` registers at SS, min, mean, max
     - 545 to 645 with the top
     - 259 to 356
     - 281, 333, 434
     - 265, 332, 434
   * - ``rx_clk`` registers at SS, min, mean, max
     - 310 to 390
     - mean 295
     - 328, 338, 365
     - 328, 338, 365
   * - return clock minus data spread at SS
     - 40
     - 38.2
     - 39.8
     - 35.9
   * - detailed route violations, area
     -
     - 0, 5,508 um2
     - 0, 5,529 um2 (50%)
     - 0, 5,531 um2 (50%)

The sign-off run ended with these lines:

::

  FAIL  electrical   10 of 13 items passed, 146 s
          fail slew/func/SS: 9 pins over; worst u_slot_manager.age[0][10]$_SDFFCE_PN0P_/SI 0.4422 ns (at most 0.32), u_request_path.u_request_link/launch_lane[41]$_SDFF_PP0__scan_tap/Y 0.4344 ns (at most 0.32)
          fail port_buffers: 49 ports meet logic with no buffer or pad between: tx_lane[0], tx_lane[10], tx_lane[11], tx_lane[12], tx_lane[13] and 44 more
  FAIL  slack        40 of 42 items passed, 147 s
          fail setup/func/SS: -0.001642 ns (at least 0), u_request_path.u_queue.insert_below_previous$_DFF_P_/QN to u_request_path.u_queue.g_entry[21].u_address_gate/u_icg/ENA; 2 of 10125 endpoints miss, by 0.001966 ns in all
          fail hold/shift/SS: -0.004305 ns (at least 0), u_return_link.u_link_control.link_in_reset$_SDFFE_PP1P_/QN to u_return_link.u_link_control.u_holding_sync/first_stage$_SDFF_PN0_/D; 1 of 10125 endpoints miss, by 0.004305 ns in all
  FAIL  clocks       11 of 13 items passed, 345 s
          fail slew/func/TT: 74.244 ps (at most 60), u_request_path.u_queue.g_entry[21].first[4]$_DFF_P_/CLK; 15 of 4883 pins over
  FAIL  rtl          5 of 6 items passed, 628 s
          fail registers: 9 of 4888 registers' next states differ from the RTL: u_slot_manager.age[1][0], u_slot_manager.age[1][1], u_slot_manager.age[1][2], u_slot_manager.landed[1], u_slot_manager.notice_pending[1] and 4 more
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL pfc_channel (not signed off): 23 passed; failed: rtl, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other check passed, among them drc, lvs, routing, equiv, crossings, gatesim, bench,
coverage, mutants, power and ir. The port registers now pass sign-off's clock check at every
corner, although at SS they sit 5 to 38 ps before the mean, because the late address registers
pull the mean up by about 14 ps.

Still open
----------

- The nine slew misses are the ECO's own: the ``HB1xp67`` scan taps of lanes 1, 3, 20, 24, 41
  and 46 drive their chain's next register from across the partition. The next ECO round should
  put a ``BUFx4`` behind each of those taps, which keeps the light load on the launch flop.
- The two gate enables (-1.6 ps) have no buffer to size on their paths, and the shift hold miss
  (-4.3 ps, link reset flag to a synchronizer's first stage) comes from hanging that flag 40 ps
  early. A delay cell on that synchronizer input is free in function mode, where the path is a
  bounded crossing.
- 15 clock pins of the address branches of entries 15 and 21 are still at 62 to 74 ps at TT after
  the full reroute of the ECO. Their leaves need a second driver each, or those branches a
  register split, in ``clock_balance.tcl``.
- The address branches sit 100 ps after the core mean at SS once extracted, against 50 ps at the
  tree, so the partition's own sink spread (169 ps) no longer fits the 100 ps that the plan gives
  both levels. The skew should come down to what the enables need (about 25 ps now that the link
  reset flag is early), with the estimate corrected by what extraction added.
- ``port_buffers`` stays open, for the reason above.
- ``rtl``: the mismatched registers are all in ``u_slot_manager`` (``age[1][*]`` against the
  netlist's ``age[0][3..5]``, and six flags of slot 1), and ``equiv`` passes from the synthesized
  to the final netlist, so the difference lies between the RTL and the 18:03 synthesis and not in
  the layout. It was not looked at further.
- ``record`` needs a row in ``runs/signoff.csv`` from a run with ``--record``, which was not
  made.

Second ECO round
----------------

The second round adds five repairs to ``flow/pfc_channel/eco.tcl`` and reruns the whole ECO
from the routed base database, so the first round's edits are made again in the same session.

- The scan taps of lanes 41 and 46 slewed at 434 and 368 ps into their long nets. A ``BUFx4``
  beside each tap now drives that wire (the rule takes every tap over 160 ps at SS, which were
  only those two), and the launch flop still sees only the tap's input.
- The link reset flag reached the holding synchronizer's first stage 4.3 ps too early in shift
  mode. An ``HB1xp67`` on that D input adds about 29 ps at SS.
- The leaves of the address branches of entries 15 and 21 sat about 20 um from their registers,
  each next to the other entry's. Every address register more than 15 um from its leaf and over
  60 ps at SS got a second leaf driver (``BUFx8``) beside it, three drivers for 16 registers.
- The gate enable paths with less than 10 ps of slack in the session took the LVT twin of every
  RVT cell on them (34 cells, same footprint). The last gate on the worst path is a ``NOR2x2``,
  which has no larger size, and moving the gate's clock later would have added to the address
  branches' skew.
- ``place4391`` (the queue's insert slot select, 18 loads across 40 um) went from ``BUFx5`` to
  ``BUFx12f``, because five of the nine slew misses were on its net and not behind the taps.

Before the reroute the edits were timed in the ECO's own session with the base SPEF (SS and FF):
setup went from -10.9 to +3.6 ps and the worst hold from +1.8 to +5.5 ps. The session moved 65
cells, placement legalized them within 4.6 um, and detailed routing ended with 0 violations
after 48 minutes. The design area is 5,532 um2 (50%).

Sign-off figures for both rounds (``signoff run signoff/pfc_channel.toml -j 6 --record``, in
``build/signoff/pfc_channel``), and the lane figures from ``make -f flow/flow.mk
pfc_channel-lane-skew``. Times in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first ECO
     - second ECO
   * - setup, func SS
     - 0
     - -1.6 (2 endpoints)
     - -0.6 (2)
   * - hold, shift SS
     - 0
     - -4.3 (1)
     - +10.2
   * - hold, func SS and FF
     - 0
     - met
     - +20.0, +5.8
   * - output hold of the lanes, func SS
     - 0
     - +0.5
     - -0.002 (``tx_lane[7]``)
   * - data pin slew at SS
     - 320
     - 442 (9 pins)
     - 339.5 (9 pins, all on ``place4391``'s net)
   * - register clock pin slew at TT
     - 60
     - 74.2 (15 pins)
     - 63.2 (1 pin, ``link_in_reset``)
   * - lanes minus ``txc`` at SS, late and early
     - 6.8, -27
     - 4.4, -26.5
     - 4.6, -27.0
   * - the same at FF
     - 6.8, -27
     - 6.5, -11.4
     - 6.8, -12.1
   * - return clock minus data spread at SS
     - 40
     - 35.9
     - 40.7
   * - ``core_clk`` registers at SS, min, mean, max
     - 545 to 645 with the top
     - 265, 332, 434
     - 269, 332, 434

The sign-off run ended with these lines:

::

  FAIL  electrical   6 of 13 items passed, 148 s
          fail slew/func/SS: 9 pins over; worst _42559_/A 0.3395 ns (at most 0.32), _42438_/A1 0.3384 ns (at most 0.32)
          fail port_buffers: 49 ports meet logic with no buffer or pad between: tx_lane[0], tx_lane[10], tx_lane[11], tx_lane[12], tx_lane[13] and 44 more
  FAIL  slack        40 of 42 items passed, 150 s
          fail setup/func/SS: -0.000598 ns (at least 0), u_request_path.u_queue.insert_below_previous$_DFF_P_/QN to u_request_path.u_queue.g_entry[21].u_address_gate/u_icg/ENA; 2 of 10125 endpoints miss, by 0.000925 ns in all
          fail output_hold/func/SS: -2e-06 ns (at least 0), u_request_path.u_request_link/launch_lane[7]$_SDFF_PP0_/QN to tx_lane[7]; 1 of 248 endpoints miss, by 2e-06 ns in all
  FAIL  clocks       11 of 13 items passed, 330 s
          fail slew/func/TT: 63.211 ps (at most 60), u_return_link.u_link_control.link_in_reset$_SDFFE_PP1P_/CLK; 1 of 4883 pins over
  FAIL  rtl          5 of 6 items passed, 707 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pfc_channel (not signed off): 23 passed; failed: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The views were written again from the new ``6_final`` and ``make -f flow/flow.mk
pfc_channel-views-check`` passed at SS and FF (1,824 figures within 5 ps).

Still open after the second round
---------------------------------

- The slew on ``place4391``'s net is set by its wire, not by its driver. The ``BUFx12f`` output
  switches in 38 ps, and the far NAND2 inputs still see 339 ps through 31.6 fF of wire. The fix is a
  second driver placed among the loads (around x = 95 um), in the same way as the clock leaves.
  The net is now also over the limit at TT and FF (336 and 341 ps), which it was not after the
  first round. We did not check how its route changed.
- The two gate enables still miss by 0.6 ps at SS after the LVT swap. The remaining choices are
  a buffer ahead of the ``NOR2x2`` near the gate, to cut the 108 ps slew at ``ENA`` and with it
  the gate's setup time, or a few ps of delay on that gate's clock.
- The full reroute moved untouched lane wiring. ``tx_lane[7]`` misses output hold by 0.002 ps at
  SS, the FF late side sits exactly on the window's 6.8 ps, the SS early side on -27.0 ps, and
  the return spread is 40.7 ps against 40. None of the lane cells were changed, so as long as
  the ECO reroutes every wire these figures move by a few tenths of a ps each round.
- The clock pin of the link reset flag is at 63.2 ps at TT. The flag hangs from an upper tree
  net (``clock_balance.tcl``), and it met the limit after the first round, so the reroute moved
  it. Its net was not looked at.
- ``rtl`` and ``port_buffers`` are unchanged and stay open for the reasons given above.
- ``runs/signoff.csv`` was written by this run and has not been committed yet.

Third ECO round
---------------

The third round adds four repairs to ``flow/pfc_channel/eco.tcl`` and again starts from the
routed base database, so the edits of both earlier rounds are made in the same session. This
time only the nets of new, resized and moved cells lose their wires. A swap to another Vt keeps
the footprint and pins, so such a cell is held in place and keeps its wiring. Every other net
keeps the routing of the base database: 29,545 of its 30,000 nets come out identical in the DEF
(12,974 after the second round), and 266 of the 275 request link nets. The nine others are the
outputs of the six scan taps that the first round resized and the flop outputs of lanes 1, 3 and
24, whose taps moved.

- Every address gate enable with less than 15 ps of slack and over 80 ps of slew at SS gets a
  ``BUFx4`` beside its driver. These were entries 20 and 21, whose last gate (``NOR2x2``)
  drove 30 to 40 um of wire to the ICG at 105 ps. Once routed, gate, buffer and wire took 61 to
  77 ps at SS where the gate alone had taken 47 ps, and the ICG's setup fell by only 6 to 11 ps,
  so entry 20 went from +13.5 to -4.9 ps. The four RVT cells left on the worst paths into both
  enables (``_30336_``, ``_35011_``, ``_35017_``, ``_35018_``) now take their LVT twins.
- ``place4391`` keeps its ``BUFx5``, and the 16 loads that saw over 250 ps get a second driver
  (``BUFx6f``) at their centre, at x = 97 um. The worst load on the two nets is now 107 ps at SS.
- The link reset flag gets its own clock buffer (``BUFx4``), placed beside the upper tree buffer
  that fed it and driven from that buffer's input. Its clock pin is at 17 ps at TT, and the flag
  is clocked 20 ps earlier than before at SS.
- The setup sizing takes every path within 5 ps of the limit, because sign-off read the second
  round 4 ps worse than the ECO's own session. On the base database it picked the same buffers as
  before.

Detailed routing of the changed nets (34 cells, 55 nets) stopped once on a scan enable pin that
no edit had touched, as in the first round::

  [ERROR DRT-1231] Pin u_decompressor.tile_low\[166\]$_DFF_P_/SE does not have access point

The script now catches that error, takes the wires out of the nets it names, and routes again in
the same session. The second attempt ended with 0 violations (1,372 after the first pass, none
after the eighth) after 69 minutes on 3 threads, and the whole ECO script took 86 minutes, the
stopped attempt included. The router sweeps the whole partition in its first pass even when few nets
are open, so the incremental route saved little time. It was kept because it leaves the lanes
as they were timed. The design area is 5,533 um2 (50%).

The LVT swaps of the enable paths were found after routing. They were made on the routed
database by the same commands in a short session of their own, and the flow's report and GDS
steps were run again. ``eco.tcl`` now makes them before placement, where a same-footprint swap
changes neither placement nor routing. Run again from the base database and stopped before
detailed routing, it gave the same 32,021 cells, masters and origins as the finished database.
Its routing was not run again. An earlier start of this round, with the flag's buffer placed at
the flag, was stopped before routing because the session's setup had dropped to -9.8 ps. That
figure turned out to come from the enable buffers, whose new wires the session cannot see, and
not from the flag.

Sign-off figures (``signoff run signoff/pfc_channel.toml -j 3 --record``), and the lane figures
from ``make -f flow/flow.mk pfc_channel-lane-skew``. Times in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - second ECO
     - third ECO
   * - setup, func SS
     - 0
     - -0.6 (2 endpoints)
     - +3.4 (entry 21's gate enable)
   * - output setup of the lanes, func SS and FF
     - 0
     - met
     - +2.2, +0.09 (``tx_lane[46]``)
   * - hold, func SS and FF
     - 0
     - +20.0, +5.8
     - +21.2, +3.3
   * - output hold of the lanes, func SS
     - 0
     - -0.002 (``tx_lane[7]``)
     - +0.47 (``tx_lane[10]``)
   * - hold, shift SS and TT
     - 0
     - +10.2 (SS)
     - +10.5, +9.7
   * - data pin slew at SS
     - 320
     - 339.5 (9 pins)
     - 300.6 (``launch_lane[37]/D``, untouched)
   * - register clock pin slew at TT
     - 60
     - 63.2 (1 pin)
     - 50.6
   * - lanes minus ``txc`` at SS, late and early
     - 6.8, -27
     - 4.6, -27.0
     - 4.6, -26.5
   * - the same at FF
     - 6.8, -27
     - 6.8, -12.1
     - 6.7, -11.6
   * - return clock minus data spread at SS
     - 40
     - 40.7
     - 39.9
   * - ``core_clk`` registers at SS, min, mean, max
     - 545 to 645 with the top
     - 269, 332, 434
     - 263, 333, 434

The sign-off run ended with these lines:

::

  OPEN  electrical   12 of 13 items passed, 290 s
          fail port_buffers: 49 ports meet logic with no buffer or pad between: tx_lane[0], tx_lane[10], tx_lane[11], tx_lane[12], tx_lane[13] and 44 more [open: ...]
  PASS  slack        42 of 42 items passed, 290 s
  PASS  clocks       13 of 13 items passed, 722 s
  OPEN  rtl          5 of 6 items passed, 1029 s
  SIGNOFF OPEN pfc_channel (not signed off): 25 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first sign-off run on the same database failed only because six rows of ``signoff/pending``
no longer had a miss under them. Those rows were removed and the run was repeated.

The views were written again from the new ``6_final``, now with the abstract's edge pins open on
M5 (pins and outline are unchanged), and ``make -f flow/flow.mk pfc_channel-views-check`` passed
at SS and FF (1,824 figures within 5 ps, worst 0.06 ps).

Still open after the third round
--------------------------------

- ``rtl`` and ``port_buffers`` are unchanged and stay open for the reasons given above. No port
  buffer was tried in this round.
- Several margins are thin: the lanes' late side at FF (+0.09 ps of setup), their early side at
  SS (+0.47 ps of hold), entry 21's gate enable (+3.4 ps) and the return spread (39.9 of 40 ps).
  Hold from the link reset flag fell to +5.5 ps at FF, because its clock now comes earlier.
- The write clock pins of slot macros 2 and 3 share one leaf and see 296 and 352 ps at SS (270 and
  353 ps on the base database). Sign-off's electrical check reports no pin over its limit, so it
  does not judge these macro pins. They were not looked at further.

Layout from a fresh synthesis
-----------------------------

The slot manager now declares its ``age`` array packed, so the partition was synthesized again
and laid out from the start with the committed scripts (``FLOW_CORES=4``). Synthesis gives
26,104 cells and 3,415 um2 in the partition's own logic, and the floorplan check passed at
placement (46.3%, eight chains of 609 to 610 flops). Sign-off's register pairing passes on it.
Round 3's ECO database was copied to the ``eco_round3``
variant and the older base to ``base_round3`` before the run.

The first global route had no overflow but missed setup by 54.5 ps at SS (TNS -1,971 ps, 176
endpoints after the flow's repair). Every failing path started at one of the queue's
``insert_below_match`` flops, and two of them drove nets that global routing had taken round slot
bank 2, because M2 and M4 can't cross a bank and the flop and its load stood on either side::

  Detour: _03317_ routed 95.8 um over a 16.0 um box, u_request_path.u_queue.insert_below_match[16]$_DFF_P_/QN slack -54.5 ps
  Detour: _03313_ routed 71.2 um over a 16.3 um box, u_request_path.u_queue.insert_below_match[20]$_DFF_P_/QN slack -11.0 ps

The ``SDFHx1`` drove the first one at 272 ps of slew and 198 ps of delay, and repair never
resizes scan flops. ``flow/pfc_channel/global_route_detours.tcl`` (``POST_GLOBAL_ROUTE_TCL``)
now puts a ``BUFx6f`` beside the driver of every net on a path within the setup margin whose
route is over three times its pins' box, and routes those nets again. That left -1.1 ps of
setup and -2.2 ps of hold at SS. A ``repair_timing`` after the buffers stopped with EST-0104 in
both tries, so the hook only buffers. Note that ``5_1_grt.odb`` was written by the hook in a
session of its own on the flow's global route, the same commands as the committed hook, and
the make target was not rerun with the final hook. The flow's ``5_global_route.rpt`` shows
the state before the buffers.

Detailed routing took 2 h 07 min on 4 threads, twice the previous route. It had 13,412
violations after the first pass and 3 or 4 from the seventh iteration on, where each
stubborn-tile pass took 6 to 13 minutes. It ran all 64 iterations and left two::

  violation type: Short
        srcs: net:_04671_ net:VSS
        bbox = (73.7650, 31.2960) - (73.9220, 31.3200) on Layer M4

Both are the same via of ``_04671_`` against bank 1's M4 supply at its east edge, and LVS sees
one short there. The route ended at 12:10, too late for the ECO's own route of an hour or more
before the 13:45 landing, so the ECO was not run and the ``eco`` variant still holds round 3.

``flow/pfc_channel/eco.tcl`` now finds every cell from the database. The four LVT swaps take the
RVT cells on every path within 15 ps into a buffered enable, the scan tap buffers take every
lane tap over 160 ps, the address leaves cover every entry, and the link reset flag and holding
synchronizer are found by their register names. The signal nets named in the base route's DRC
report are routed again with the changed nets. The smaller scan taps on six fixed lanes were
dropped. They gained 0.2 ps against lanes that now miss by 2.6 to 4.0 ps, and the session
can't rank the lanes, since the tree stage's SDC leaves them out. The edits were run on the new
routed database with detailed routing stubbed out. They made 37 new, resized or moved cells
and 65 nets to route, and the session's setup went from -24.3 to -0.5 ps (hold +1.6 ps). The
edits were 12 leaf drivers, two tap buffers, one second address leaf, 31 sizing steps on 17
buffers (most of them the head select), four LVT swaps and three enable buffers. No data net needed a second driver.

Sign-off of the new base routing (``signoff run signoff/pfc_channel.toml -j 3 -D variant=base
--out build/signoff/pfc_channel_base``, without ``--record``) and ``make pfc_channel-lane-skew
PFC_CHANNEL_VARIANT=base``, against round 3's final sign-off. Times in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - third ECO
     - new base routing
   * - setup, func SS
     - 0
     - +3.4
     - -24.3 (18 endpoints, ``head[0]`` through the head select buffers)
   * - output setup of the lanes, SS, TT and FF
     - 0
     - +2.2, met, +0.09
     - -2.6, -2.7, -4.0 (``tx_lane[22]``)
   * - hold, func SS and FF
     - 0
     - +21.2, +3.3
     - +2.2, +1.6
   * - hold, shift SS
     - 0
     - +10.5
     - +26.4
   * - register clock pin slew at TT
     - 60
     - 50.6
     - 103.1 (34 pins, ``g_entry[23]`` address registers)
   * - lanes minus ``txc`` at SS, late and early
     - 6.8, -27
     - 4.6, -26.5
     - 9.4, -24.8
   * - the same at FF
     - 6.8, -27
     - 6.7, -11.6
     - 10.8, -10.0
   * - return clock minus data spread at SS
     - 40
     - 39.9
     - 39.5
   * - ``core_clk`` registers at SS, min, mean, max
     - 545 to 645 with the top
     - 263, 333, 434
     - 276, 344, 437
   * - registers not paired with the RTL
     - 0
     - 9
     - 0
   * - routing violations, LVS shorts
     - 0
     - 0, 0
     - 2, 1
   * - static IR drop
     - 2.0%
     - 0.41%
     - 0.66%
   * - design area
     -
     - 5,533 um2
     - 5,631 um2 (51%)

The sign-off run ended with these lines::

  FAIL  routing      4 of 6 items passed, 413 s
  FAIL  lvs          6 of 7 items passed, 75 s
  FAIL  slack        38 of 42 items passed, 340 s
  FAIL  clocks       11 of 13 items passed, 851 s
  OPEN  electrical   12 of 13 items passed, 340 s
  FAIL  rtl          7 of 8 items passed, 895 s
          fail pending/registers: nothing fails under the pending row pfc_channel:rtl:registers: remove the row
  SIGNOFF FAIL pfc_channel (not signed off): 22 passed; failed: rtl, routing, lvs, slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Equivalence, crossings, gate-level bench, mutants, DRC, power and IR passed. ``record`` failed
because the run was compared with round 3's row in ``runs/signoff.csv`` (cell area 4,446.7
against 4,348.3 um2), and no row was written for this database.

Still open after the fresh layout
---------------------------------

- The ECO has not been run on the new base database, so nothing was signed off and no views
  were written from it. The ``eco`` variant, which the top and ``signoff/pfc_channel.toml``
  read, is still round 3's. Note that the sign-off configuration reads the synthesized netlist
  from ``base``, so a run on the ``eco`` variant now compares the new synthesis with round 3's
  layout.
- The request lanes now miss on both sides of the spread. Their late and early sides are 34.2
  ps apart at SS against a 33.8 ps window (31.1 ps in round 3), so no shift of ``txc`` or tap
  size can mend them. Their placement and wiring have not been looked at yet.
- The two M4 violations at bank 1 need the ECO's reroute of ``_04671_``.
- The capture flops sit 36 to 41 ps after the return clock's mean at SS, against the plan's
  25 ps (sign-off's port skew passes).
- ``port_buffers`` stays open for the reason given above.

The new base routing fails sign-off, so round 3 stays the partition's final layout, and the one
that the top reads. Its results were moved to the flow variant ``base_s5`` after these runs and
round 3's own base results put back in ``base``, so that the sign-off configuration, which reads
the synthesized netlist from ``base`` and the layout from ``eco``, again sees one netlist. The
``rtl`` row stays in ``signoff/pending`` until a new layout is signed off. Still to do on the
new layout: the ECO's route, views and a full sign-off, the lane spread of 34.2 ps at SS
against a 33.8 ps window, the 34 clock pins over the slew limit, and the M4 short at bank 1.
