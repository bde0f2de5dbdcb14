Fifth pass: the top's first routed database on its own trees, and a rebuild on a new machine
============================================================================================

Figures are at SS with 5% OCV and the setup uncertainty unless a corner is named.

Top: detailed route, finish and ECO of trial 10 (commit cbe2f0f)
----------------------------------------------------------------

These runs went on from the work area that the fourth pass left (``fourth_pass.rst``): trial
10's global route, stamped for the committed flow, with a copy of the fourth round's final
partition views (``PARTITION_VIEWS=<copy>``, the ECO variant's GDS, LEF and three Liberty
views). The machine that held the work area was replaced before the top's ECO and sign-off
ended, so none of these databases exists any more, and the figures below are the runs' own
logs as read during the session.

``make giglio_pfc-route`` (8 threads) took 2 h 53 min at a peak of 27.4 GB. Its first pass left
14,720 violations (the second pass's route, 26,212), then 2,408, 189 and 81, and it ended with
4 after all 64 iterations. The four are the M4 spacing violations of the second pass, one per
partition: ``u_laneN.ram_read_data[0]`` against the partition's M4 obstruction, which covers the
partition's full 62.64 um height, at y = 66.96 to 67.008 um, just above its north edge.

``make giglio_pfc-final`` (8 threads): the finish report gives -102.5 ps WNS and -9,462.4 ps TNS
(global route of trial 10: -157.9 ps and -8,909 ps). Its report stage took 526 s.

``make giglio_pfc-eco`` (8 threads) on that layout:

- shift step (``eco_shift.tcl``): the APB tree reached its registers 510.3 ps before the core
  tree under ``scan_clk``; six ``HB4`` cells at its root brought that to -22.0 ps, and shift
  hold in the session's own timing from -464.8 to -117.4 ps.
- ``eco.tcl`` started at -417.1 ps of setup and -336.9 ps of hold in its own session (func,
  both corners loaded): it sized up 57 of the 106 clock leaves, swapped 155 cells to LVT, sized
  up five buffers and four data drivers for slew, and placed hold buffers in rounds of 3,732,
  1,132, 142, 31, 7, 4 and 2 cells, then 103 for shift hold.
- Its detailed route was running when the machine was replaced; no figure after the ECO route
  exists.

``signoff run signoff/giglio_pfc.toml -D variant=base -j 4`` on the finished base layout had
reached these items when it stopped with the machine: equivalence, macros, LVS and power
passed, and slack was OPEN with 29 of its 42 items passed. The rest of that run, and the clock
insertion across the levels (``make clock-levels`` on that layout, 190,246 instances, no SPEF
warning), left no figure.

What the pass decided: the top's own trees route in under three hours on 8 threads, to the same
four violations as the second pass, and the top's ECO now starts from -102.5 ps of setup in
the finish report. The M4 spacing at the partitions' north edges needs a change in the top's
access to ``ram_read_data[0]``, since the router leaves it every time.

Rebuild on a new machine
------------------------

The work area was lost with the machine, so this session rebuilt both levels from a clean
checkout with ``make``. Two changes went in ahead of the rebuild:

- Scan (commit 8343dc1): a chain that starts on falling-edge flops now takes its first
  rising-edge flop as its head, behind a lockup latch that is open while that flop's clock is
  low. ``scan_in`` then reaches a rising-edge flop with a full shift period instead of half of
  one, which flat timing missed by 1,215.8 ps at SS in the first pass.
- Top floorplan: each descriptor macro stands one M4 track (48 nm) above its partition. The
  macro's ``rd_out[0]`` pin lies 48 nm above the macro's edge, and so 48 nm above the
  partition's M4 obstruction, where the kit's spacing table asks 72 nm next to wide metal.
  That is the four violations that every top route has left at y = 66.96 um.

Partition
~~~~~~~~~

``make giglio_pfc-partition`` (8 threads). The new chain order moved the placement, and global
route stopped on overflow twice (GRT-0116):

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - result
   * - 60 rounds, M2 to M5 derated by 20%
     - 25, 33, 15, 10, 8 and 6 congested tiles at rounds 10 to 60
     - 9 overflows (8 on M4), stopped
   * - 100 rounds
     - 6, 4, 2, 3 and 2 tiles at rounds 60 to 100
     - 6 overflows on M4, stopped; the router asked for 14% on M4
   * - 100 rounds, M4 derated by 15% (commit aaa4e90)
     - no overflow after 49 rounds
     - routed

The last two edges over capacity lay beside the M5 strap columns at x = 114.6 and 119.7 um,
where each strap's via stack takes M4 tracks. The base route then took 55 min on 8 threads and
ended with 0 violations after 12,908 in its first pass. The finish report gave -18.15 ps WNS
and -294.0 ps TNS (fourth round: -36.9 ps and -190.6 ps).

ECO, first round: 50 new, resized or moved cells; the route stopped on DRT-1231 at ``_01464_``
in its first session, and the make target's second session ended with 0 violations. The finish
report gives +7.21 ps WNS and 0 TNS. The LEF is identical to the base route's.

Our own checks on this layout:

- ``make pfc_channel-lane-skew``: request lanes +9.0 / -23.1 ps at SS and +10.9 / -8.5 ps at FF
  against the window +6.8 / -27 ps; ``txc`` at 415.2 ps after ``core_clk`` at SS. The return
  link's clock minus data spread is 37.0 ps at SS and 17.5 ps at FF (at most 40). Port
  registers are -41.3 to -7.8 ps (``core_clk``) and +33.8 to +50.8 ps (capture flops) from their
  clock's mean at SS.
- ``make scan-shift-pfc_channel``: passes on all eight chains. Chain 0 holds 154 falling-edge
  and 455 rising-edge flops behind one lockup, and a walking one leaves every chain after its
  length.
- ``make scan-shift-broken``: fails on all three bad copies, as it must, the bypassed lockup in
  the chain trace.
- ``make pfc_channel-views-check``: passes at SS and FF, 1,824 figures within 5 ps.

``signoff run signoff/pfc_channel.toml -j 6`` on this layout::

  SIGNOFF FAIL pfc_channel (not signed off): 25 passed; failed: clocks; open: slack,
  electrical

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``output_setup`` (pending)
     - -2.2 ps SS, -2.6 ps TT, -4.1 ps FF (lane 28)
     - the request lanes against ``txc``, as before
   * - ``hold/shift``
     - -61.2 ps SS, -37.1 ps TT, -23.6 ps FF
     - chain 0's lockup opens on the core tree, and the capture flop behind it samples about
       70 ps later on the return clock's tree
   * - ``hold/shift``
     - -7.8, -4.3 and -2.0 ps at SS
     - the completion FIFO's read pointer into its synchronizer's first stages
   * - ``hold/func/FF``
     - -5.2 ps, 3 endpoints
     - scan inputs of decompressor and queue registers
   * - ``port_skew/rx_clk``
     - 50.8 ps at SS (at most 46.9), 18 of 154 capture flops
     - the capture flops span 33.8 to 50.8 ps after the return clock's mean, where the fourth
       round's spanned 32.7 to 37.3 ps

Every other item passes: DRC, LVS, routing (0 violations, 211,170 um), IR drop (0.41%), power
(41.83 mW), equivalence, bench, coverage, mutants and gate simulation.

ECO, second round (commit 55b89b3): two ``HB4xp67`` in front of the capture flop that chain 0's
lockup feeds, an ``HB1xp67`` on each of the read pointer synchronizer's four first stages, and
one on each of three scan inputs that missed hold at FF (-5.2, -1.8 and -0.9 ps in the session);
59 new, resized or moved cells. The route stopped on DRT-1231 at ``_01464_`` again, and the
second session ended with 0 violations. The finish report gives +9.89 ps WNS and 0 TNS.
Lane skew is unchanged (+9.0 / -23.1 ps at SS, +10.9 / -8.5 ps at FF), and
``make scan-shift-pfc_channel`` passes on all eight chains, and ``make pfc_channel-views-check``
passes on this round's views at SS and FF (1,824 figures within 5 ps).

``signoff run signoff/pfc_channel.toml -j 12 --record`` on that layout::

  SIGNOFF OPEN pfc_channel (not signed off): 25 passed; open: slack, clocks, electrical

Every hold item now passes: worst +1.5 ps at FF and +3.9 ps at SS in func, +6.1 ps at SS in
shift. What is left is the pending rows: the lanes' output setup against ``txc`` (-2.2 ps at
SS, -2.6 ps at TT, -4.1 ps at FF), their port buffers, and the capture flops' port skew
(50.9 ps at SS, at most 46.9). DRC, LVS, routing (0 violations), IR drop (0.41%), power
(41.83 mW), equivalence, bench, coverage, mutants and gate simulation pass.
``runs/signoff.csv`` now holds this run.

