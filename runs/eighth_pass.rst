Eighth pass: shift timing behind clock gates, and the top's fourth ECO round
===========================================================================

Figures are at SS with 5% OCV and the setup uncertainty unless a corner is named.

Why the ECO's shift session missed sign-off's shift hold
--------------------------------------------------------

The seventh pass's sign-off found shift hold misses (-48.0 ps at SS, -46.6 ps at FF) at the APB
configuration registers (``u_registers.u_slot_timeout.value``), between the APB and core
registers (``counter_index_register`` into ``requested_index``) and at the intake's entries,
none of which the third round's shift plan named. Every one of these registers sits behind a
clock gate (``ICGx*``).

Probes: OpenROAD sessions on the third round's database (``eco3``) with its extracted
parasitics and the shift SDC, as the ECO's shift session loads them (probe scripts, not kept):

- With both corners loaded, one corner, or the other, the session found no hold path at all to
  ``u_registers.u_slot_timeout.value[1]`` and ``u_registers.requested_index[3]`` ("No paths
  found"), and no shift hold miss anywhere (worst +4.9 ps at FF, +5.4 ps at SS).
- The library's clock gates carry their clock arc under the condition ``(ENA) + (!ENA * SE)``.
  With the mode's case analysis holding ``scan_en`` (and so SE) at 1, OpenSTA passes no rising
  edge through the gate, and every register behind one is left untimed.
- With ``unset_case_analysis [get_ports scan_en]`` after the SDC, the same session gave
  ``requested_index[3]`` -46.58 ps at FF (sign-off -46.6 ps) and ``u_slot_timeout.value[1]``
  -40.4 ps at SS (sign-off -48.0 ps); 51 endpoints under 0 at SS and 214 at FF (sign-off 93
  and 175).
- The 7.6 ps left at SS on the APB input is the port budget's reference: with two corners
  loaded, ``at_mean_arrival`` takes the register nearest the mean at both
  (``u_registers.counter_low[2][38]``), one corner alone another
  (``u_lane2.select_block[6]``), and sign-off's SS run a third
  (``u_merge.g_lane[1].u_fifo.g_entry[2].data[18]``, 932.9 ps).

In the RTL, ``scan_en`` reaches only the clock gates' test enables; the scan insertion joins it
to the scan flops' SE pins. Leaving it free therefore opens the gates, and changes nothing else
that sign-off's shift reports do not time as well.

Changes (commits 0b932cb, e9929cf)
----------------------------------

- ``flow/levels/load_flat.tcl``: flat timing in shift mode leaves ``scan_en`` free
  (``LEVELS_SHIFT_SCAN_ENABLE=free``, the default; ``case`` keeps the case analysis, and any
  other value fails, which ``tests/cases/levels/run.sh`` now checks). The third round's make
  rule keeps ``case``, as that round was run.
- ``eco_third_shift.tcl``: ``ECO_SHIFT_SCAN_ENABLE=free`` frees ``scan_en``;
  ``ECO_SHIFT_MARGIN`` and ``ECO_SHIFT_PORT_MARGIN`` give the hold margins for register paths
  and for paths from the top's input ports. ``eco_third.tcl``: ``ECO_BOUNDARY_MARGIN`` for the
  partitions' edges. Without these variables the third round's scripts do what they did.
- ``flow/giglio_pfc/eco_fourth.mk``: ``make giglio_pfc-eco4``, the third round's scripts on the
  third round's final database, with ``scan_en`` free, 5 ps on register paths, 12 ps on paths
  from input ports (over the 7.6 ps above) and 8 ps on the partitions' edges.

Flat timing of the third round with ``scan_en`` free
----------------------------------------------------

The round's first step (``make flat-timing`` on ``eco3`` into the round's folder) is the third
round's layout under the new check:

- shift hold -268.1 ps at SS (TNS -14,294.4 ps) and -145.0 ps at FF (TNS -24,129.1 ps), where
  the check with the case analysis had read -30.4 and -12.7 ps. The worst at SS is from
  ``u_lane3.fetch_slot_inverted[1]`` into partition 3's ``u_request_path.fetch_accept_slot[1]``,
  a register behind one of the partition's clock gates, whose clock arrives at 1,392.5 ps
  against the launch's 904.8 ps. At FF, 1,174 endpoints of merge lane 0's FIFO entries (behind
  their entry gates) miss by up to 28.2 ps on paths from partition 0's ``group_data``.
- func: unchanged (-102.0 / -8.7 ps at SS, -5.9 / +1.4 ps at FF).

