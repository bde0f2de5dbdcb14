Seventh pass: the top's third ECO round
=======================================

Figures are at SS with 5% OCV and the setup uncertainty unless a corner is named.

Work area
---------

The sixth pass left two layouts of the top's second round in the work area: the measured round
of commit c8dadbc, whose figures the README gives, and a re-run with the changes of 09827e0
(relieving leaves beside their leaf, a per-edge target for each partition's scan clock), which
kept function hold at FF at -52.3 ps and made flat shift hold worse (-296.2 ps; see the last
section of ``sixth_pass.rst``). The c8dadbc round was put back as the variant ``eco2``, and
``flow/giglio_pfc/eco_second.tcl``, ``eco_second_shift.tcl`` and ``eco_second.mk`` went back to
c8dadbc's text (commit ab8985f), so that the committed second round is the one that was measured.
``make flat-timing`` on the restored layout gave the sixth pass's figures to the tenth of a ps.

Probes on the second round's layout
-----------------------------------

Read from the sixth pass's sign-off run (``build/signoff/giglio_pfc``, ``timing/*/sta.tsv`` and
the path reports) and from OpenROAD sessions on the round's database with its extracted
parasitics (probe scripts, not kept):

- Function hold at FF (201 endpoints, 2.576 ns in all): 146 are in lane 3 and its FIFO. The
  worst, -48.6 ps from ``u_lane3.emit_slot_inverted[4]`` to ``u_lane3.read_notice_slot[2]``,
  launches from the gate tree at 360.3 ps and captures behind ``wire9988`` (a ``BUFx24`` of the
  tree with 18 loads) and the round's relieving leaf ``eco_clock_slew_30``, which takes 129.2
  ps with its input wire at FF: 523.0 ps.
- Setup (159 endpoints): 67 from ``mc_ready`` (worst -99.9 ps at a sample gate's enable, -89.2
  ps at lane 0's FIFO count), 81 from ``u_registers.service_select[10]`` into the performance
  counters' high words (worst -28.0 ps), and 11 inside lane 3 (worst -29.7 ps).
- The sample gates: the 32 gates' enables miss by up to 96.9 ps, and their registers stand 593
  to 667 ps in the session (core tree mean 654.9 ps). A delay cell on a gate's clock would mend
  its enable by what it adds, but sign-off's port skew window (46.9 ps of the port registers'
  mean) leaves room only for the gates of sample group 3, whose registers are early; groups 0
  and 1, with the worst enables, would go late. The round does not change them.
- Slew: sign-off's three pins over 320 ps hang on two nets. ``net9282`` runs 266 um along the
  strip from a ``BUFx3`` (``place9291``) to the first delay cells of partitions 2's and 3's scan
  clock chains (328.3 and 450.4 ps). Sized in the session, a ``BUFx16f`` still leaves 332.4 ps at
  the far pin, so the wire needs a repeater. ``scan_out[12]``'s port buffer, a ``BUFx2``, drives
  its pin at 369.1 ps; a ``BUFx4f`` gives 190.4 ps.
- Partition input pins, which sign-off does not limit (a view's input pin has no transition
  limit): at SS the partitions' ``scan_in`` pins take 323.5 to 1,084.3 ps (18 of 24 pins of
  partitions 1 to 3 over 320 ps), ``u_channel3/test_mode`` 502.2 ps, and ``u_channel0``'s
  ``core_rst_n`` and ``group_credit`` 325.9 and 346.3 ps. The scan_in nets are long strip wires
  from the ports' buffers: in flat timing in shift at SS, ``scan_in[32]`` reaches partition 3's
  input buffer 475.6 ps after the strip's ``BUFx12f``, with 336.4 ps of hold slack at the
  chain's first register. The top's shift session reads no arrival at these pins (-INF), so a
  repeater's effect on that hold slack cannot be timed there; the round leaves these pins as
  they are, and they stand as an open item.

Top: third ECO round (commit ab8985f)
-------------------------------------

``make -o giglio_pfc-eco -o giglio_pfc-eco2 giglio_pfc-eco3
PARTITION_VIEWS=build/flow/partition_views_s13 FLOW_CORES=12`` (``-o`` keeps make from running
the first two rounds again; the copy of the partition's views is the sixth pass's):

- ``make flat-timing`` on the second round, into the round's own folder, wrote each boundary hold
  endpoint's pin and slack (``flow/levels/flat_timing.tcl``).
- Shift session (``eco_third_shift.tcl``): 137 endpoints in the shift hold plan; drivers sized
  for slew: ``output1883`` to ``BUFx4f`` (249.0 ps at its port), ``place9299`` to ``BUFx6f`` and
  ``place8233`` to ``BUFx5``; one ``BUFx12f`` repeater halfway along ``net9282``, which brought
  the scan clock to partitions 2 and 3 111.9 and 156.1 ps earlier with wires estimated on both
  sides; one and two ``HB4xp67`` at their ``scan_clk`` pins gave it back to -32.5 and +9.7 ps of
  the second round. 22 partition input pins over 315 ps were listed and left.
- Function session (``eco_third.tcl``): 89 pins need delay across the partitions' edges, from
  the four flat files; hold rounds of 538, 99 and 1 delay cells, then 185 for shift and the
  edges. Eight endpoints were left where setup has no room: four function hold endpoints at +1.5
  to +4.4 ps, under the 5 ps margin, and four shift endpoints in lanes 0 and 3.
- Route: 833 new, resized or moved cells; every signal net routed again (76,345 nets), 2,456
  clock nets that no edit touched keep their wires.