Top
~~~

``make giglio_pfc-grt PARTITION_VIEWS=<copy>`` (6 threads), with the new floorplan, read the
views of the rebuilt partition's base route (its LEF is identical to the ECO's; the Liberty
views differ by the ECO's edits), so this run is not exactly what ``make`` gives from the ECO's
views. Synthesis read the placed partition's views, which give the same netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass, trial 10
     - fifth pass
   * - core clock mean at SS, against 595 ps
     - 666.6 ps
     - 647.7 ps
   * - setup after the tree's repair
     - -153.2 ps
     - -154.3 ps (``u_merge`` head 3, behind ``mc_ready``)
   * - hold buffers after the tree, and the worst left
     - 14,344, -191.2 ps
     - 14,476, -219.7 ps (lane 3's descriptor macro ``wd_in[18]``)
   * - global route
     - no overflow, -157.9 ps WNS, -8,909 ps TNS
     - no overflow, -132.9 ps WNS, -8,609 ps TNS

The tree took 35 min of repair and 49 min of ``clock_balance.tcl``, and global route 13 min.
Detailed routing was not started, since it takes about three hours and the session had less
left; the four macro pins are therefore not yet shown to route clean.

Top: detailed route and finish of the rebuild (commit 558e9c1)
--------------------------------------------------------------

The next session found the rebuild's work area intact and went on from the global route above
(``make giglio_pfc-final PARTITION_VIEWS=<copy> FLOW_CORES=12``; the top's stamp matched the
checkout, so no stage before detailed routing ran again). The copy it read had been taken after
the partition's first ECO round, not its second: the LEF is the same, but the GDS and the three
Liberty views are the first round's. A sign-off DRC run on the finished base layout
(``--only drc``) showed it: ``gds/cells`` failed with "pfc_channel is not drawn as in its
library", while the deck's own rules gave 0 violations on its 198 windows. The base GDS was then
merged again (ORFS ``do-gds``) from a copy of the second round's views, which every later run
below reads. The top's route, finish and ECO decisions were made with the first round's
Liberty views; sign-off times the top with the second round's.

Detailed routing took 2 h 26 min on 12 threads at a peak of 30.0 GB. Its passes left 26,268,
3,743, 2,962, 262 and 78 violations, then 6 and 3 in the guide-tile passes, and 0 after the
first stubborn-tile pass. The four M4 spacing violations at the descriptor macros'
``rd_out[0]`` are gone with the macros one track higher. The router's report after its fifth
pass lists the six then left: five M1 to M4 spacing violations and a short beside the gated
clock of an APB counter at x = 340 um, and one M2 spacing violation against an obstruction at
x = 261.5 um; the later passes cleared them.

The finish report (511 s) gives -73.18 ps WNS and -4,035.7 ps TNS (global route: -132.9 ps and
-8,609 ps), in line with the 20 to 45 ps that detailed routing usually gains. The worst path is
``mc_ready`` into ``u_merge`` head 0 and on to lane 0's FIFO count (the input arrives 420 ps
after its reference register's clock, at 1,056 ps, and the head's ``OA211x2`` drives 143 ps of
slew into its fan-out). The finish report's worst hold is -242.4 ps at lane 3's descriptor
macro ``wd_in`` and -70.9 ps at an APB scan input, which the ECO stage mends.

