Ninth pass: both levels from the RTL of commit fec7e8c
======================================================

Figures are at SS with 5% OCV and the setup uncertainty unless a corner is named.

Two faults in the RTL were mended at commit fec7e8c, so both levels are laid out again from that
RTL. The work area held no earlier layout when the pass began, and every stage ran from
synthesis.

RTL changes and their runs (commits fec7e8c, e090520)
-----------------------------------------------------

- Slot timeout: the quarter tick counter took a new period only when it ran out, so after a
  lower ``SLOT_TIMEOUT`` it first counted down the old quarter (1,023 cycles after the reset value
  4096). It now reloads whenever it stands above the new period.
- Configuration capture: the core copied the picture table at the first cycle it saw
  ``CTRL.ENABLE`` again, while records taken under the old table were still in the intake and the
  mapper, which reads the copy live. The capture and the core's enable now wait until the mapper's
  ``busy`` is low.

The bench gained two runs, which stand as an extra bench in both sign-off configurations,
because a design's bench holds twelve runs at most:

.. list-table::
   :header-rows: 1

   * - run
     - RTL before fec7e8c
     - RTL of fec7e8c
   * - ``timeout_change``
     - every link's lost tile leaves 182 cycles after its request under ``SLOT_TIMEOUT`` 100
       (at most 142 allowed) and 418 under 31 (at most 57): BENCH FAIL, 32 errors
     - 123 and 46 cycles: BENCH PASS
   * - ``config_change``
     - from block 42 on, groups from the second table's addresses: BENCH FAIL, 45,312 errors
     - BENCH PASS

``signoff run signoff/giglio_pfc.toml --only lock,design,bench,coverage,mutants -j 4`` (own
``--out``): every check passes. The first run left one control mutant alive,
``tick_count > tick_period`` stuck at 0 in partition 1's slot manager, since every lost tile of
``timeout_change`` was then on link 0. The run now loses a tile on every link, and the repeat
caught that mutant (``test=timeout_change``); mutants 100% of all and 95% of control by the
design's own bench. The partition's run gave bench 17 of 17, coverage 100% of lines and
branches, and mutants 86.7% and 90.0%.

Own checks (commits 01aeef7, 4d32b0e, f735399)
----------------------------------------------

``make pfc_channel-lane-skew`` printed its figures and compared none with a limit, and its recipe
kept ``tee``'s status. It now holds port registers to 25 ps from their clock's mean, the return
link's spread to 40 ps and the request lanes to +6.8 / -27 ps of ``txc``, runs both corners and
fails on a miss or a failed session. Its first run on the new partition crashed at FF (signal 11
in ``getProperty``): the two path ends of a lane were searched before either slack was read, and
a path end does not outlive the next search. The target failed on that crash, as it must
(session exit status 139), and gave a wrong +6.5 ps at SS; each slack is now read after its own
search.

The same audit of the other own checks made flat timing, clock levels, final layout, the
floorplan check, the bench figures, the views comparison, scan shift and the four-state check
fail on a limit that is not a number, a stopped session, a missing input or an empty
measurement. Bad inputs seen failing (``make levels-bad-inputs LEVELS_BAD_CASES=...``)::

    FAIL bench_latency_cycles is '14.4', not a number to hold at most 21.0 core cycles
    FAIL .../views/flat_stopped.txt has no end line, so its session stopped; see the log beside it
    FAIL tx lane against txc max tx_lane[0] - worst: flat -5.61, view -4.61, difference 1.00 ps, tolerance 0.5 ps

The cases that read a routed database of both levels wait for the top's new layout.

Partition: flow and the first two rounds
----------------------------------------