- Detailed route: one session, 2 h 07 min on 12 threads, peak 32.0 GB. Violations went
  29,112 → 4,792 → 3,872 → 146 → 44 → 22 → 6 → 5 → 5 → 0.
- Finish report: -69.63 ps WNS, -2,666.4 ps TNS (second round: -76.30 ps, -2,881.5 ps).

Own checks on the third round (``make`` targets with the variant ``eco3``)
-----------------------------------------------------------------------------

- ``make flat-timing``:

  - func SS: setup -102.0 ps, hold -8.7 ps (second round -108.1 / -13.7 ps); the hold figure is
    the request lanes' at the top's pins;
  - func FF: setup -5.9 ps (the request lanes), hold +1.4 ps (second round -49.0 ps);
  - request lanes at the top's pins: setup -8.8 to -9.6 ps and hold -8.2 to -8.7 ps at SS,
    setup -5.5 to -5.9 ps and hold +12.2 to +12.5 ps at FF, as before; the round left their
    nets as they were;
  - shift hold: -30.4 ps at SS (TNS -95.3 ps; second round -182.2 ps, TNS -4,370.3 ps), from
    ``u_lane3.emit_valid`` into partition 3 and from lane 2's FIFO ``group_credit`` into
    partition 2 (-27.3 ps); -12.7 ps at FF (second round -113.4 ps), the worst now a request
    lane against ``txc`` in shift. The partitions' edges 0 and 1 hold with +8.7 and +7.5 ps at
    SS. The two new misses are on paths whose flat slack was over 5 ps before the round, so the
    round's files did not name them; the scan clock's move at partitions 2 and 3 (-32.5 and
    +9.7 ps) was measured on estimated wires.
- ``make clock-levels``: core_clk over both levels 413.4 to 795.2 ps, mean 619.7 ps, 7,323 sinks
  outside 545 to 645 ps; rx_clk 379.7 to 430.5 ps; the top's core_clk port registers -73.7 to
  +145.6 ps from the mean. The round did not aim at these, and they are as before.
- ``make final-layout-giglio_pfc``: passes. 68.6% utilization without fill, channels 5.04 um, no
  SLVT cell.
- ``make scan-shift-giglio_pfc``: passes on 40 chains, 35,165 flops (609 to 1,957 long).
- ``make giglio_pfc-views`` and ``make pictures``: written; the top's picture is redrawn from
  the round's GDS.

Second look at the round's scripts
----------------------------------

After the route, the three ECO rounds' common start (load, fill removed, snapshot, incremental
global route) and the partition scan clock's delay chain became procedures in
``eco_edits.tcl`` (``eco_open``, ``delay_to_target``). The round's two sessions were run again
on the second round's database with the procedures, up to the placement
(``ECO_STOP_BEFORE_ROUTE``, 4 threads where the run had 12): the shift session wrote the same
plan, line for line; the function session put 539 cells in its first hold round where the run
put 538, and the same counts after it (99, 1, and 185 for shift and the edges). The first and
second rounds' sessions were not run again with the procedures.

Sign-off of the third round
---------------------------

``signoff run signoff/giglio_pfc.toml -j 6 --record`` (the layout of commit ab8985f, checked
out at 70af09a, whose change is in scripts that the run does not read): SIGNOFF FAIL, 25
passed; failed: electrical; open: slack, clocks, levels.

- electrical failed on its pending row alone: nothing failed under
  ``giglio_pfc:electrical:slew/*`` any more. The row was removed, and ``signoff run --only
  electrical`` (own ``--out``) then passed, 13 of 13 items. The full run was not repeated.
- slack, 32 of 42 items pass:

  - function hold passes at SS, TT and FF (sixth pass -13.7, -24.7 and -48.6 ps);
  - setup -91.3 ps at SS (``mc_ready`` into a sample gate's enable, 152 endpoints; sixth pass
    -99.9 ps, 159);
  - shift hold -48.0 ps at SS (``apb_pwdata[1]`` into ``u_registers.u_slot_timeout``, 93
    endpoints), -19.9 ps at TT (87) and -46.6 ps at FF (175), between the APB registers and the
    core registers (``u_registers.counter_index_register`` into ``requested_index``). None of
    these endpoints is in the round's shift plan, whose session found -39.2 ps as its worst: the
    session's shift timing differs from sign-off's at these endpoints, for a cause not yet
    found;
  - the request lanes' output items, as in the sixth pass (tool rows): -49.8 / -49.2 ps at SS.
- clocks: clock slew passes at every corner (sixth pass: 2 pins at 60.2 ps at TT). Port skew
  still fails: 102 of 956 ``core_clk`` port registers over 46.9 ps, worst 64.1 ps early at the
  ``mc_samples`` registers.
- levels: the partition's sign-off is OPEN.
- Passes include drc (0 violations on 198 of 988 windows), lvs, routing, IR (0.56% on VDD,
  0.85% on VSS), power (212.12 mW), bench, coverage, mutants, equivalence and gate simulation.
- ``runs/signoff.csv`` now holds this run.

``make handoff`` then wrote both levels, the top's from ``eco3`` (build/handoff, manifest at
commit 70af09a with these records uncommitted).

Still open after the third round
--------------------------------

- ``mc_ready`` setup (-91.3 ps) and port skew at the sample registers: a rebuild (merge
  placement or the sample enable in RTL).
- Shift hold in sign-off (-48.0 ps at SS, -46.6 ps at FF): find why the ECO's shift session
  times these endpoints as met.
- Flat shift hold (-30.4 ps at SS): two paths into partitions 2 and 3; the next round's
  boundary files name them.
- The partitions' input pins without a transition limit (scan_in up to 1,084.3 ps).
- The request lanes at both levels, as in the sixth pass.
