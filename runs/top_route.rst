Top level to detailed routing
=============================

This run took ``giglio_pfc`` from a fresh synthesis, after the last RTL change, through
placement, its clock tree and global routing into detailed routing on M2 to M7, with the four
partitions as hardened blocks. Detailed routing had not finished when this record was written,
so the finish stage (fill, GDS, SPEF) and sign-off were not run. The partitions were read from
views of the routed partition of 20:01 (LEF, Liberty at SS, TT and FF, GDS), copied to
``build/flow/partition_views`` and named on the command line, so that the partition's rerun in
the same work area could not hand the top a half-written file::

    make -f flow/flow.mk giglio_pfc-route PARTITION_VIEWS=build/flow/partition_views FLOW_CORES=6

Figures are at SS with 5% OCV and the setup uncertainty, one corner a session, with parasitics
estimated from placement, unless a line says otherwise.

Link port buffers
-----------------

Sign-off wants a buffer at every port, and the link ports (616 return lanes, 196 request lanes,
four ``txc`` and four link resets) connect only to the partitions' pins on the south edge. With
the partitions flush against the core's edge, the flow's port buffers could only stand in the
strip 60 um above, so each lane would have run up around its partition and back down. The
partitions now stand 12 rows above the core's edge (3.24 um, within the 5 um that the floorplan
check allows): four rows of buffers and the tap step's 2 um row halo. A hook after global
placement (``flow/giglio_pfc/links.tcl``) puts every link buffer, a ``BUFx4`` for each lane and
for ``txc`` alike, in the two lowest rows straight below its pin and holds it, so every lane has
the same few um of wire on each side. The die grew from 116.91 to 120.15 um.

Partition views
---------------

The views first copied (written 20:03) turned out to be those of the placed partition, before
its tree: their arcs left out the clock insertion, gave ``txc`` a rising delay of 2,416 ps against
406 ps in the routed partition, and put 1.7 to 3.0 ns of clock tree path on ``core_clk``. At
placement the top then showed -1,192 ps into the partitions and -1,522 ps of hold out of them,
none of it real. Views of the same routed partition written by the corrected view script
(``flow/pfc_channel/views.tcl``) replaced them before the clock tree, so the top's tree and
repair worked against the partition as routed. The GDS and LEF did not change.

Clock tree
----------

The top's tree is built in two steps. Before the tree builder (``flow/giglio_pfc/clock.tcl``)
the descriptor macros' clock pins and the partitions' ``core_clk`` and ``rx_clk`` pins are taken
off, and the forwarded clocks are deleted, because the timer crashed (signal 11 in
``Genclks::copyGenClkSrcPaths``) when the partitions' pins were joined again with them in place.
After it (``flow/giglio_pfc/clock_balance.tcl``) each descriptor macro joins the nearest register
leaf, each clock gate's branch is moved towards the free registers' mean (delay cells in front of
an early gate, an earlier net of the tree for a late one), the partitions' ``core_clk`` pins get
a chain of ``BUFx12`` from one buffer below the ``core_clk`` port, and each ``rx_clk`` port
reaches its partition through a buffer and delay cells in the rows below it. The targets sit in
``flow/giglio_pfc/config.mk``: 595 ps at every ``core_clk`` sink, 350 ps at every ``rx_clk``
sink, and the partitions' own insertion at SS (305 ps and 295 ps for the partition of 20:01).

TritonCTS gave the 3,575 free flops 590.6 ps at SS on its own, and put the 161 clock gates on a
tree of their own whose branches came 40 to 180 ps early (the merge's and lanes' queue entries)
and, in lanes 2 and 3, up to 108 ps late.