``make giglio_pfc-partition FLOW_CORES=8`` (synthesis to the second round and its views), on
flow inputs whose content stamp (``flow/stamp.sh``) is the same at every commit from fec7e8c on:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 0:51
     - 26,085 cells
   * - global route
     - 6:14
     - no overflow
   * - detailed route
     - 39:58, peak 16.0 GB
     - 12,018 → 1,903 → 1,450 → 68 → 17 → 14 → 14 → 0 violations
   * - finish
     - 1:58
     - worst setup slack +9.63 ps in the flow's report
   * - first round (``eco``)
     - 22 min
     - 22 new, resized or moved cells, 40 nets routed again, violations 749 → 332 → 318 → 2 →
       1 → 1 → 0; +14.45 ps
   * - second round (``eco2``)
     - 2 min
     - the capture sub-tree's buffers in SLVT, no wire changed

``signoff run signoff/pfc_channel.toml -j 4 --record`` on ``eco2``: SIGNOFF FAIL, 25 passed;
failed: clocks; open: slack, electrical.

- clocks: 5 of 4,884 clock pins over 60 ps of slew at TT, worst 89.6 ps, in both modes. They are
  the request path's ``sent_first_slot`` and ``sent_second_slot`` registers, placed 42 um from
  their leaf ``clkbuf_2_1__f_u_request_path.request_clk`` (92 ps at SS in a probe).
- slack: output setup of the request lanes -0.7 ps at SS, -1.2 ps at TT and -2.6 ps at FF (lane
  43; sixth pass -2.2, -2.6 and -4.1 ps); hold at FF -4.0 ps in func (the scan input of
  ``u_queue.g_entry[26].address[0]``) and -5.3 ps in shift (the write pointer synchronizer's
  first stages, -4.8 to -5.3 ps, and the same scan input).
- electrical: the lanes' port buffers, as before (pending).
- Passes: drc (36 of 133 windows), lvs, routing, IR, power (41.83 mW), equivalence, gate
  simulation, bench, coverage, mutants.

Own checks on ``eco2``:

- ``make pfc_channel-lane-skew`` fails, on its figures::

    core_clk  4025 sinks  insertion 284.1 to 433.9, mean 328.3 ps  skew 149.7 ps  318 port registers -38.2 to +7.6 ps from the mean
    rx_clk     857 sinks  insertion 317.1 to 416.6, mean 332.6 ps  skew 99.6 ps  154 port registers -5.3 to -2.1 ps from the mean
    return     154 capture flops  clock minus data 209.5 to 241.2 ps  spread 31.7 ps
    request     49 lanes  txc 407.2 ps after core_clk  lane minus txc: latest 7.5 ps (window 6.8), earliest -26.7 ps (window -27.0)
    lane skew slow: FAIL, 2 figures over their limits
    request     49 lanes  txc 229.0 ps after core_clk  lane minus txc: latest 9.4 ps (window 6.8), earliest -10.9 ps (window -27.0)
    lane skew fast: FAIL, 1 figures over their limits

  The capture flops now sit within 5.3 ps of the return clock's mean (sixth pass +17.2 to
  +31.8 ps), and the return spread holds (31.7 ps at SS, 15.7 ps at FF).
- ``make pfc_channel-views-check``: VIEW CHECK PASS, 1,824 figures at each corner.
- ``make final-layout-pfc_channel``: passes, 49.7% without fill, SLVT 132 of 29,582 cells
  (0.45%).
- ``make scan-shift-pfc_channel``: SCAN PASS, 8 chains of 609 and 610 flops.

The top's clock settings take the partition's new mean arrivals at SS (commit e148dd6):
``PARTITION_CORE_INSERTION`` 328 ps (was 333) and ``PARTITION_RX_INSERTION`` 333 ps (was 339).

Partition: third round
----------------------