Top: sign-off of the routed base layout, before the ECO
-------------------------------------------------------

``signoff run signoff/giglio_pfc.toml -D variant=base`` on the finished base layout, with the
partition's second-round views, in two runs of its own (``--only``, so neither is a sign-off):

- ``--only drc -j 3`` (before the GDS was merged again, see above): the deck ran 258 rules on 198
  of the die's 988 windows in 3,645 s and found 0 violations; 119,278 markers lie in the 18
  rules that stock blocks break too. ``gds/cells`` failed on the partition's first-round GDS.
- ``--only drc -j 3`` again, on the GDS merged with the second-round partition GDS (next
  working session, same layout): PASS, 3 of 3 items in 3,601 s; the deck found 0 violations on
  198 of the 988 windows, with 119,268 markers in the 18 rules that stock blocks break too, and
  the descriptor macros read as black boxes with their LEF pins.
- ``--only placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,
  electrical,levels -j 3``: placement, macros, grid, LVS, power, IR drop, corners and
  parasitics pass; antenna is not applicable in this kit.

  - routing: every item passes, so the pending row ``giglio_pfc:routing`` (the four M4 spacing
    violations) is removed.
  - slack: 29 of 42 items pass. Setup -91.2 ps at SS (``mc_ready`` into lane 0's FIFO count,
    229 endpoints); the request lanes at the top's pins -94.0 ps at SS, -65.7 ps at TT and
    -50.2 ps at FF (``ch1_tx_lane[28]``, 196 of 921 outputs); hold -242.4 ps at SS, -203.5 ps
    at TT and -185.7 ps at FF at lane 3's descriptor macro ``wd_in`` (2,276 endpoints at FF);
    shift hold -479.3 ps at SS (APB registers into the core's synchronizers, 1,484 endpoints)
    and ``apb_prdata`` output hold -84.9 ps in shift.
  - clocks: 10 of 13 items pass. 44 of 956 ``core_clk`` port registers stand up to 76.1 ps from
    their clock's mean at SS (at most 46.9; mean 609.3 ps), and 297 clock pins exceed 60 ps of
    slew at TT (worst 234.8 ps at lane 3's FIFO ``read_select``).
  - electrical: 21 pins over 320 ps of slew at SS, worst 363.5 ps.
  - levels: the partition's sign-off is OPEN.

These are the figures the ECO stage starts from; the hold, shift hold and clock slew misses are
what it is written to mend.

Top: ECO of the rebuild
-----------------------

``make giglio_pfc-eco PARTITION_VIEWS=<copy> FLOW_CORES=12`` on that layout (the first-round
partition views, see above):

- shift step (``eco_shift.tcl``): the APB tree reached its 803 registers 540.0 ps before the
  core tree's 14,855 under ``scan_clk``; six ``HB4xp67`` cells on the APB clock mux's scan input
  brought that to 35.9 ps, and shift hold in the session's own timing from -479.3 to -101.3 ps.
- ``eco.tcl`` (func, both corners in one session): 52 of 108 clock leaves sized up, 112 cells to
  LVT, 6 buffers sized up, second drivers on two data nets for slew, and hold delay cells in
  rounds of 3,250, 1,330, 239, 62, 35, 35 and 5, then 90 for shift hold: 5,144 new, resized or
  moved cells and 8,457 nets routed again. With both corners loaded, ``txc`` takes a mix of
  their latencies, so the session's own setup figure (-423.8 ps at ``ch0_tx_lane[28]``) is not
  sign-off's; the script leaves the link nets alone.
- Its detailed route stopped on a pin without an access point (DRT-1231) in each of its first
  three sessions, each time on a register that no edit moved: the ``SE`` pins of
  ``u_merge.g_lane[0].u_fifo.g_entry[0].data[87]`` and
  ``u_registers.g_counter[0].u_high.value[22]`` in the first pass of the first session, then
  ``u_merge.g_samples[1].g_gate[5].samples_inverted[5]/SE`` and
  ``u_merge.g_lane[2].u_fifo.g_entry[4].data[153]/SI`` at 60% of the third pass of the second
  and third sessions (about 20 minutes into each route). Each session took the named nets'
  wires out, and the next stop came on another register. The stops come late in the route,
  where the router widens its regions and rips up nets that kept their base wiring; a register
  whose neighbour was placed or resized may then find its old access points blocked. Taking out
  the wires of the nets on the registers beside each placed cell, ahead of the route, is the
  change this pointed to (tried below).
- The fourth and last session stopped the same way, at 60% of the third pass, on
  ``u_registers.stride_inverted[53]/D`` and the ``SE`` pins of two APB synchronizer registers,
  and ``make`` ended with "ECO: route stopped in all 4 sessions". No ECO database exists, and
  the top's full sign-off on an ECO layout has not been run.
- A trial of that change (not kept): the ECO route also took out the wires of the signal nets
  on every register in the same row within two sites of a changed cell (1,093 registers,
  11,306 nets routed again in all), with the second-round partition views, on 14 threads. Its
  first session stopped in the first pass on ``u_registers.g_counter[0].u_high.value[22]/SE``
  as before, and its second at 60% of the third pass on
  ``u_merge.g_samples[1].g_gate[5].samples_inverted[5]/SE`` as before (first pass 14,795
  violations, second 3,676). Whether those two registers were among the 1,093 was not
  checked. The change did not clear the stops, so it was not kept; the trial was stopped in its
  third session for the end of the working session.

Top: what the ECO's DRT-1231 stops are not (probe)
----------------------------------------------------

A copy of ``eco.tcl`` that stops after ``eco_place`` and ``partition_access.tcl`` wrote the
placed ECO database (5,144 changed cells, second-round partition views, 8 threads) and then ran
``pin_access`` on it, with the base database's preferred access points recorded before the
edits:

- 243,495 pins carry a preferred access point in the routed base database. After the edits,
  ``pin_access`` gives another one to 79 of them, all on cells that the ECO resized (the clock
  leaves and buffers that it sizes up). No untouched cell's pin lost or moved its access point,
  so the stops do not come from access points that new neighbours block.
- The seven pins that stopped the route (``D``, ``SE`` and ``SI`` of ``SDFHx1`` registers, each
  pin with an M2 shape) sit on cells that no edit touched, on nets that no edit touched. Five of
  the seven have a new delay cell beside them: two one site away in the same row, three in the
  row above or below, across their width. The other two have no changed cell within 216 nm.
- In the router (OpenROAD 26Q2), DRT-1231 is raised while a region of the search and repair
  passes collects a net's pins from the wires' ends that lie on a pin shape, when none of that
  pin's access points falls inside the region. A net keeps its base wiring there until a
  violation nearby rips it up, so each session found one to three more pins.

From this, ``eco_route`` gained a scope in which every signal net loses its wires and is routed
again along its guides, with the guides of the nets that no edit touched kept from the base
global route; the clock nets that no edit touched keep the wiring that the tree was timed with
(2,310 of them). The top's ECO uses it (``flow/giglio_pfc/eco.tcl``); the partition's ECO keeps
routing only its changed nets.

Top: ECO with every signal net routed again (commit e926ac7)
-----------------------------------------------------------

``make giglio_pfc-eco PARTITION_VIEWS=<copy of the second-round views> FLOW_CORES=12`` on the
routed base layout. The top's stamp matched the checkout, so no earlier stage ran again; the
base GDS was merged once more (16 s) from the same views.

- The shift step and ``eco.tcl``'s edits came out as in the last run, cell for cell: six
  ``HB4xp67`` on the APB clock mux's scan input, 52 of 108 clock leaves sized up, 112 cells to
  LVT, 6 buffers sized up, two data-slew drivers and hold rounds of 3,250, 1,330, 239, 62, 35,
  35 and 5 delay cells with 90 more for shift hold: 5,144 changed cells.
- ``eco_route`` with the scope ``signal``: 74,796 nets routed again, and 2,310 clock nets that
  no edit touched kept their wires.
- Detailed route: one session, 2 h 08 min on 12 threads, peak 31.8 GB. Violations went
  29,569, 5,182, 4,466, 203, 45, 9, 4, 4, 1, 1, 1, 0. No DRT-1231 stop.
- Fill (134,546 filler cells), ``global_connect``, ``check_placement`` and ``write_db`` of
  ``6_1_fill.odb`` ran, and then the session ended with "invalid command name ')'" at the
  script's last line, so ``make`` stopped before its last two steps. ``eco.tcl`` had been
  edited (a comment above the route call) while the session ran, and OpenROAD reads a sourced
  script as it goes. A session on the written database found every net of two or more pins
  wired, 134,546 fillers, no supply pin unconnected and a clean ``check_placement``. The two
  remaining steps of the target, the copy of ``6_1_fill.sdc`` and ``do-6_report do-gds`` of
  the variant ``eco``, were run by hand, as ``make -n`` prints them. A clean run of the target
  has not been made since.
- Finish report: -78.64 ps WNS, -1,985.1 ps TNS (base: -73.18 ps, -4,035.7 ps); worst hold
  -8.79 ps. 19 pins over 320 ps of slew, worst 365.1 ps at lane 3's FIFO ``read_select``
  clock pins behind ``clock_balance_86``, one of ``clock_balance.tcl``'s delay cells, which
  drives them directly; the ECO's leaf step sizes only buffers and clock gates.

Own checks on the ECO layout (same working session):

- ``make final-layout``: both levels pass; the top 68.5% utilization without fill, channels
  5.04 um, no SLVT cell, 1,370,867 routed shapes with none in the keep-out.
- ``make scan-shift-giglio_pfc``: SCAN PASS, 40 chains, 35,165 flops, 609 to 1,957 long, 0
  mismatches and 0 unknown bits.
- ``make giglio_pfc-views``: slow, typical and fast views written, each in a session of its own.
- ``make flat-timing`` (func and shift, SS and FF, both levels' final netlists and SPEF, no
  SPEF warning and no unannotated net):

  - func SS: setup -103.8 ps (TNS -12,772.7 ps), hold -4.8 ps; func FF: setup -27.8 ps, hold
    -7.4 ps (first pass: -1,074.2 / -336.6 ps and -223.9 / -286.8 ps).
  - request lanes at the top's pins: setup -53.0 to -54.0 ps at SS and -27.2 to -27.8 ps at FF
    on all four links, hold +42.9 ps and +37.1 ps; return lanes +452.9 ps setup and +10.3 ps
    hold at SS.
  - shift: setup met; hold -402.2 ps at SS and -263.0 ps at FF, from partition 0's
    ``u_emit_queue.read_slot[4]`` into the top's ``u_lane0.read_notice_slot[4]``, and -263.6 ps
    at SS across partition 1's edge; partitions 2 and 3 meet it. Under ``scan_clk`` the top's
    register is clocked at 1,063.4 ps and partition 0's at 512.0 ps at SS
    (``build/levels/flat_shift_slow_boundary.txt``). Sign-off times the top through
    the partition's views, which are written in func mode, and does not see these paths.

- ``make clock-levels``: ``core_clk`` over both levels 415.5 to 788.6 ps at SS, mean 622.7 ps
  (plan 595 +-25 ps; base layout 647.7 ps at placement parasitics), 7,768 sinks outside 545 to
  645 ps; each partition's ``rx_clk`` 379.7 to 453.4 ps against 310 to 390 ps; port registers:
  the top's 6,748 ``core_clk`` port registers -73.1 to +155.7 ps from the mean at SS, the
  capture flops +39.7 to +56.9 ps.

Top: sign-off of the ECO layout
-------------------------------

``signoff run signoff/giglio_pfc.toml -j 6 --record`` (variant ``eco``, the partition's second
ECO round), 2,862 s for its longest check (drc): SIGNOFF OPEN, 25 passed; open: slack, clocks,
electrical and levels, each of them a row of ``signoff/pending``; no check failed.
``runs/signoff.csv`` holds this run's figures (power 211.77 mW, 599,598 um of wire, 51,015
cells at synthesis).

- Pass: lock, size, placement, design, structure, grid, crossings, parasitics, corners,
  coverage, equivalence, macros, LVS, bench, routing, power, IR drop (0.56% on VDD, 0.85% on
  VSS, ideal supplies on the 145 M7 pin shapes of each rail), exceptions, constrained, sdc,
  gatesim, rtl, mutants, drc and goals. drc: 0 violations on 198 of the 988 windows, 119,106
  markers in the 18 rules that stock blocks break too, and ``gds/cells`` passes with the
  partition's second-round GDS. Antenna is not applicable in this kit.
- slack, 32 of 42 items: setup -95.8 ps at SS (``mc_ready`` into a sample gate's enable, 82
  endpoints; before the ECO -91.2 ps and 229); request lanes at the top's pins -94.4 ps at SS,
  -66.0 ps at TT and -50.4 ps at FF (``ch1_tx_lane[28]``, 196 of 921); hold -4.8 ps at SS
  (6 endpoints), -1.6 ps at TT (2) and -7.4 ps at FF (30), against -242.4 and -185.7 ps
  (2,276) before the ECO; shift hold -46.8 ps at SS (94), -19.8 ps at TT (66) and -46.9 ps at
  FF (214), against -479.3 ps. ``apb_prdata``'s output hold in shift passes now.
- clocks, 10 of 13 items: 264 of 15,658 clock pins over 60 ps of slew at TT (297 before), worst
  236.4 ps at lane 3's FIFO ``read_select``; 39 of 956 ``core_clk`` port registers up to
  76.7 ps from the mean of 610.7 ps at SS (at most 46.9).
- electrical: 19 pins over 320 ps of slew at SS, worst 365.1 ps at the same registers.
- levels: the partition's sign-off is OPEN.
- ``make bench-figures`` on this run's report: 68.23 GB/s (at least 64.8) and 14.4 cycles (at
  most 21): pass.