Fourth round (commit e9929cf)
-----------------------------

``make -o giglio_pfc-eco -o giglio_pfc-eco2 -o giglio_pfc-eco3 giglio_pfc-eco4
PARTITION_VIEWS=build/flow/partition_views_s13 FLOW_CORES=12``:

- A first attempt (commit 0b932cb) gave every shift endpoint 12 ps. Its plan named 3,760
  endpoints, most of them register paths with 5 to 12 ps of slack where the earlier rounds' 5 ps
  had held at sign-off, and its function session put in 6,459 shift and edge delay cells. It was
  stopped in detailed routing, and the margins were split as above.
- Shift session: 326 endpoints in the plan. No driver needed sizing for slew; two
  ``mc_samples`` nets over 315 ps have no cell pin away from their driver and were left; 21
  partition input pins over 315 ps were listed and left; no partition's scan clock moved.
- Function session: 1,367 pins on the partitions' edges need delay, from the four flat files;
  hold rounds of 56 and 1 delay cells, then 3,092 for shift and the edges. Seven shift
  endpoints were left where setup has no room (lane 3's ``update_slot``, lane 0's
  ``emit_valid``, ``emit_index[0]`` and ``poison_notice``, a merge FIFO head).
- Route: 3,149 new, resized or moved cells; every signal net routed again (79,494 nets), 2,456
  clock nets that no edit touched keep their wires.
- Detailed route: one session, 1 h 47 min on 12 threads, peak 32.3 GB. Violations went
  30,300 → 5,003 → 4,110 → 157 → 47 → 2 → 2 → 1 → 1 → 1 → 1 → 0.
- Finish report: -63.24 ps WNS, -2,470.4 ps TNS (third round -69.63 ps, -2,666.4 ps).

Own checks on the fourth round (``make`` targets with the variant ``eco4``, commit 79914c1)
-------------------------------------------------------------------------------------------

- ``make flat-timing`` (shift mode with ``scan_en`` free):

  - shift hold -0.9 ps at SS (TNS -1.7 ps; third round -268.1 ps under the same check), from
    ``u_registers.irq_request[5]`` into its synchronizer's first stage, a path inside the top;
    the partitions' edges hold with +5.9, +4.4, +12.5 and +44.1 ps at SS;
  - shift hold -11.3 ps at FF (TNS -456.9 ps; third round -145.0 ps): only partition 0's
    request lanes against the output budget in shift (49 lanes), which the round leaves as they
    are; every other endpoint holds;
  - func SS: setup -97.7 ps (third round -102.0 ps), hold -8.7 ps (the request lanes);
  - func FF: setup -6.2 ps (the request lanes), hold -1.7 ps (TNS -2.2 ps; third round
    +1.4 ps), on ``u_lane1.emit_slot_inverted[4]`` into ``u_lane1.u_timeout_copy/value[12]``'s
    scan input and one path in lane 3 (-0.6 ps), inside the top;
  - request lanes at the top's pins: setup -8.8 to -9.8 ps and hold -7.9 to -8.7 ps at SS,
    setup -5.5 to -6.2 ps and hold +12.2 to +12.5 ps at FF, as before.
- ``make clock-levels``: core_clk over both levels 410.7 to 794.0 ps, mean 619.0 ps, 7,386
  sinks outside 545 to 645 ps; rx_clk 379.7 to 430.5 ps; the top's core_clk port registers
  -74.9 to +145.1 ps from the mean. As before: the round did not aim at these.
- ``make final-layout-giglio_pfc``: passes. 68.8% utilization without fill (third round 68.6%),
  no SLVT cell, nothing in the keep-out.
- ``make scan-shift-giglio_pfc``: passes on 40 chains, 35,165 flops.

Sign-off of the fourth round
----------------------------

``signoff run signoff/giglio_pfc.toml -j 6 --record`` at commit 79914c1: SIGNOFF OPEN, 26
passed; open: slack, clocks, levels. No check failed.