The branch step brought the early gated branches to within 10 ps of the free flops' mean and
the late ones to within 20 to 40 ps, but the tree's own spread stayed: with the partitions' branches joined, the top's flops came out at
592.4 to 714.5 ps at SS (mean 645.5) and 343.1 to 444.4 ps at FF, from the estimate after the
tree. Two further tries did not narrow it. Lifting every leaf buffer more than 12 ps late to an
earlier net of the tree, and delaying the early ones, gave 576.7 to 704.2 ps, and the delay
cells tuned before legalization read up to 70 ps off once the new cells were placed, so the
finishing step now legalizes before it measures and tunes. The partitions' pins were balanced to
the top's own mean less the partition's insertion, so that both levels share one mean. They came
to 346 to 357 ps at SS, against 285 to 294 ps aimed at, because the buffer below the port loads
the clock mux's output and made the whole tree some 40 ps later after the target was taken.

The tree's spread costs hold on the scan paths between leaves that lie 100 ps apart. Repair
after the tree placed 10,084 hold buffers and left 633 scan inputs up to 85 ps short at SS
(1,580 and 103 ps at FF). In the rebuild described below it stopped on the default buffer limit
(RSZ-0060 at 11,992), so it now may place up to 40% of the design in buffers.

Global and detailed route
-------------------------

Global routing ended with no overflow after ten extra rounds, at 14% of the capacity (M2
29.5%, M3 20.7%, M4 22.1%, M5 5.7%, M6 10.7%, M7 0.3%) and 723,479 um of wire. Setup repair with
global-route parasitics took 25 minutes for 1,078 endpoints and left 315 (WNS -234 ps on
``scan_out[35]``), and hold repair of the scan paths then placed about five buffers a minute
against 6,736 endpoints, so repair at global route is skipped (``SKIP_INCREMENTAL_REPAIR``) and
timing is repaired after the tree only.

The first detailed route stopped after 12 minutes::

    [WARNING DRT-0418] Term u_channel0/core_clk has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net emit_block\[2\] in worker of routeBox ( 0 63840 ) ( 3990 67830 ).

Every partition pin is on M5, whose tracks are 48 nm apart, and the partitions' origins (1.08 um
plus 190.35 um a partition) were not on that grid. The top had not been routed before. The
floorplan now puts each partition's origin on the M5 grid, with a pitch of 190.368 um (5.04 um
channels), and the die is two sites wider (758.646 um). The design was rebuilt from synthesis
with this floorplan.

The second detailed route stopped in the same way on the grid-aligned floorplan, so the grid
was not the cause. The partition's abstract (``write_abstract_lef -bloat_occupied_layers``) has
one M5 obstruction over the whole partition, ``RECT 1.08 0 184.248 62.64``, which covers every
M5 pin, so no wire can reach a partition pin from outside. A hook ahead of detailed routing
(``flow/giglio_pfc/partition_access.tcl``) writes a copy of the abstract in which M5 stays open
one track either side of each pin in the 84 nm bands along the south and north edges (206 and
295 pins, 181 obstruction rectangles in place of one), reads it as a library of its own and
swaps the four partitions to it. The GDS and the views are the partition's own, since the pins
did not change. The partition's abstract should carry this itself.

The rebuild (synthesis to the tree with the grid-aligned floorplan) gave these figures after the
tree, estimated from placement, one corner a session. The tree stage with repair placed 14,681
hold buffers.

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - request lanes against ``txc`` (196)
     - -86.7
     - met
     - -45.4
     - met
   * - from ``mc_ready`` (52)
     - -136.9
     - met
     - met
     - met
   * - top registers
     - met
     - -15.5 (30, descriptor macro ``addr_in``)
     - met
     - -70.4 (539, scan inputs and ``addr_in``)
   * - from the partitions
     - met
     - met
     - met
     - -9.4 (3)

The lanes lose the in-partition reconvergence credit through any view (about 40 ps at SS), and
the views' derates on the lane and ``txc`` arcs take most of the rest, so their window is judged
by flat timing. ``mc_ready`` arrives 420 ps into the cycle and gates the merge's FIFO pops and the
``mc_samples`` clock gates across the whole strip, with some 350 ps of buffer tree before any
logic. A registered ready at the port would remove that path, and the RTL was left as it is.