Partition: a second leaf for the request lanes (probe, not taken)
-----------------------------------------------------------------

On the fourth round's final partition, all 49 request launch registers and ``txc``'s forward
cell hang on one clock leaf (``txc_leaf``), whose registers stood in seven columns between
x = 129.2 and 139.5 um and took their clock at 336.4 to 341.4 ps at SS, the western columns
latest by their wire. The split of the lanes' delay on that database at SS: clock-to-output
spread 5.5 ps (6.0 ps at FF), inverters 7.3 to 9.6 ps, reset gates 33.4 to 35.1 ps, and the wire
to the port 0.9 to 3.3 ps.

The probe gave the 24 registers clocked more than 2 ps after the earliest a second ``BUFx16f``
leaf, fed from ``txc_leaf``'s input, in the partition's ECO script. The ECO route stopped on
DRT-1231 at ``group_data[145]``'s scan input as before and its second session ended at 0
violations; the finish report gave +6.70 ps. Lane skew became worse: +10.9 / -35.6 ps at SS and
+10.6 / -18.7 ps at FF (as built, +8.1 / -25.1 and +10.6 / -9.9). ``txc`` came 4.7 ps earlier
(408.9 ps after ``core_clk`` at SS, against 413.6), because its forward cell hangs on
``txc_leaf``, which lost half its load. The clone's 25 registers then took their clock at 330.5
to 333.0 ps and ``txc_leaf``'s 27 at 333.3 to 335.6 ps. The lanes' span grew by 10.5 ps at SS
and 8.8 ps at FF: the two leaves did not come out at one latency, and ``txc`` moved with one of
them. A split leaf does not help while the forward cell shares one of its halves, so the ECO
script was left as it was.

