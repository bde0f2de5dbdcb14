Runs
====

One row per run that decided something. Slack is setup at SS with 5% OCV and the setup
uncertainty, in ps, from the flow's own timing or the record's script; the top's rows count
only paths between its own registers until the routed partition's views exist. A dash means
the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - level
     - run, commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - ``pfc_channel``
     - first placement, 7432d98
     - global placement
     - -173.8 (tx lanes, txc ideal at 0)
     - -6,700.6
     - \-
     - \-
     - \-
     - 47.1%
     - ``partition_placement.rst``
   * - ``pfc_channel``
     - txc at its forward delay, link cells placed
     - detailed placement
     - -16.9
     - -51.6
     - \-
     - \-
     - \-
     - 
     - ``partition_placement.rst``
   * - ``pfc_channel``
     - clock tree and repair
     - clock tree
     - +2.2
     - 
     - +2.0 SS, +3.2 FF
     - \-
     - \-
     - 
     - ``partition_clock_tree.rst``
   * - ``pfc_channel``
     - first routing
     - global route, detailed route failed
     - -8.4
     - 
     - 
     - 0
     - 9 unreachable macro pins
     - 
     - ``partition_route_pins.rst``
   * - ``pfc_channel``
     - slot banks on the M4 track grid
     - global route, failed (GRT-0116)
     - \-
     - \-
     - \-
     - 5, then 3 after 60 rounds
     - \-
     - 
     - ``partition_global_route.rst``
   * - ``pfc_channel``
     - global route derate 0.2
     - global route
     - -19.0
     - -38.9
     - 
     - 0
     - \-
     - 49%
     - ``partition_global_route.rst``
   * - ``pfc_channel``
     - ``scan_en`` buffer tree
     - global route
     - -30.0
     - -95.8
     - 
     - 0
     - \-
     - 50%
     - ``partition_global_route.rst``
   * - ``pfc_channel``
     - first detailed route and finish, 20:01 database
     - sign-off
     - -45.8
     - -325
     - -22.7 func, -118.1 shift
     - 0
     - 0
     - 5,508 um2, 50%
     - ``partition_route.rst``
   * - ``pfc_channel``
     - rerun from global placement, address gates 40 ps late
     - global route
     - +10.4
     - 0
     - met
     - 0
     - \-
     - 5,529 um2, 50%
     - ``partition_route.rst``
   * - ``pfc_channel``
     - the same run, routed and finished
     - finish, one corner a session
     - -10.9
     - -45.0
     - +0.4 func, +16.1 shift
     - 0
     - 0
     - 5,529 um2, 50%
     - ``partition_route.rst``
   * - ``pfc_channel``
     - first ECO round, flow variant ``eco``
     - sign-off
     - -1.6
     - -2.0
     - -4.3 shift
     - \-
     - 0
     - 5,531 um2, 50%
     - ``partition_route.rst``
   * - ``pfc_channel``
     - second ECO round
     - sign-off
     - -0.6
     - -0.9
     - -0.002 lane output hold
     - \-
     - 0
     - 5,532 um2, 50%
     - ``partition_route.rst``
   * - ``pfc_channel``
     - third ECO round, changed nets routed only, f135de8
     - sign-off, OPEN
     - +0.09 (FF)
     - 0
     - +0.47 lane output hold
     - \-
     - 0
     - 5,472 um2, 50%
     - ``partition_route.rst``
   * - ``giglio_pfc``
     - first placement, cfdc1dc
     - global placement
     - -205.5
     - 
     - \-
     - \-
     - \-
     - 68.7%
     - ``giglio_pfc_merge_timing.rst``
   * - ``giglio_pfc``
     - per-lane retire, 3a54d1b
     - detailed placement
     - -72.3
     - 
     - \-
     - \-
     - \-
     - 
     - ``giglio_pfc_merge_timing.rst``
   * - ``giglio_pfc``
     - marker pop without the retire, 60859d0
     - detailed placement
     - +13.7
     - 
     - \-
     - \-
     - \-
     - 
     - ``giglio_pfc_merge_timing.rst``
   * - ``giglio_pfc``
     - placement against the placed partition's views
     - detailed placement
     - -231.0 (``mc_ready``)
     - \-
     - \-
     - \-
     - \-
     - 66%
     - ``top_route.rst``
   * - ``giglio_pfc``
     - clock tree and repair, first floorplan
     - clock tree
     - -157.7 (``mc_ready``), lanes -86.7 through views
     - -19,929
     - -84.7 SS, -103.0 FF
     - \-
     - \-
     - 
     - ``top_route.rst``
   * - ``giglio_pfc``
     - global route with repair, first floorplan
     - global route, repair stopped
     - -234
     - 
     - not repaired
     - 0
     - \-
     - 
     - ``top_route.rst``
   * - ``giglio_pfc``
     - detailed route, first floorplan
     - detailed route failed (DRT-0255, pins off the M5 grid)
     - \-
     - \-
     - \-
     - 0
     - \-
     - 
     - ``top_route.rst``
   * - ``giglio_pfc``
     - rebuild with partitions on the M5 grid, 2962a4c
     - detailed route failed (DRT-0255, abstract covers the pins)
     - -136.9 (``mc_ready``), lanes -86.7 through views
     - -19,734
     - -15.5 SS, -70.4 FF
     - 0
     - \-
     - 66.0%
     - ``top_route.rst``
   * - ``giglio_pfc``
     - partition pins opened, 2962a4c
     - detailed route, second pass, not finished
     - as above
     - 
     - as above
     - 0
     - 15,240 router violations left
     - 66.0%
     - ``top_route.rst``
   * - ``giglio_pfc``
     - fourth detailed route, finish with the round-3 partition
     - sign-off, FAIL
     - -1,074.2
     - -364,400
     - -336.6 SS, -286.8 FF
     - 0
     - 1,102 router violations
     - 68.0%
     - ``top_route.rst``
   * - ``giglio_pfc``
     - second pass, macros of lanes 2 and 3 east, 7cb692e
     - global route
     - -136.6
     - -13,285
     - -207.0 FF
     - 0
     - \-
     - 66.0%
     - ``top_second_pass.rst``
   * - ``giglio_pfc``
     - second pass routed and finished, 85dce50
     - sign-off, FAIL
     - -104.3
     - -4,486
     - -190.6 FF, -402.6 shift SS
     - 0
     - 4 router violations, drc and lvs pass
     - \-
     - ``top_second_pass.rst``
   * - ``pfc_channel``
     - rebuild from a clean checkout, frozen RTL, 56b4b2c
     - sign-off, FAIL
     - -20.4
     - -33.5
     - -32.7 FF
     - 0
     - 1 M4 short; drc and lvs pass
     - \-
     - ``top_third_pass.rst``
   * - ``giglio_pfc``
     - third pass trial 5, partition views of its clock tree stage, b5b2b95
     - global route
     - -223.2
     - -7,530
     - -126.3 FF after the tree
     - 0
     - \-
     - \-
     - ``top_third_pass.rst``
   * - ``giglio_pfc``
     - third pass trial 6, lanes' registers kept, 6cd2c96
     - global route
     - -198.6
     - -16,630
     - -253.4
     - 0
     - \-
     - \-
     - ``top_third_pass.rst``
   * - ``pfc_channel``
     - fourth round, slot macro clock buffers and the wider ECO, 0086595
     - sign-off, OPEN
     - +9.0 (lane outputs -1.3, pending)
     - 0
     - +0.8 FF
     - 0
     - 0 router violations; drc and lvs pass
     - \-
     - ``fourth_pass.rst``
   * - ``giglio_pfc``
     - fourth pass trial 10, register and gate trees of their own, 8150cf7
     - global route; detailed route stopped for time after its first pass (26,150 violations)
     - -157.9
     - -8,909
     - -191.2 after the tree's repair
     - 0
     - \-
     - \-
     - ``fourth_pass.rst``

   * - ``pfc_channel``
     - fifth pass, rebuilt with chain 0's new head, first ECO round, aaa4e90
     - sign-off, FAIL (rx port skew)
     - +7.2 (lane outputs -2.2, pending)
     - 0
     - -5.2 FF, -61.2 in shift
     - 0
     - 0 router violations; drc and lvs pass
     - 49.8%
     - ``fifth_pass.rst``
   * - ``pfc_channel``
     - fifth pass, second ECO round with shift and scan hold steps, 55b89b3
     - sign-off, OPEN (pending rows only)
     - +9.9 (lane outputs -2.2, pending)
     - 0
     - +1.5 FF, +6.1 in shift
     - 0
     - 0 router violations; drc and lvs pass
     - 49.8%
     - ``fifth_pass.rst``
   * - ``giglio_pfc``
     - fifth pass, trial 10 routed and finished, cbe2f0f (work area lost with the machine)
     - detailed route (4 M4 violations) and finish; ECO and sign-off cut off
     - -102.5
     - -9,462.4
     - \-
     - 0
     - 4 M4 spacing, one per partition
     - \-
     - ``fifth_pass.rst``

   * - ``giglio_pfc``
     - fifth pass, macros one track above the partitions, cd9bc9e, rebuilt partition's base views
     - global route
     - -132.9
     - -8,609
     - -219.7 after the tree's repair
     - 0
     - \-
     - \-
     - ``fifth_pass.rst``
   * - ``pfc_channel``
     - sixth pass, second ECO round (capture sub-tree in SLVT), c8dadbc
     - sign-off, OPEN (pending rows only; clocks pass)
     - +9.9 (lane outputs -2.2, pending)
     - 0
     - +1.5 FF, +6.1 in shift
     - 0
     - 0 router violations; drc and lvs pass
     - 49.8%
     - ``sixth_pass.rst``
   * - ``giglio_pfc``
     - sixth pass, second ECO round on the fifth pass's ECO layout, c8dadbc
     - ECO route (0 violations), finish and sign-off
     - -76.3 finish; -99.9 sign-off (``mc_ready``)
     - -2,881.5
     - -13.7 SS, -48.6 FF, -39.3 in shift
     - 0
     - 0 router violations; drc and lvs pass
     - 68.5%
     - ``sixth_pass.rst``
   * - ``giglio_pfc``
     - seventh pass, third ECO round on the second round's layout, ab8985f
     - ECO route (0 violations), finish and sign-off
     - -69.6 finish; -91.3 sign-off (``mc_ready``)
     - -2,666.4
     - met in func at SS, TT and FF; -48.0 SS and -46.6 FF in shift
     - 0
     - 0 router violations; drc and lvs pass
     - 68.6%
     - ``seventh_pass.rst``
   * - ``giglio_pfc``
     - eighth pass, fourth ECO round (``scan_en`` free in shift), first attempt, 0b932cb
     - detailed route, stopped
     - \-
     - \-
     - 12 ps shift margin everywhere: 3,760 endpoints, 6,459 delay cells
     - \-
     - \-
     - \-
     - ``eighth_pass.rst``
   * - ``giglio_pfc``
     - eighth pass, fourth ECO round on the third round's layout, e9929cf (variant at 79914c1)
     - ECO route (0 violations), finish and sign-off
     - -63.2 finish; -86.5 sign-off (``mc_ready``)
     - -2,470.4
     - -1.7 FF in func (2 endpoints); -0.9 SS and -1.7 FF in shift (2 each)
     - 0
     - 0 router violations; drc and lvs pass
     - 68.8%
     - ``eighth_pass.rst``
   * - ``pfc_channel``
     - ninth pass, RTL of fec7e8c, second ECO round (``eco2``), fec7e8c
     - sign-off, FAIL (clock slew at TT)
     - -0.7 lane outputs at SS; -2.6 at FF
     - 0 registers
     - -4.0 FF func, -5.3 FF shift
     - 0
     - 0 router violations; drc and lvs pass
     - 49.7%
     - ``ninth_pass.rst``
   * - ``pfc_channel``
     - ninth pass, third ECO round (``eco3``), 8337bb9
     - sign-off, OPEN
     - -0.7 lane outputs at SS; -2.6 at FF
     - 0 registers
     - +0.3
     - 0
     - 0 router violations; drc and lvs pass
     - 49.7%
     - ``ninth_pass.rst``
   * - ``giglio_pfc``
     - ninth pass, RTL of fec7e8c, partition insertions 328 / 333 ps, e148dd6
     - global route
     - -164.0
     - -15,199.2
     - 12,233 hold cells after the tree
     - 0
     - \-
     - \-
     - ``ninth_pass.rst``
   * - ``giglio_pfc``
     - ninth pass, detailed route and finish, flow inputs of e148dd6
     - finish
     - -152.6 (``mc_ready``)
     - -13,188.7
     - -132.1 at SS (before the ECO rounds)
     - 0
     - 0 router violations
     - \-
     - ``ninth_pass.rst``
   * - ``giglio_pfc``
     - ninth pass, first ECO round (``eco``), 974bd47
     - ECO route (0 violations), finish, flat timing
     - -141.5 finish; -134.9 flat
     - -5,526.8
     - flat +1.3 SS, -10.3 FF in func; -510.7 SS in shift
     - 0
     - 0 router violations
     - \-
     - ``ninth_pass.rst``
   * - ``giglio_pfc``
     - ninth pass, second ECO round (``eco2``), 51e9202
     - ECO route (0 violations), finish, flat timing
     - -149.6 finish; -140.9 flat
     - -10,122.1
     - flat -28.6 SS, -32.3 FF in func; -218.2 SS, -115.9 FF in shift
     - 0
     - 0 router violations
     - \-
     - ``ninth_pass.rst``
   * - ``giglio_pfc``
     - ninth pass, fourth ECO round (``eco4``) on the second, ba46270
     - ECO route (0 violations), finish, flat timing, sign-off (FAIL: size, electrical)
     - -139.5 finish; -130.9 flat; -128.7 sign-off
     - -9,685.7
     - sign-off -1.3 FF in both modes; flat -14.3 SS (lanes), -1.3 FF in func; -29.6 SS, -46.8
       FF in shift
     - 0
     - 0 router violations, drc and lvs pass
     - 68.6%
     - ``ninth_pass.rst``
   * - ``giglio_pfc``
     - ninth pass, fifth ECO round (``eco5``), first attempt, changed nets only
     - stopped on DRT-1231 in two route sessions, the third stopped by hand
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``ninth_pass.rst``
   * - ``giglio_pfc``
     - ninth pass, fifth ECO round (``eco5``) on the fourth, every signal net, 0f7d808
     - ECO route (0 violations), finish, flat timing, sign-off's slack and electrical only
     - -139.0 finish; -130.7 flat; -128.3 sign-off
     - -9,906.2
     - sign-off -0.4 FF in both modes, -6.1 SS in shift; flat -21.7 SS, -0.4 FF in shift
     - 0
     - 0 router violations
     - \-
     - ``ninth_pass.rst``
   * - ``giglio_pfc``
     - tenth pass, RTL of ff10a39 (47,464 cells), ``mc_ready`` beside ``core_clk``, ff10a39
     - global route
     - -152.7
     - -18,255.9
     - 13,658 hold cells after the tree
     - 0
     - \-
     - \-
     - ``tenth_pass.rst``
   * - ``giglio_pfc``
     - tenth pass, detailed route and finish, flow inputs of ff10a39
     - finish
     - -73.4 (flow report); -87.9 (``mc_ready`` into lane 0's sample gate 6)
     - -15,778.8
     - flat -148.7 at SS (before the ECO rounds)
     - 0
     - 0 router violations
     - \-
     - ``tenth_pass.rst``

``signoff.csv`` holds the main figures of the last full sign-off run of each level, written by
``signoff run --record``, which the ``record`` check compares later runs with.

Synthesis counts are in ``synthesis.rst``. The layout pictures ``pfc_channel_routed.png`` and
``giglio_pfc_routed.png`` show M1 to M7 of each level's final GDS, drawn by ``make pictures``
(``flow/layout_picture.py``).

The first detailed route of the partition stopped on slot macro pins off the M4 track grid
(``partition_route_pins.rst``). Global-route figures of the partition come from the flow's own
session, in which both corners are loaded.