Global routing of the rebuild ended with no overflow (15.0% of capacity, M2 30.8%, 754,821 um).
Detailed routing then reached every partition pin. Its first pass took 39.5 minutes and left
26,681 violations, mostly on M2 (eolKeepOut 6,294, recheck 4,483, short 2,493), and the second
pass was at 30% after 24 minutes, with 19,929 left::

    [INFO DRT-0199]   Number of violations = 26681.
    Completing 30% with 19929 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - placed utilization
   * - placement, views of the placed partition
     - detailed placement
     - -231.0 (``mc_ready``; interface paths not real)
     - \-
     - \-
     - \-
     - 66%
   * - tree, first floorplan
     - clock tree
     - -157.7 (``mc_ready``), lanes -86.7
     - -84.7 SS, -103.0 FF
     - \-
     - \-
     - 
   * - global route, first floorplan
     - global route
     - -234 after 25 minutes of repair
     - repair stopped
     - 0
     - \-
     - 
   * - detailed route, first floorplan
     - detailed route failed (DRT-0255)
     - \-
     - \-
     - \-
     - \-
     - 
   * - rebuild, partitions on the M5 grid
     - detailed route failed (DRT-0255)
     - -136.9 (``mc_ready``), lanes -86.7
     - -15.5 SS, -70.4 FF
     - 0
     - \-
     - 66.0%
   * - rebuild, partition pins opened
     - detailed route, second pass (stopped with the session)
     - as above
     - as above
     - 0
     - 19,929 router violations in the second pass
     - 
   * - fourth detailed route, finish, round-3 partition
     - GDS, full sign-off
     - -1,074.2 (SS, ``u_lane2`` block counters across the lane 2 macro)
     - -336.6 SS, -286.8 FF
     - 0
     - 1,102 router violations (1,100 against the partition abstract)
     - 68.0%


Fourth detailed route and finish
--------------------------------

The third route was stopped with the session, so detailed routing was started again from the
same global route, at 12 threads (ORFS ``do-5_2_route``, ``PARTITION_VIEWS`` as before). It
took 2 h 29 min and 30.4 GB. The first pass left the same 26,681 violations as before, the
second 4,578, and from the fourth iteration on the count stayed near 1,110 until the router's
64th and last::

    [INFO DRT-0199]   Number of violations = 1102.
    Viol/Layer          M4     M5     M6
    Metal Spacing        4   1099      0
    Short                0      0      2

Every M5 and M4 spacing violation lies between a wire into a partition's north pin and the
abstract's obstruction beside it (``inst:u_channel0 net:emit_slot[4]`` at y = 66.88 to 66.96
um). The access copy left one 48 nm track open on either side of each pin, but the router
counts an obstruction as wide metal, for which the technology asks 72 nm on M4 to M7
(``SPACINGTABLE ... WIDTH 0.025 0.072``). ``flow/open_pin_access.py`` now opens 72 nm (764f6d1),
for the next run. The two M6 shorts sit in the link buffer rows under partition 2.

The finish (fill, final report, GDS merge) took the round-3 partition: its GDS, LEF and views
were copied to ``build/flow/partition_views_eco3`` and named as ``PARTITION_VIEWS``, and the
merge log lists that GDS with the kit's two cell libraries. The final report's worst setup
slack was -1,074.2 ps.

Detours at the strip's centre
-----------------------------

The worst path runs through nets with 37 to 47 fF of load between cells 20 to 40 um apart,
with slews of 300 to 640 ps. Their routes are several times longer than their pins' spread::

    Net clknet_1_1_0_core_clock detailed route wire length: 365.64um    (pins 46 um apart)
    Net net7420 detailed route wire length: 243.39um                    (pins 37 um apart)

