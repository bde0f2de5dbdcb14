Checks across the levels
========================

``giglio_pfc`` holds four instances of the hardened partition ``pfc_channel``
(``u_channel0`` to ``u_channel3``). Sign-off times the top against the partition's Liberty
views, so it never sees a path inside a partition, nor the clock at a partition's flops, and
it measures neither the SLVT share, the channels, the keep-out nor the bench's latency bound.
We cover these with four make targets of our own, whose scripts are in ``flow/levels/``.
Each one reads the final results of the flow by default, fails when an input is missing, and
prints one line per figure and a last line with ``PASS`` or ``FAIL``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
   * - ``make flat-timing``
     - ``flat_timing.tcl`` in ``sta``
     - both levels' ``6_final.v`` and ``6_final.spef``, the mode's SDC
   * - ``make clock-levels``
     - ``clock_levels.tcl`` in ``sta``
     - the same, in ``func``
   * - ``make final-layout``
     - ``final_layout.tcl`` and ``flow/check_floorplan.tcl`` in ``openroad``
     - both levels' ``6_final.odb``
   * - ``make bench-figures``
     - ``bench_figures.py``
     - ``report.json`` of a sign-off run that ran the bench

``make -k -j3 levels`` runs all four. The final results are read from
``build/flow/results/asap7/LEVEL/base``. ``LEVELS_TOP=DIR`` and ``LEVELS_PARTITION=DIR`` point
them at other copies, and every limit below is a make variable, so it can be moved on the
command line.

Flat timing
-----------

The flat session reads the top's netlist and the partition's netlist, links ``giglio_pfc`` so
that the four instances take the partition netlist, and reads the top's SPEF and the
partition's SPEF once for each instance (``read_spef -path u_channelN``). OpenSTA joins the two
at the instance pins, so a net that crosses the boundary is timed with the wire on both sides.
The Liberty is that of one corner a session: SS is the platform's WC lists with the SLVT lists
and the slot macro that the partition's flow configuration names, FF the BC lists with the
same additions, and both read the descriptor macro's view. The partition's own timing view is
never read. Every clock is propagated.

At the top the partitions are views, so the top's constraints carry none of the partition's
own exceptions. The script repeats them for each instance, with the partition's reasons: the
``core_clk`` and ``chN_rx_clk`` crossings bounded to one period without a hold check, and the
reset synchronizer's path to the request lanes. Both SPEF files are read again after the SDC,
because a port load set after the parasitics is timed wrongly until they are read again. The
SDC's port budgets count from the mean clock arrival, which the flat session takes over the
registers of both levels, where sign-off's top run takes the top's own.

A session fails on:

* a missing netlist, SPEF, SDC or Liberty file, a netlist that does not link, or any warning
  while reading the netlists or the SDC;
* more SPEF warnings than ``LEVELS_SPEF_WARNINGS`` (0), or more unannotated nets than
  ``LEVELS_UNANNOTATED`` (0). A driver with no load has no wire to extract (an unread input, an
  unused macro output, a dummy load of the clock tree), so only nets with a load count;
* negative setup or hold slack anywhere;
* a partition with no timed path across its pins.

It prints setup and hold WNS and TNS, the worst setup and hold path across each partition's
pins and, in ``func``, the worst slack of each link's lanes: the request lanes against their
``chN_txc`` and the return lanes at their capture flops, with the clock paths of both levels and
the common part removed (the partition's view can't give that credit at the top). The worst
paths of each clock group go to ``flat_MODE_CORNER_paths.txt`` and the boundary paths to
``flat_MODE_CORNER_boundary.txt`` in ``build/levels``. Each mode and corner takes about 3.5
minutes and 3.2 GB at 171,000 instances, so ``make -j3`` runs three of the four sessions at
once.

Clock insertion across the levels
---------------------------------