Partition: forward paths and NOR2 lanes (probe, not built)
----------------------------------------------------------

A probe on the first-round ECO database of this rebuild, with ``flow/lane_skew.tcl``'s measure in
sessions that edit the netlist after reading the SPEF, each corner in a session of its own (68
variants). New nets carry no parasitics there, so each promising variant was measured again with
a lumped load of 0.22 fF per um of pin span on every new net and on ``txc`` (the median of the
lanes' own extracted nets). The baseline reproduces the lane-skew figures above exactly.

Lanes and ``txc`` add independently: across 57 forward paths the latest lane is A less the
forward path's early delay and the earliest is B less its late delay, within 0.1 ps, where A and
B depend on the lanes alone. The lanes as built take 20.8 ps of the 33.8 ps window at SS before
``txc`` is counted, and the ``HB2xp67`` forward cell takes 11.7 ps more through OCV, so no
forward path alone centres both corners. Paths built from the lanes' own cell kinds (inverters
and an ``AND2x4`` tied high) spread 34 to 44 ps at SS and fail on OCV.

.. list-table::
   :header-rows: 1

   * - lanes; forward path
     - SS latest / earliest
     - FF latest / earliest
     - margin, with the lumped load
   * - as built; ``HB2xp67`` SLVT
     - +9.0 / -23.1
     - +10.9 / -8.5
     - -4.1
   * - as built; ``HB4xp67``, ``HB1xp67``, ``BUFx4`` SLVT
     - +7.7 / -27.3
     - +3.5 / -18.1
     - -0.9
   * - ``NOR2x2`` SLVT on ``QN`` and the inverted reset; as built
     - -7.2 / -34.4
     - +3.4 / -15.9
     - -7.4
   * - ``NOR2x2`` SLVT; ``HB4xp67`` and ``BUFx4`` SLVT
     - +5.2 / -22.9
     - +3.9 / -16.6
     - +1.6 (+0.1)

A NOR2 gate per lane, on the flop's ``QN`` and an inverted reset, drops the inverter and halves
the lanes' spread at SS to 15.5 ps; with a two-stage SLVT forward path it is the only variant
that fits both corners, by 1.6 ps without and 0.1 ps with the lumped wire load. That is within
the probe's own uncertainty, so it was not built in this session. Building it changes
``pfc_clock_forward`` to two cells, the lanes' gate, the link placement and the lane-skew
script's port walk, and the SLVT gate library must be read at every corner. The TT corner,
legality, routing and formal equivalence of the variant were not run.