Across the whole top, 107 nets are routed longer than three times their half perimeter plus
20 um, and 72 of them lie between x = 350 and 400 um above y = 90 um. The lane 2 descriptor
macro stands there, at x = 381.8 to 398.6 um and y = 67.0 to 109.0 um, against the west end of
lane 2's stretch and so at the centre of the strip, where the merge, the mapper and the
registers gather all four lanes. The macro closes M1 to M4, which leaves only the 10 um above it
to the strip's own wiring, and global routing needed 24 extra rounds to clear that overflow by
detours. The clock tree suffers the same way: ``core_clk`` sinks at both levels span 431 to 997
ps at SS after routing (566 ps of skew), against 604 to 724 ps estimated after the tree, and
partition 2's registers sit some 100 ps later than partition 1's.

The floorplan now puts the lane 2 and lane 3 macros at the east ends of their stretches
(``DESCRIPTOR_MACRO_EDGES`` in ``flow/giglio_pfc/config.mk``), so that no macro stands between
x = 208 and 550 um, and the clock balance takes the round-3 partition's insertion (333 ps and
339 ps at SS). The routed top described here was built with every macro at the west end.
Timing after global routing was not read before detailed routing started, so the detours,
which the global route already held, were found only after the finish.

Two more causes stand out in the sign-off figures. ``test_mode`` runs unbuffered over 801 um
to its eight clock-mux inputs (2.5 ns of slew; it is held by case analysis in both modes, so
no path is timed through it, but the slew limit applies), and the scan-mode reset
synchronizer's clock comes 767 ps before the mean of ``scan_clk``'s port registers.

Flat timing across the partition pins shows one more cause that is not the floorplan's.
Synthesis merged the four lanes' copies of the slot timeout register into one, in ``u_lane3``,
which then drives all four partitions' ``timeout_limit`` across the die (-375.1 ps into
``u_channel3`` at SS, -104.1 ps into ``u_channel0``). Each lane must keep its own copy.

Sign-off
--------

``signoff run signoff/giglio_pfc.toml -j 8 --record`` on the finished top (06:26 to 07:13,
``patience`` 3) ended::

  SIGNOFF FAIL giglio_pfc (not signed off): 22 passed; failed: macros, routing, lvs, slack,
  clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - passed
     - lock, size, placement, design, structure, grid, crossings, parasitics, corners, bench
       (21 items), coverage, equiv, power, ir, exceptions, constrained, sdc, gatesim, rtl,
       mutants, drc (0 violations on 198 of 988 windows), goals
   * - slack
     - ``func`` SS setup -1,074.2 ps (1,192 of 32,292 endpoints), hold -336.6 ps (2,944);
       FF setup -223.9 ps, hold -286.8 ps; request lanes through the views -87.1 ps at SS;
       ``shift`` SS hold -731.6 ps
   * - clocks
     - ``core_clk`` port registers 113.9 ps from their mean at SS (limit 46.9), clock pin
       slew up to 649 ps at TT (484 pins), the ``scan_clk`` reset synchronizer 767 ps early
   * - electrical
     - 399 slew pins at SS, ``test_mode`` worst at 2.5 ns; 5 capacitance pins
   * - routing, lvs
     - the 1,100 spacing violations against the partition abstract and the 2 M6 shorts
   * - macros
     - ``lef/pfc_channel``: the database's own copy of the abstract (read at the floorplan,
       pins covered) differs from the opened LEF that detailed routing used and that is
       handed off
   * - levels
     - the partition's run was being repeated when the top's run read it; a run of ``--only
       levels,macros`` afterwards gave OPEN, because the partition's run is OPEN