In the same flat view at SS and FF, ``clock_levels.tcl`` takes the insertion of each sink as the
arrival of the edge that triggers it, midway between early and late, less the edge's time at
the source (a falling-edge flop counts from the source's falling edge). The sinks are every flop
and latch of both levels, and the top's clock gates and descriptor macro clock pins. The
partitions' clock gates and slot macro pins are printed apart and not judged.

.. list-table::
   :header-rows: 1

   * - clock
     - target at SS
     - variable
   * - ``core_clk``
     - every sink of both levels between 545 and 645 ps
     - ``LEVELS_CORE_WINDOW``
   * - ``core_clk``
     - mean insertion within 25 ps of 595 ps
     - ``LEVELS_CORE_MEAN``
   * - ``chN_rx_clk``
     - every sink between 310 and 390 ps
     - ``LEVELS_RX_WINDOW``
   * - ``core_clk``, ``chN_rx_clk``
     - port registers within 25 ps of their clock's mean, at SS and FF
     - ``LEVELS_PORT_WINDOW``

The plan gives the mean as 595 ps without a tolerance. We hold it to 25 ps, half of the
window's margin on either side.

Port registers are the first registers behind each data input of the top and the last ones
ahead of each data output, and the registers on both sides of each partition's north and link
pins. They are found from the timer's own paths. A mean is taken over the clock's sinks at both
levels. ``apb_clk`` is reported but not judged, since the 25 ps rule serves the 938 ps clocks.
The script prints minimum, mean and maximum per clock and level with the earliest and latest
sink.

Final layouts
-------------

``final_layout.tcl`` reads each level's ``6_final.odb``. Fill and decap cells have no function,
so they are left out of the cell count and of utilization, and the SLVT ones among them are
printed apart.

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - target
     - variable
   * - SLVT cells
     - both
     - 25% of the cells at most
     - ``LEVELS_SLVT_LIMIT``
   * - utilization without fill
     - ``pfc_channel``
     - 53% at most
     - ``LEVELS_UTILIZATION``
   * - aspect ratio of the die
     - ``pfc_channel``
     - 3 within 0.15
     - ``LEVELS_ASPECT``
   * - channels between partitions
     - ``giglio_pfc``
     - 10 um at most
     - ``LEVELS_CHANNEL``
   * - routed wires and vias in the keep-out
     - ``giglio_pfc``
     - none
     -

It then writes a copy without fill to ``build/levels/final/LEVEL.odb`` and runs the placed
floorplan and scan check on it (``make LEVEL-check``), which holds the level to its pin sides,
routing layers, chains, macro placement, supply pins and the keep-out's blockages, rows,
cells and straps. The copy is needed because that check counts every cell in utilization.

Bench figures
-------------

``bench_figures.py`` reads ``report.json`` of a sign-off run that ran the bench, by default
``build/check/giglio_pfc-function/report.json`` from ``make function-giglio_pfc`` (another one
with ``BENCH_REPORT=FILE``). It fails unless the bench check passed and both figures are there
and met. Where the report keeps a figure per run, the worst one is taken.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - variable
   * - ``bench_return_gbytes_per_s``, rated stream
     - 64.8 GB/s at least
     - ``LEVELS_MIN_GBYTES``
   * - ``bench_latency_cycles``, isolated blocks at the pins
     - 21 core cycles at most
     - ``LEVELS_MAX_LATENCY``

The latency is measured at the pins, from the ``rx_clk`` edge that presents a block's last beat
to its first group on ``mc_``. The budget of 14 core cycles counts from the completion leaving
the FIFO, and the crossing adds up to 6 core cycles and one ``rx_clk`` period at the pins, which
is 938 ps in the latency run. The testbench itself holds the same figure to 20 cycles.

Latest results
--------------

The latest runs read both levels' final databases as the flow left them: the partition's third
ECO round (``build/flow/results/asap7/pfc_channel/eco``, written at 05:41 UTC on 23 December)
and the top's fourth detailed route with its finish (``build/flow/results/asap7/giglio_pfc/base``,
06:16), each with its ``6_final`` netlist and extracted SPEF. The run was ``make -k -j3
flat-timing clock-levels final-layout`` on commit f135de8 (about 10 minutes). The bench figures
come from the top's sign-off run of the same databases.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - flat timing, parasitics
     - 0 SPEF warnings, 0 loaded nets unannotated, in every session
     - met
   * - flat timing, ``func``
     - SS setup WNS -1,074.2 ps, hold WNS -336.6 ps; FF setup WNS -223.9 ps, hold WNS -286.8 ps
     - FAIL
   * - flat timing, ``shift``
     - SS setup WNS -1,215.8 ps, hold WNS -466.3 ps; FF setup WNS -896.6 ps, hold WNS -322.4 ps
     - FAIL
   * - paths across the partition pins, ``func`` SS
     - setup WNS -48.9 to -375.1 ps (the top's timeout configuration into the slot managers),
       hold WNS -22.1 to -85.2 ps
     - FAIL
   * - paths across the partition pins, ``shift`` SS
     - setup WNS -306.4 to -1,215.8 ps, from ``scan_in`` to each partition's first chain flop,
       which is a falling-edge capture flop and so gets half a period; hold WNS down to
       -466.3 ps from the partitions into the top
     - FAIL
   * - request lanes against ``chN_txc``, ``func``
     - SS setup WNS -47.0 to -48.9 ps, hold WNS +37.7 ps or more; FF setup -22.6 to -23.5 ps
     - FAIL
   * - return lanes at the capture flops, ``func``
     - SS setup WNS +501.4 ps, hold WNS -22.1 to -29.8 ps; FF hold +160.1 ps or more
     - FAIL
   * - ``core_clk`` insertion, SS
     - both levels 431.3 to 997.1 ps, mean 699.1 ps; the top's own flops span the whole range,
       the partitions' flops 614 to 785, 601 to 772, 704 to 875 and 651 to 822 ps
       (``u_channel0`` to ``u_channel3``)
     - FAIL
   * - ``chN_rx_clk`` insertion, SS
     - 390.8 to 440.6 ps at each partition's 857 flops
     - FAIL
   * - return lane capture flops against the ``rx_clk`` mean
     - +29.1 to +33.7 ps at SS, +7.4 to +11.6 ps at FF
     - FAIL
   * - ``core_clk`` port registers against the mean, SS
     - top -111.0 to +122.7 ps, partitions -66.0 to +71.9 ps
     - FAIL
   * - ``pfc_channel`` SLVT, utilization, aspect, floorplan check
     - 99 of 29,931 cells (0.33%), 49.9% without fill, 185.328 x 62.640 um (2.959); floorplan
       check passes
     - met
   * - ``giglio_pfc`` SLVT, utilization, channels, keep-out, floorplan check
     - 0 of 70,711 cells, 68.0% without fill, channels 5.04 um, none of 1,363,071 routed
       shapes in the keep-out; floorplan check passes
     - met
   * - bench figures
     - 68.23 GB/s, 14.4 core cycles
     - met

The top's routed clock tree explains most of the figures above. Its wires to the lane 2 part of
the strip were detoured around the lane 2 descriptor macro (``runs/top_route.rst``), so the
top's flops spread over 566 ps, and partition 2's pin is reached some 100 ps later than
partition 1's. Inside each partition the flops spread by 171 ps at SS, from the link reset flag
to the request queue's address gate branches, which are 40 ps late on purpose.

Bad inputs
----------

``make levels-bad-inputs`` runs ``tests/cases/levels/run.sh``, which gives each check a bad
input and fails unless the check fails with the expected message. It passed in 11 minutes on
the partition's ``6_final.odb`` of 21:01, with a netlist and SPEF written from it by OpenROAD
(the results' own were older than a renaming of nets and gave 5,524 SPEF warnings an
instance), and on the top's placed ``3_place.odb`` of an earlier run (no clock tree, no
routing), with its netlist and a SPEF estimated from placement:

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - top SPEF missing
     - ``FAIL missing input .../none/6_final.spef``
   * - partition SPEF with every 50th net left out (``drop_nets.py``, 596 nets)
     - ``FAIL 2536 loaded nets have no parasitics, the limit is 0``
   * - ``tight_setup/giglio_pfc.func.sdc``: 200 ps more setup uncertainty on ``core_clk``
     - ``FAIL setup WNS -12959.3 ps in func at slow``, 200.0 ps worse than the same inputs with
       the committed SDC
   * - ``LEVELS_RX_WINDOW="410 490"``
     - ``FAIL ch0_rx_clk at u_channel0/u_return_link.beat_corrected$_SDFF_PN0_/CLK is 350.8 ps,
       outside 410 to 490 ps``
   * - top database with a stray M3 wire across the keep-out (``keepout_defect.tcl``)
     - ``FAIL wire of keepout_stray_wire lies in the keep-out``
   * - top database with an inverter moved into the keep-out (``keepout_defect.tcl``)
     - ``FAIL _47034_ lies in the keep-out``, from the floorplan check on the copy
   * - ``LEVELS_SLVT_LIMIT=0.1``
     - ``FAIL SLVT share 0.33% is over 0.1%``
   * - ``bench_no_latency/report.json``, a report without the latency figure
     - ``FAIL bench_latency_cycles is missing``
   * - ``LEVELS_MIN_GBYTES=70``
     - ``FAIL bench_return_gbytes_per_s 68.23 GB/s is not at least 70.0``

Because that top has no clock tree, the slack and insertion checks also fail on the good
inputs, so only the SDC case's 200 ps shift shows that those two read what they are given. The
cases were run again on the final databases of both levels (``make levels-bad-inputs`` on
commit 2cc417a, 25 minutes), and every one failed with its expected message. On those inputs
the SDC case read -1,274.2 ps, 200.0 ps worse than the good inputs' -1,074.2 ps, and the
dropped-net case left 2,473 loaded nets without parasitics.
