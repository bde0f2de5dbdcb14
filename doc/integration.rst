Integration notes
=================

giglio-pfc reaches the SoC as two hardened levels. The top ``giglio_pfc`` holds four instances
of the partition ``pfc_channel`` (``u_channel0`` to ``u_channel3``) and is the block that the SoC
places. The partition's own views come with it, because the top's netlist, parasitics and timing
views stop at the partition's pins. Both levels are in ASAP7, the partition on M1 to M5 and the
top on M1 to M7. Ports, their timing and the link windows are given in the specification
(sections Clocks, Return link window and Request link window) and in the interface specification.

Hand-off
--------

``make handoff`` collects both levels from the flow's final results into
``build/handoff/pfc_channel`` and ``build/handoff/giglio_pfc``. It writes the timing views and
the lane skew report again first when the final database is newer than they are. A level whose
piece is missing fails and leaves only a ``.partial`` folder behind, so a complete folder is
always a complete set. The top also fails when its GDS holds another partition layout than the
one handed off, which it finds from the flow's GDS merge log.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``LEVEL.gds``
     - final layout with the kit's cells, and at the top the partition's layout too
     - the flow's final stage
   * - ``LEVEL.lef``
     - abstract: pins, and obstructions over every layer the level uses, cut open on each pin
       layer around the edge pins so that a wire can reach them
     - ``write_abstract_lef`` in the level's ``views.tcl``, then ``flow/open_pin_access.py``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing view of the functional mode, one corner each
     - ``write_timing_model`` in the level's ``views.tcl``, mended by ``view_arcs.py``
   * - ``LEVEL.v``
     - final netlist without physical-only cells, in which the top instantiates ``pfc_channel`` as a cell
     - the flow's final stage
   * - ``LEVEL.spef``
     - extracted parasitics of the level's own nets
     - the flow's final report (OpenRCX)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode
     - ``constraints/``
   * - ``pfc_channel_lane_skew.txt``
     - clock insertion, return link spread and request lane window at SS and FF
     - ``make -f flow/flow.mk pfc_channel-lane-skew``
   * - ``manifest.txt``
     - every file with its source, the stage that wrote it, its md5 and the commit
     - ``make handoff``

The views are made at three corners of the kit's libraries. Sign-off checks setup at SS and hold
at SS and FF. The typical view is for power and estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - libraries
     - voltage
     - temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

There is a single SPEF for each level. The platform's OpenRCX rules hold one extraction model,
so the flow extracts once and the same parasitics go with all three libraries. The top's SPEF
covers its own nets only, and each partition instance takes ``pfc_channel.spef``.

Modes
~~~~~

``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis and runs ``core_clk``, the four
``chN_rx_clk``, the forwarded ``chN_txc`` and ``apb_clk``. ``shift`` holds both at 1, and
``scan_clk`` is then the only clock. In OpenSTA, time shift hold with
``unset_case_analysis [get_ports scan_en]`` after the SDC, because with ``scan_en`` held at 1 the
kit's clock gates pass no clock and the registers behind them go untimed. Our own flat timing does
the same. The SDC files source the sign-off tool's helper ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` refers the port delays to the mean clock arrival at the level's registers.
Outside our environment that procedure must be supplied, or the port delays referred to the clock
with the SoC's own latency.

Timing views
~~~~~~~~~~~~

Each view is written from the routed database with its extracted parasitics and propagated
clocks, in a session of its own for each corner. Its arcs start at the level's clock pins and
count the level's own clock insertion, so the integrator's clock tree ends at those pins and no
clock tree path attribute is added on top. ``write_timing_model`` gets several arcs wrong, and
``flow/pfc_channel/view_arcs.py`` rewrites them from figures measured in the same session:

* Every clock-to-output arc has a second arc with the shortest path, marked
  ``sdf_cond : "shortest"``, which hold analysis takes. These arcs are not derated, because the
  integrator derates delays.
* Setup and hold arcs carry the derated margins measured on the level (5% each way), because a
  timer never derates a check.
* The resets and ``scan_in`` carry a bound (path delay plus check) that is meant for
  ``set_max_delay -ignore_clock_latency``, as our own SDC uses them.
* ``txc`` (``chN_txc`` at the top) is a plain output with an arc from ``core_clk``. The
  integrator creates the forwarded clock on that pin, as ``constraints/giglio_pfc.func.sdc`` does.

The partition's views are compared with flat timing of its netlist and SPEF at SS and FF by
``make pfc_channel-views-check``, 1,824 figures at each corner, the lanes against flat timing less
the lane credit below. It fails on a difference over 5 ps or a figure missing on either side. The
comparison is made again on each finished layout of the partition, now the flow variant ``eco3``,
on which it passes at SS and FF (ninth pass). The top has no such target yet. We compared its views once with
timing of the top's own netlist, in which the partitions are views too, on the database after
global routing with estimated parasitics, at SS and FF. Every port figure agreed within 0.01 ps,
apart from the request lanes and ``scan_out`` below.

Known limits
~~~~~~~~~~~~

The request lanes lose the partition's shared-clock credit through any Liberty view. Flat
timing removes the pessimism of the clock path that the launch flops and ``txc`` share, but a
view carries the lane and ``txc`` as two separate arcs from ``core_clk``. On the final partition
the credit is up to 40.7 ps at SS and 22.7 ps at FF (``make pfc_channel-views-check``, ninth
pass), so a lane that passes flat by 7 ps misses by about 34 ps through the view. Through the top's view the lanes also lose the credit of the top's own
tree, 49 to 51 ps in all at SS and 31 to 36 ps at FF in the comparison above. The lane window
is therefore judged by flat timing, at the partition's pins by the lane skew report and at the
top's pins by ``make flat-timing`` (see Checks across the levels). A timing run of the SoC on the
views will report the lanes as failing by about this amount.

The return link's window depends on the spread of clock minus data at the 154 capture flops,
which no view shows. The lane skew report gives it, with the request window, at SS and FF.

.. list-table::
   :header-rows: 1

   * - report line
     - figure
     - limit
   * - ``return``
     - spread of clock minus data arrival over the capture flops
     - 40 ps
   * - ``request``
     - latest and earliest lane change against ``txc`` at the pins
     - 6.8 ps late, 27 ps early
   * - ``core_clk``, ``rx_clk``
     - insertion and skew at the partition's sinks, port registers against the mean
     - 25 ps from the mean for port registers

In ``func`` the scan ports only carry a bound that ignores clock latency. A view's arc from
``core_clk`` to ``scan_out`` holds the level's clock insertion, which the bound can't remove, so
through the top's view ``scan_out`` shows up to 740 ps less slack than on the netlist. The
bound has no function in this mode.

The views cover the functional mode only. In ``shift`` each partition takes ``scan_clk`` behind
its own clock mux, which the view does not show, so shift timing across the levels is judged
flat (``make flat-timing-shift-slow`` and ``make flat-timing-shift-fast``).

The slot macros (``fakeregfile_128x64``) and descriptor macros (``fakeram_256x64``) have a
typical view only, which the constraints derate by 10% each way. Every arc through them is an
estimate.