Placed cells 70,711 (47,595 logic cells, 15,507 registers), utilization 68.0%, 617,075 um of
wire, 756,757 vias. Static IR drop was 0.87% on VDD and 0.81% on VSS (limit 1.0%), but that
run's notes say that the partitions drew only what their Liberty states, which is nothing, so
the figure leaves out the four partitions' 42 mW each. The sign-off configuration now gives
``power.macro_mw`` for the partition from its own run (41.83 mW), and ``signoff run --only
power,ir`` on the same top then read 210.6 mW in all and failed::

  fail drop/VDD: 1.5531 % (at most 1), 10.9 mV at u_channel2 (472.512, 35.64)
  fail drop/VSS: 1.671 % (at most 1), 11.7 mV at u_channel2 (472.32, 35.64)

The top's straps over the partitions were sized without that current and must be
strengthened.

Open
----

- The top is to be rebuilt from the floorplan with the descriptor macros off the strip's centre,
  ``test_mode`` buffered, the clock balanced to the round-3 partition (333 ps and 339 ps at
  SS) and the partition's abstract open by 72 nm from the start. Timing at global route must
  be read before detailed routing starts.
- ``mc_ready`` into the merge's sample clock gates: -156.7 ps at SS after the tree in the trial
  below, -254.5 ps at its global route. On that path ``mc_ready`` reaches the pin 420 ps after
  the flops' mean clock (733.7 ps), spends 457 ps in six ``BUFx12f`` and an AND on its way across
  the strip to ``g_samples[1]``'s gate, and the gate's own clock comes 219 ps before the flops'
  mean (515 ps), because it sits above its 160 flops' subtree, and asks 53 ps of setup. A registered ready needs a skid
  stage of about 1,400 cells, over the top's limit, so the gate's clock and the ready's
  distribution are to be shortened first.
- The slot timeout register must stay one copy per lane.
- Shift mode: ``scan_in`` reaches the falling-edge capture flop at the head of each partition's
  chain 0 with half a scan period.

Trial: descriptor macros off the centre
---------------------------------------

To judge the new floorplan before the next full run, the top was taken from the same synthesis
through floorplan, placement, tree and global routing in a flow variant of its own
(``FLOW_VARIANT=spread``, 4 threads, 06:36 to 07:17), with lanes 2 and 3's macros at the east
ends of their stretches (x = 550.4 and 740.4 um) and the round-3 partition's views. From the
stage reports at global route:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - routed top (every macro west)
     - trial (lanes 2 and 3 east)
   * - extra rounds to clear overflow
     - 24
     - 2
   * - usage of M7, all layers
     - 1.27%, 14.98%
     - 0.19%, 14.42%
   * - setup WNS, TNS
     - -1,073.8 ps, -349,081 ps
     - -254.5 ps (``mc_ready`` into ``g_samples[1]``'s clock gate), -19,118 ps
   * - hold repair after the tree
     - 14,681 buffers
     - 10,492 buffers, worst -97.0 ps left at a descriptor macro's data input

The first row shows that the routed top's detours were already in its global route, where its
timing was not read. The trial was not routed. Its tree left the partitions' ``core_clk`` pins
at 307 to 395 ps at SS against 305.6 ps aimed at (the delay added in front of ``u_channel2``
and ``u_channel3`` overshot by 72 and 89 ps: the step asked for 168.9 and 59.1 ps there,
put in whole ``HB4xp67`` cells and tuned their masters before the last legalization), and that
must be mended before the next full run. A probe on the trial's tree found that a master swap
drops the estimated parasitics of the swapped cell's nets, so the tuning step's measure reads 80
to 100 ps low (``u_channel2``'s pin: 318.4 ps after a swap, 420.6 ps once estimated again).
A second trial of the tree, with the tuning corrected for that share, still left
``u_channel2`` and ``u_channel3`` at 375.0 and 372.9 ps against 309.4 ps, so the correction
was not kept and the cause is still open. With the round-3 partition's 339 ps, the ``rx_clk``
pins are aimed at 11 ps, below the 38.5 ps of the buffer and wire that each one needs, so the
return clock's sinks come about 28 ps late (still inside 390 ps).