``make -o pfc_channel-eco2 pfc_channel-eco3 FLOW_CORES=6`` (``flow/pfc_channel/eco_third.tcl``, on
the second round's final database with its extracted parasitics):

- a leaf of its own (BUFx8) at the centre of the five far registers, fed from their leaf's input,
  so that the long wire moves up one level;
- HB1 hold cells on the write pointer synchronizer's four first stages, and on three scan inputs
  under 3 ps at FF (``g_entry[26].address[0]``, ``read_count[3]``, ``age[147]``);
- 8 new cells, 16 nets routed again, violations 329 → 210 → 198 → 5 → 0, 30 min on 6 threads.
  The flow's finish report gives +0.04 ps of setup at SS, on the path from ``u_queue.head[1]``
  into ``sent_first_slot[2]``, which the old leaf had clocked about 30 ps later.

``signoff run signoff/pfc_channel.toml -j 4 --record`` on ``eco3`` (commit 8337bb9, variant
switched in the same commit): SIGNOFF OPEN, 26 passed; open: slack, electrical.

- clocks: 13 of 13 items pass; no clock pin over 60 ps at TT.
- slack: 39 of 42 items pass. Every hold item passes (worst +0.3 ps). The three open items are
  the request lanes' output setup: -0.7 ps at SS (1 of 256 endpoints), -1.2 ps at TT (4) and
  -2.6 ps at FF (13), lane 43.
- electrical: the lanes' port buffers (pending, as before).
- Passes: drc (0 violations on 36 of 133 windows), lvs, routing, IR (0.37% on VDD, 0.40% on
  VSS), power (41.83 mW), equivalence, gate simulation, bench, coverage (100% of lines and
  branches), mutants (86.7% and 90.0%), crossings, sdc, exceptions.

Own checks on ``eco3``:

- ``make pfc_channel-lane-skew`` fails, on the same figures as on ``eco2``: request lanes
  +7.5 / -26.7 ps at SS and +9.4 / -10.9 ps at FF (window +6.8 / -27), ``core_clk`` port
  registers -38.1 to +7.6 ps at SS (limit 25); capture flops -5.3 to -2.1 ps, return spread
  31.7 ps at SS and 15.7 ps at FF; mean insertion 328.7 ps (``core_clk``) and 332.5 ps
  (``rx_clk``) at SS.
- ``make pfc_channel-views-check``: VIEW CHECK PASS, 1,824 figures at each corner.
- ``make final-layout-pfc_channel``: FINAL LAYOUT PASS, 49.7% without fill, SLVT 132 of 29,590
  cells (0.45%); FLOORPLAN CHECK PASS.
- ``make scan-shift-pfc_channel``: SCAN PASS.

Top: flow to global route
-------------------------

``make giglio_pfc-grt FLOW_CORES=8 PARTITION_VIEWS=<copy of the partition's eco2 results>``, at
commit e148dd6 (the partition's eco3 views, written later, differ from eco2's in their timing
values only; the LEF is the same):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement and tree
     - 12,233 hold cells after the tree
   * - global route
     - no overflow (total usage 14.9%), 715,962 um of wire; -164.0 ps WNS and -15,199.2 ps TNS
       in the flow's report (fifth pass: -132.9 ps and -8,609 ps)

From synthesis to the end of global route took about 65 minutes (tree 44 min, global route
10 min).

``make giglio_pfc-final FLOW_CORES=12 PARTITION_VIEWS=<copy of the partition's eco3 results>``:

- detailed route 1 h 23 min on 12 threads, peak 29.9 GB; violations 25,718 → 3,600 → 2,423 →
  119 → 13 → 6 → 4 → 4 → 0 (fifth pass: 2 h 26 min, 26,268 at the first pass);
- finish report: -152.6 ps WNS, -13,188.7 ps TNS (fifth pass -73.2 ps and -4,035.7 ps). The
  worst path is ``mc_ready`` into merge head 3's ``head_odd``: the input's budget leaves it
  420 ps after the mean clock arrival, and it crosses four BUFx12f and the head's AND5 before
  two more buffers reach the head's XNOR, a known open item that no round closes. The worst hold
  path is -132.1 ps at SS into a sample register's scan input, behind a sample gate that
  ``clock_balance.tcl`` delays; the ECO rounds mend hold.

Own checks on this base layout, before any ECO round (``make -j4 -k flat-timing clock-levels
LEVELS_TOP=<the top's base results>`` and ``make scan-shift-giglio_pfc`` on the same), with the
partition's ``eco3``. They fail, as the earlier passes' base layouts did before their rounds:

- flat timing: func setup -134.6 ps and hold -132.1 ps at SS, -25.7 ps and -106.2 ps at FF;
  shift hold -505.4 ps at SS and -319.1 ps at FF, worst across partition 0's edge
  (``u_emit_queue.read_slot[0]`` into ``u_lane0.read_notice_slot[0]``). Both sessions read the
  SPEF of both levels with 0 warnings and 0 unannotated nets.
- clock levels at SS: ``core_clk`` over both levels 373.0 to 708.9 ps, mean 570.4 ps (595 +-25
  ps); the top's sinks mean 566.3 ps and the partitions' 603.3, 561.7, 558.3 and 573.3 ps;
  6,647 sinks outside 545 to 645 ps. Each ``rx_clk`` 350.7 to 451.0 ps, mean 367.6 to 368.2 ps
  (eighth pass 379.7 to 430.5 ps), with the read pointer synchronizers at 407.8 ps outside
  310 to 390 ps.
- scan shift: SCAN PASS, 35,165 flops on 40 chains, 609 to 1,957 long, every chain shifted end
  to end on the base netlist.

Top: first ECO round
--------------------

``make -o giglio_pfc-final giglio_pfc-eco FLOW_CORES=12 PARTITION_VIEWS=<copy of the partition's
eco3 results>`` at commit 974bd47, on the base layout above:

- shift session: the APB tree reached the scan clock 502.6 ps before the core tree, and six
  HB4xp67 on the APB clock mux's scan input bring it to 20.9 ps after; 173 shift hold endpoints
  in the plan;
- function session: 47 of 107 clock leaves sized up, 238 cells to LVT, 3 buffers sized up, two
  second drivers for data slew, hold cells in rounds of 3,290, 1,499, 440, 59 and 13, and 86 for
  shift hold. The session's worst core_clk hold after the rounds is +5.0 ps;
- 5,472 new, resized or moved cells; every signal net routed again (72,973 nets), 2,315 clock
  nets kept;
- detailed route 1 h 57 min on 12 threads, peak 31.3 GB; violations 28,708 → 4,829 → 3,900 →
  103 → 9 → 3 → ... → 1 → 0;
- finish report: -141.52 ps WNS, -5,526.75 ps TNS (base -152.6 ps and -13,188.7 ps).

``make -j2 -k flat-timing`` on the first round's database (own build folder) fails, as expected
before the second round balances the partitions' scan clocks:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - func SS
     - -134.9 ps
     - +1.3 ps (base -132.1 ps)
   * - func FF
     - -25.5 ps
     - -10.3 ps (base -106.2 ps)
   * - shift SS
     - met
     - -510.7 ps (base -505.4 ps)
   * - shift FF
     - met
     - -321.4 ps (base -319.1 ps)

Top: second ECO round
---------------------

``make -o giglio_pfc-final -o giglio_pfc-eco giglio_pfc-eco4 FLOW_CORES=12 PARTITION_VIEWS=<copy
of the partition's eco3 results>`` at commit 51e9202, which runs the second round and then the
fourth on the second's layout:

- shift session: the core tree's mean at SS is 1,086.7 ps and each partition's ``scan_clk`` pin
  is brought to within half a cell of 757.7 ps (1,086.7 less the partition's own 329 ps) by 8, 5,
  2 and 2 HB4xp67 at partitions 0 to 3 (765.9, 779.5, 775.8 and 772.6 ps);
- function session: a second buffer behind 3 delay cells and 59 leaves (73 drivers with clock
  pins over 60 ps at SS), the forwarded clocks' delay cells in front of the 4 ``txc`` port
  buffers, hold cells in rounds of 525, 194 and 3, and 6 for shift hold;
- 815 new, resized or moved cells; every signal net routed again (73,747 nets), 2,356 clock nets
  kept;
- detailed route 2 h 04 min on 12 threads, peak 32.5 GB; violations 29,395 → 4,608 → 3,775 →
  100 → 25 → 24 → 24 → 3 → 0;
- finish report: -149.58 ps WNS, -10,122.11 ps TNS (first round -141.52 ps and -5,526.75 ps).

Flat timing of both levels on the second round's database, written by the fourth round's recipe
into its own folder (``LEVELS_SHIFT_SCAN_ENABLE=free``):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - func SS
     - -140.9 ps
     - -28.6 ps; the request lanes at the top's pins -6.3 ps and -14.3 ps
   * - func FF
     - -3.8 ps (the request lanes)
     - -32.3 ps
   * - shift SS
     - met
     - -218.2 ps (first round -510.7 ps), worst into partition 3's ``u_emit_queue.arrival``
       from ``u_lane3.emit_slot_inverted``; partitions 0 to 2's edges -127.6, -67.4 and
       -130.4 ps, at the slot managers' ``timeout_limit`` from the lanes' timeout copies
   * - shift FF
     - met
     - -115.9 ps

These are the misses that the fourth round's plan takes in: its shift session sizes drivers of
pins over the slew limit, keeps the partitions' scan clocks in place (one HB4xp67 more at
partitions 2 and 3, which the sizing had made 67.5 and 63.1 ps earlier) and writes the shift
hold plan.

The fourth round's sessions then ran on the second round's layout, in the same make call:

- shift session (``scan_en`` free, 5 ps, 12 ps from input ports): 979 shift hold endpoints;
  drivers of nine data nets and ports over 315 ps sized up, one BUFx12f repeater on the net
  ``u_apb_clock_mux/_0_`` behind an INVx1 (401.2 ps); the partitions' input pins (``scan_in`` up to 1,071.9 ps, ``test_mode``
  406.3 ps at partition 3) listed and left, as before;
- function session: 417 pins at the partitions' edges from the flat timing above, hold cells in
  rounds of 586, 232, 10, 4 and 1, and 1,398 for shift and the edges; 2,250 new, resized or moved
  cells, 75,879 nets to route again.

The round was stopped in its detailed route: the route and the top's sign-off after it take
about three and a half hours, more than was left of the working session. It runs again from the
second round's database with ``make -o giglio_pfc-final -o giglio_pfc-eco -o giglio_pfc-eco2
giglio_pfc-eco4``.

Sign-off's timing checks on the second round
--------------------------------------------

``signoff run signoff/giglio_pfc.toml --only slack,clocks,electrical -D variant=eco2 -j 6`` (own
``--out``), through the partition's ``eco3`` views, to see what the last round must take in:

.. list-table::
   :header-rows: 1

   * - item
     - second round
   * - setup, func SS / TT
     - -137.1 ps (``mc_ready`` into merge head 3, 245 endpoints) / -18.9 ps (4)
   * - hold, func SS / TT / FF
     - -28.6 ps (9 endpoints, counter carry scan inputs) / -21.2 ps (66) / -32.3 ps (312, worst
       ``u_irq_acknowledge_sync``)
   * - hold, shift SS
     - -172.0 ps (269 endpoints, worst ``scan_in[1]`` into a merge sample register)
   * - request lane outputs (tool rows)
     - setup -46.2 ps and hold -54.6 ps at SS
   * - clock slew at TT
     - passes
   * - port skew, ``core_clk``
     - 65 of 956 port registers over 46.9 ps at SS, worst 101.1 ps late at the ``mc_samples``
       registers behind sample gate 6 (eighth pass: 102, worst 65.6 ps early)
   * - slew at SS
     - 4 library pins over 320 ps: ``eco_slew_7/A`` 401.2 ps and its driver
       ``u_apb_clock_mux/_2_/Y`` 394.8 ps, ``output1882/Y`` (``scan_out[11]``) 343.8 ps,
       ``eco_partition_scan_clock_17/A`` 339.7 ps

The fourth round's plan above mends the first, second and fourth slew pins, but its shift session
looked at input pins and output ports only, and ``scan_out[11]``'s port read 305.7 ps while its
BUFx2's output gave 343.8 ps. The session now counts a driver's output pin too (commit f18ec61),
and on the second round's database writes the same plan plus one line, ``size output1882
BUFx3_ASAP7_75t_R`` (243.1 ps).

Top: fourth ECO round
---------------------

``make -o giglio_pfc-final -o giglio_pfc-eco -o giglio_pfc-eco2 giglio_pfc-eco4 FLOW_CORES=12
PARTITION_VIEWS=<copy of the partition's eco3 results>`` at commit ba46270, from the second
round's database:

- flat timing of both levels on the second round, as in the section above;
- shift session (``scan_en`` free, 5 ps, 12 ps from input ports): 979 shift hold endpoints, the
  same plan as in the stopped run, with ``output1882`` sized to BUFx3;
- function session: one HB4xp67 more at the scan clock pins of partitions 2 and 3, 417 pins at
  the partitions' edges, hold cells in rounds of 586, 232, 10, 4 and 1, and 1,398 for shift and
  the edges; ``u_merge.mc_error[1]`` left in shift, where its setup has no room;
- 2,251 new, resized or moved cells; every signal net routed again (75,879 nets), 2,458 clock
  nets kept;
- detailed route 1 h 57 min on 12 threads, peak 31.4 GB, 0 violations;
- finish report: -139.49 ps WNS, -9,685.74 ps TNS (second round -149.58 ps and -10,122.11 ps).

``make -j4 -k flat-timing clock-levels`` on the fourth round's database:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - func SS
     - -130.9 ps
     - -14.3 ps, the request lanes at the top's pins (``ch0_tx_lane[35]``); elsewhere met
   * - func FF
     - -4.0 ps (the request lanes)
     - -1.3 ps
   * - shift SS
     - met
     - -29.6 ps (second round -218.2 ps), partition 3's ``port_address`` from
       ``u_lane3.fetch_address_inverted``, and -20.6 ps at ``mc_samples`` ports
   * - shift FF
     - met
     - -46.8 ps, the same partition 3 pins

The partition 3 misses come from the round itself: the HB4xp67 that keeps partition 3's scan
clock in place after the sizing leaves it 17.6 ps later than in the second round, and the pins
at its edge were given delay from the second round's flat timing. Clock levels: ``core_clk``
over both levels 372.7 to 712.8 ps at SS, mean 574.8 ps (595 +-25 ps), 6,057 sinks outside 545
to 645 ps; each partition's ``rx_clk`` 350.7 to 451.0 ps, 18 sinks a partition outside 310 to 390
ps (the completion FIFO's read synchronizers); the top's ``core_clk`` port registers -41.0 to
+59.3 ps from the mean at FF.

Sign-off on the fourth round
----------------------------

``signoff run signoff/giglio_pfc.toml -j 6 --record`` (variant ``eco4``), through the partition's
``eco3`` views: SIGNOFF FAIL, 24 passed; failed: size and electrical; open: slack, clocks and
levels.

.. list-table::
   :header-rows: 1

   * - check
     - fourth round
   * - size
     - 48,057 synthesized cells, buffers and ties aside, against 48,000 (1.5 times the locked
       32,000). The count is of the top's synthesis from the RTL of fec7e8c; the RTL just before
       it (4d32b0e) gives 47,951 (tenth pass, ``tenth_pass.rst``), and 47,595 was the first pass's
       count. Mended in the tenth pass
   * - electrical
     - 3 library pins over 320 ps at SS, on one net behind a BUFx16f: ``_47534_/A`` 321.3 ps,
       ``_73004_/A`` 321.2 ps, ``_78673_/A1`` 320.9 ps
   * - setup, func SS / TT / FF
     - -128.7 ps (``mc_ready`` into merge head 3, 249 endpoints) / -10.6 ps (4) / met; the
       request lanes' output setup -46.3, -32.4 and -26.3 ps (tool rows)
   * - hold, func SS / TT / FF
     - met / met / -1.3 ps (4 endpoints, ``u_lane1.u_timeout_copy/value[8]``'s scan input); the
       request lanes' output hold -54.6, -28.3 and -13.7 ps (tool rows)
   * - hold, shift SS / TT / FF
     - +2.2 ps / +5.4 ps / -1.3 ps (6 endpoints, the same scan input)
   * - clocks
     - clock slew passes; port skew 65 of 956 ``core_clk`` port registers over 46.9 ps at SS,
       worst 100.8 ps late at the ``mc_samples`` registers behind sample gate 6 (45 at TT, 30
       at FF)
   * - passed
     - drc (198 of 988 windows), lvs, routing, placement, IR drop (0.64% on VDD, 0.85% on
       VSS), power (211.37 mW), bench, coverage, mutants, equivalence, gate simulation,
       crossings and the rest

Own checks on the fourth round:

- ``make final-layout-giglio_pfc``: FINAL LAYOUT giglio_pfc PASS (SLVT 0 of 77,197 cells,
  utilization 68.6% without fill, channels 5.04 um, 0 of 1,373,420 routed shapes in the
  keep-out) and FLOORPLAN CHECK PASS;
- ``make scan-shift-giglio_pfc``: CHAINS PASS, 35,165 flops on the 40 chains, 609 to 1,957 long;
- ``make giglio_pfc-views PARTITION_VIEWS=<copy of the partition's eco3 results>``: the top's
  three timing views, one corner a session, and its abstract; each view with 929 min arcs, 8
  dropped tables, 1,850 wire corrections and 1,604 checks from ``view_arcs.py``. The copy's
  Liberty views, LEF and GDS have the same md5 sums as the partition's ``eco3`` results;
- ``make handoff`` at commit 6c7eafd: both levels' hand-off folders, the top's from ``eco4``;
- ``make pictures``: ``runs/giglio_pfc_routed.png`` from the fourth round's GDS.

Top: fifth ECO round, first attempt
-----------------------------------

``make -o giglio_pfc-final -o giglio_pfc-eco -o giglio_pfc-eco2 -o giglio_pfc-eco4
giglio_pfc-eco5 FLOW_CORES=8 PARTITION_VIEWS=<copy of the partition's eco3 results>``, with the
rule's route of the changed nets only, on the fourth round's database:

- flat timing of the fourth round, as above;
- shift session (``scan_en`` free, 4 ps, 12 ps from input ports): 95 shift hold endpoints;
  ``output1298`` (``mc_samples[156]``, 339.7 ps) sized to BUFx12f; a BUFx12f repeater on
  ``net9589`` takes the four pins behind its BUFx16f, among them the three that sign-off found
  over 320 ps (321.3 ps in this session); the ports ``apb_prdata[25]``, ``mc_samples[559]`` and
  ``mc_samples[540]`` read 341.7 to 345.6 ps behind BUFx16f drivers with no cell pin to move, and
  are left; the partitions' input pins listed and left (``scan_in`` 354.8 to 1,059.8 ps,
  ``u_channel3/test_mode`` 434.2 ps, ``u_channel0/core_rst_n`` 368.4 ps); no partition scan
  clock moved;
- function session: 67 pins at the partitions' edges, hold cells in rounds of 38 and 1, 132 for
  shift and the edges; ``u_merge.mc_error[1]`` again left in shift; 173 new, resized or moved
  cells, 325 nets to route;
- session 1's detailed route stopped on DRT-1231 at ``u_merge.g_lane[0].u_fifo.g_entry[3]
  .data[19]``'s scan enable pin (``net9732``); session 2 routed 326 nets, violations 2,102 →
  1,939, and stopped in its second optimization iteration on DRT-1231 at
  ``u_mapper.span_lanes[1]``'s scan enable pin (``net10196``). Neither register was touched by
  an edit.
  Session 3 was stopped by hand.

The fifth round's rule now routes every signal net again, as the other top rounds do (commit
0f7d808), and the round ran again with 12 threads: the same plan (95 shift endpoints, 67 edge
pins, hold rounds of 38 and 1, 132 shift and edge cells, 173 changed cells), 76,051 nets routed
again in 2 h 12 min, peak 31.5 GB, 0 violations; finish report -139.04 ps WNS, -9,906.15 ps TNS.

``signoff run signoff/giglio_pfc.toml --only slack,electrical -D variant=eco5 -j 6`` (own
``--out``): the slew pins pass, so nothing fails under the electrical pending row. Setup -128.3
ps at SS (256 endpoints) and -9.0 ps at TT; hold -0.4 ps at FF in both modes on one endpoint,
``u_merge.mc_error[1]``, which the round left since its setup has no room; shift hold at SS now
misses by 6.1 ps on 20 endpoints from the APB inputs (``apb_pwdata[9]`` into
``u_registers.u_picture_size.value[9]``), which passed on the fourth round. ``make -j4 -k
flat-timing`` on the fifth round (own build folder): func SS -130.7 / -14.3 ps (the hold figure
the request lanes'), FF -3.9 / -0.4 ps; shift hold -21.7 ps at SS and -0.4 ps at FF, so the
partition 3 edge misses are mended. The round's full sign-off and its other own checks have not
been run, so the fourth round stays the finished layout.

Bad inputs of the checks across the levels
------------------------------------------

``make levels-bad-inputs LEVELS_TOP=<the top's base results>`` with the partition's ``eco3``
ran every case, the ones that read both levels' finished databases included. Every case failed
with its own line except ``bench_throughput``, which found no bench report in the work area
(``FAIL can't read ...report.json``), so the script reported it as failed without its pattern.
After ``make function-giglio_pfc`` had written the report, the case alone (``LEVELS_BAD_CASES=
bench_throughput``) failed with ``FAIL bench_return_gbytes_per_s 68.23 GB/s is not at least
70.0``. Lines seen, one per case:

- ``missing_spef``: ``FAIL missing input .../none/6_final.spef``
- ``dropped_nets``: ``FAIL 2439 loaded nets have no parasitics, the limit is 0``
- ``tight_setup``: ``FAIL setup WNS -334.6 ps in func at slow, the limit is 0 ps``
- ``rx_window_shifted``: ``FAIL ch0_rx_clk at ... is 358.5 ps, outside 410 to 490 ps``
- ``clock_stopped``: ``FAIL CLOCK LEVELS: the session failed or stopped without a FAIL line``
- ``keepout_wire`` and ``keepout_cell``: ``FAIL wire of keepout_stray_wire lies in the
  keep-out``, ``FAIL _47256_ lies in the keep-out``
- ``slvt_limit``: ``FAIL SLVT share 0.45% is over 0.1%``
- ``layout_missing``: ``FAIL no copy of pfc_channel without fill, so the floorplan check did not
  run``
- ``scan_enable_switch`` and ``limit_word``: ``FAIL LEVELS_SHIFT_SCAN_ENABLE is held, not free
  or case``, ``FAIL LEVELS_PORT_WINDOW is 'wide', not a number``
- ``bench_no_latency``, ``bench_text_figure`` and ``bench_missing_report``: ``FAIL
  bench_latency_cycles is missing``, ``... is '14.4', not a number ...``, ``FAIL can't read ...``
- the five views comparison cases: no end line, no timed path to ``tx_lane[3]``, no lane figures,
  ``nan`` as the tolerance, and a difference of 1.00 ps against 0.5 ps.

``make bench-figures`` on the same report: BENCH FIGURES PASS (68.23 GB/s, 14.4 cycles).

Not run in this pass so far
---------------------------

- The top's fifth ECO round's full sign-off and its own checks but flat timing.
- ``make levels`` in one piece on the fourth round: flat timing, clock levels and the final
  layout ran one by one, as recorded above, and ``make bench-figures`` on this pass's bench
  report ran earlier in the pass.
- ``make -k signoff`` in one piece.

CI
--

``bash .ci/run`` in a clean clone of commit 8337bb9 with an empty environment: exit 0 (model
self-test 30 tests, lock not applicable outside the project's tree, design, bench, coverage and
mutants at both levels, the partition placed, ``FLOORPLAN CHECK PASS``, both early runs), about
45 minutes beside the top's detailed route.