- slack, 32 of 42 items pass:

  - function hold passes at SS and TT; at FF two endpoints miss by up to 1.7 ps
    (``u_lane1.u_timeout_copy/value[12]``'s scan input; third round: met);
  - shift hold: two endpoints at SS by up to 0.9 ps (``u_registers.irq_request[5]`` into its
    synchronizer), none at TT, two at FF by up to 1.7 ps (the same scan input as in func); the
    third round's -48.0, -19.9 and -46.6 ps (93, 87 and 175 endpoints) at the APB registers,
    the counter index crossing and the intake are mended;
  - setup -86.5 ps at SS (``mc_ready`` into a sample gate's enable, 158 endpoints; third round
    -91.3 ps, 152);
  - the request lanes' output items (tool rows), tried again: setup -50.2, -36.0 and -28.8 ps and
    hold -49.2, -24.9 and -10.5 ps at SS, TT and FF, as before.
- electrical passes, 13 of 13 items.
- clocks, 10 of 13 items pass:

  - port skew: 102 of 956 ``core_clk`` port registers over 46.9 ps, worst 65.6 ps early at the
    ``mc_samples`` registers (third round 64.1 ps);
  - clock slew at TT, in both modes: 12 of 15,658 pins over 60 ps, worst 61.2 ps, at the
    registers of merge lane 0's FIFO entry 7 (third round: passed). The leaf that drives them, a
    ``BUFx16f`` 40 um above its 14 registers, kept its place and its wire; in a session at SS
    with each round's extracted parasitics, its far pin went from 59.7 ps (third round) to
    63.7 ps. The round put a delay cell at the D pin of 1,209 of that FIFO's data registers (160
    of them in entry 7; none before, read from both rounds' netlists), whose nets now run beside
    the leaf's wire; the added coupling is the likely cause, not measured.
- levels: the partition's sign-off is OPEN.
- Passes include drc (0 violations on 198 of 988 windows), lvs, routing, IR (0.56% on VDD, 0.85%
  on VSS), power (212.46 mW), bench, coverage, mutants, equivalence and gate simulation.
- ``runs/signoff.csv`` now holds this run.

``make giglio_pfc-views``, ``make pictures`` and ``make handoff`` then wrote the fourth round's
views, the top's picture and both levels' hand-off (``build/handoff``).

Fifth round (commit 124cd7c), measured for slack only
-----------------------------------------------------

``make -o giglio_pfc-eco -o giglio_pfc-eco2 -o giglio_pfc-eco3 -o giglio_pfc-eco4
giglio_pfc-eco5 PARTITION_VIEWS=build/flow/partition_views_s13 FLOW_CORES=12`` runs the third
round's scripts once more, on the fourth round's layout, with 4 ps margins (12 ps from input
ports) and a route of the changed nets only, aimed at the last hold misses.

- A first run was stopped by the kernel's out-of-memory killer in the router's second
  iteration, while an unintended OpenROAD session of the third round ran beside it: a ``make
  -n`` of the round rules, made to compare a shared make recipe for the three rounds, ran the
  recipe's sessions, since that recipe named ``$(MAKE)``. That session was stopped before it
  wrote anything but the third round's shift plan, which it wrote again with the same 137
  endpoints; the shared recipe was not kept.
- The second run: 37 shift endpoints, 12 pins on the partitions' edges; hold rounds of 22 and 0
  cells, then 20 for shift and the edges; 42 changed cells, 84 nets routed again. Detailed
  route 49 min on 12 threads, peak 32.3 GB; violations 2,132 → 2,075 → 2,074 → 11 → 0. Finish
  report: -63.65 ps WNS, -2,618.3 ps TNS (fourth round -63.24 ps, -2,470.4 ps).
- ``signoff run signoff/giglio_pfc.toml --only slack -D variant=eco5`` (own ``--out``): 35 of
  42 items pass. Every hold item passes, in both modes at SS, TT and FF. Setup is -87.3 ps at
  SS (``mc_ready``, 170 endpoints; fourth round -86.5 ps, 158), and the request lanes' tool rows
  read as in the fourth round.
- The round's full sign-off (clocks, drc, lvs and the rest) and our own checks on it have not
  been run, so the fourth round stays the finished layout that the README's figures give.

Still open after the fourth round
---------------------------------

- ``mc_ready`` setup (-86.5 ps) and port skew at the sample registers: a rebuild (merge
  placement or the sample enable in RTL).
- Hold misses of up to 1.7 ps on two endpoints at FF and 0.9 ps on two at SS in shift: the
  fifth round passes every hold item in sign-off's slack check; its full sign-off is to come.
- Clock slew at TT (12 pins at up to 61.2 ps) at merge lane 0's FIFO entry 7: a leaf nearer its
  registers, or a larger one, in a later round.
- The partitions' input pins without a transition limit (scan_in up to 1,103.2 ps at SS in the
  fourth round's shift session).
- The request lanes at both levels, as before (tool rows at the top).
