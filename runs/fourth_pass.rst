Fourth pass: slot macro clocks, the top's clock trees, the top's detailed route
===============================================================================

This session started with the work area of the third pass (``top_third_pass.rst``). Figures are
at SS with 5% OCV and the setup uncertainty unless a corner is named.

Partition: slot macro clocks
----------------------------

The rebuilt partition's sign-off (commit 56b4b2c) failed on hold at FF (-32.7 ps on 99 write
address and data pins of slot macro 2) and on 20 register clock pins over 60 ps at TT. A probe
of the routed database showed one cause for both: the tree's finishing step hung each slot macro
clock pin on the nearest register leaf of its clock, and for the write clocks of macros 1, 2 and
3 that was one return clock leaf at (80.0, 12.2) um, 35 to 118 um from the pins on the
macros' east edges at y = 46.8 um. That leaf drove 108 fF with 15 loads, so the macro pins saw
438 ps of slew and 193 ps of wire at FF, and the leaf's own twelve ``beat_data`` registers 151 ps
of slew at TT.

``flow/pfc_channel/clock_balance.tcl`` now gives each macro clock pin a ``BUFx12f`` of its own
beside the pin, fed from the input of the nearest leaf of its clock, so the pin sees about that
leaf's latency through a short wire.

The ECO (``flow/pfc_channel/eco.tcl``) gained three steps for the paths this layout left:

- Launch registers: a scan register that starts a path within 5 ps and slews over 120 ps at its
  output takes the size two steps up (the queue's ``insert_above_match[19]``, 197.6 ps, to
  ``SDFHx3``).
- Setup paths: every RVT cell left on a path within 5 ps takes its LVT twin of the same
  footprint, as on the top. The base route's worst path (-36.9 ps) ran from the queue's head
  through three head select buffers of 35 to 69 loads, which the buffer step sized up.
- Register output slew: a scan register with a data load over 300 ps takes the size two steps
  up. This step was added after the first sign-off below, which left one such pin.

Round 4, first ECO
~~~~~~~~~~~~~~~~~~

``make giglio_pfc-partition`` (8 threads) from synthesis: the base route took 37 minutes and left
0 violations, and its finish report gave -36.9 ps WNS and -190.6 ps TNS. The ECO's first session
made 24 new, resized or moved cells and routed 43 nets again; its detailed route stopped on
DRT-1231 at an untouched scan input (``u_group_output.group_data[145]``), wrote the net to
``eco_blocked_nets.txt`` and ended. The make target's loop started the second session, which took
that net's wires out before the incremental global route and routed 44 nets: 1,300 violations
after the first pass, 32 after the fourth, one from the seventh to the 21st iteration, and 0
after the 21st. This is the first run of the session restart from ``make`` itself. The finish report gives +9.05 ps WNS and 0 TNS.

``signoff run signoff/pfc_channel.toml -j 5`` on that layout (the flow scripts of commit 0086595
without its register output slew step)::

  SIGNOFF FAIL pfc_channel (not signed off): 24 passed; failed: routing, clocks, electrical,
  record; open: slack

- routing and clocks failed only because their pending rows no longer had anything to hold:
  0 router violations, no clock pin over 60 ps. Both rows are gone.
- slack: every setup, hold, recovery, pulse width and period item passes at SS, TT and FF in
  both modes. Only ``output_setup`` misses, on the request lanes against ``txc``: -1.3 ps at SS
  (6 lanes), -2.0 ps at TT (12) and -3.8 ps at FF (22).
- electrical: one pin over the 320 ps slew limit at SS, ``_37254_/A`` at 327.6 ps, an INVx1
  33 um from the request address register that drives it (the register output slew step above),
  and the port buffers, which stay pending.
- record: the figures changed from the recorded run, as expected.
- DRC, LVS, IR drop, power, bench, coverage, mutants, equivalence and gate simulation pass.

``make pfc_channel-lane-skew`` on that layout: the request lanes span +8.1 to -25.1 ps of
``txc`` at SS and +10.6 to -9.9 ps at FF (window +6.8 to -27 ps), the return link's clock minus
data spread is 39.7 ps at SS (at most 40), and the port registers are -36.1 to -3.1 ps
(``core_clk``) and +32.7 to +37.3 ps (capture flops) from their clock's mean at SS.

Round 4, final ECO
~~~~~~~~~~~~~~~~~~

``make pfc_channel-eco FLOW_CORES=6`` and ``make pfc_channel-views`` with the register output
slew step (commit 0086595, whose ECO script was later only refactored): the slew step sized
``request_address[31]`` to ``SDFHx3`` (327.9 ps at its far load in the base SPEF). The first
session made 25 new, resized or moved cells and routed 47 nets again; its route stopped on
DRT-1231 at the same scan input as before, and the second session, started by the make target,
routed 48 nets: 1,309 violations after the first pass, 31 from the fourth to the sixth
iteration, one from the seventh to the 16th and 0 after the 17th. The finish report gives
+9.04 ps WNS and 0 TNS.

Our own checks on this layout: ``make pfc_channel-views-check`` passes at both corners (1,824
figures within 5 ps); ``make scan-shift-pfc_channel`` passes on all eight chains; ``make
pfc_channel-lane-skew`` gives the request lanes +8.1 / -25.1 ps at SS and +10.6 / -9.9 ps at FF
against the window of +6.8 / -27 ps (late side missed, as in sign-off's output setup), the
return link's clock minus data spread 39.7 ps at SS and 18.7 ps at FF, and the port registers
-36.0 to -3.2 ps (``core_clk``) and +32.7 to +37.3 ps (capture flops) from their clock's mean
at SS.

``signoff run signoff/pfc_channel.toml -j 8 --record`` on that layout::

  SIGNOFF OPEN pfc_channel (not signed off): 26 passed; open: slack, electrical; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: worst setup +9.0 ps at SS (``credit[2]`` into queue entry 12's address gate), worst
  hold +0.8 ps at FF and +25.8 ps at SS; every register and macro item passes at SS, TT and FF
  in both modes. The request lanes' output setup against ``txc`` misses by 1.3 ps at SS (6
  lanes), 2.0 ps at TT (12) and 3.8 ps at FF (22), under the pending row ``pfc_channel:slack``.
- electrical: every slew and capacitance item passes; the port buffers stay pending.
- clocks, routing (0 violations, 211,577 um), DRC, LVS, IR drop (0.41%), power (41.88 mW at
  TT), bench, coverage, mutants, equivalence, gate simulation, constraints and goals pass.
- ``runs/signoff.csv`` now holds this run's figures.

A probe of one repair for the lanes: the 29 lanes more than 6 ps late at FF took an SLVT
``AND2x4`` in place of their LVT one, measured by ``flow/lane_skew.tcl``'s method on the final
database with the SLVT gate library read in addition (the flow reads only the SLVT buffer and
register libraries). The lanes then span +3.5 / -28.2 ps at SS and +8.8 / -9.9 ps at FF: 1.8 ps
gained at FF, where 3.8 ps are missing, and the early side at SS broken. A threshold change of
the lanes' gates does not close the window.

The same probe with other masters for the ``txc`` forward cell (``u_txc_forward/u_forward``,
``HB2xp67`` SLVT), lanes' latest and earliest against ``txc`` in ps:

.. list-table::
   :header-rows: 1

   * - forward cell
     - SS
     - FF
   * - ``HB2xp67`` SLVT (as built)
     - +8.1 / -25.1
     - +10.6 / -9.9
   * - ``HB3xp67`` SLVT
     - -2.6 / -37.3
     - +3.9 / -17.5
   * - ``HB2xp67`` LVT
     - -10.3 / -46.1
     - +4.5 / -16.9
   * - ``HB2xp67`` RVT
     - -40.6 / -80.1
     - -4.8 / -27.6
   * - ``HB1xp67`` SLVT
     - +18.4 / -13.1
     - +17.1 / -2.5

Another forward cell moves ``txc`` 1.6 to 3.2 times as far at SS as at FF, while the window
needs it about 10 ps later at FF and at most 1.9 ps later at SS, where the lanes already fill
33.2 of the window's 33.8 ps. No forward cell of this kind closes both corners: the forward
path scales unlike the lanes' register, inverter and gate, and a forward path that tracks them
is what the window needs.

Top: clock trees of their own for registers and gates
-----------------------------------------------------

The third pass ended at global route with lane 3's gated branches up to 200 ps after the free
flops. Its tree builder log names the cause: ``clock_tree_synthesis`` splits a clock into a tree
for its "macro" sinks, here the 189 clock gates, clustered four to a leaf over up to 371 um, and
a tree for the registers, and then balances the two with delay buffers (``CTS-0033``, 99 of them
on ``core_clk``). Those chains came out up to five buffers long in front of lane 3's gates.

Trials on the third pass's placement, each from its ``3_place`` database, judged after the tree
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - tree builder
     - result
   * - 7
     - ``-delay_buffer_derate 0``
     - no change: the balancing still inserted 99 delay buffers (stopped)
   * - 8, 9
     - ``-no_insertion_delay``, 8 also with macro clustering of 4 within 50 um
     - the same tree in both: free flops at 399.7 ps, but every gated branch +42 to +247 ps
       after them (median +122 ps), since gates and registers shared the leaves
   * - 10
     - ``-no_insertion_delay``, registers and gates each below a root buffer of their own
       (``flow/giglio_pfc/clock.tcl``), every clock net named with ``-clk_nets``
     - see below

Two wrong turns on the way to trial 10: a register root buffer that was a sink of the gates'
tree came at the end of its eight levels (free flops at 808 ps); and with two root buffers on the
mux's net, the tree builder counted one sink and left the gates' root unconnected, which is why
every net is named to it instead. ``clock_balance.tcl`` then delays the register tree's root to
the 90th percentile of the gated branches' offsets (198 ps, three delay cells), so most branches
are early and take delay cells of their own.

Trial 10 (6 threads, commit 8150cf7):

- gated branches after the balance: -10.9 to +11.3 ps from the free flops between the 10th and
  90th percentiles, median -2.4 ps, worst +75.2 ps (13 branches over +40 ps: lane 3's descriptor and RAM port
  gates, merge FIFO 3's entries and three of sample gates 3). Trial 6: 56 branches over +30 ps, worst +196.7 ps.
- core clock mean 666.6 ps at SS, flops 578.6 to 821.4 ps, against the plan's 595 ps: the
  balance only adds delay. Partition ``core_clk`` pins 319 to 326 ps, for the partitions' own
  333 ps.
- setup repair after the tree ended at -153.2 ps (89 endpoints), set by ``mc_ready``, whose input
  budget leaves about 350 ps to cross to the merge heads.
- hold repair found 16,697 endpoints and placed 14,344 buffers, leaving -191.2 ps at a register
  of lane 1's entry 5, whose gated branch has a far sub-branch behind the tree builder's long
  wire buffers (185 ps of slew at the flop).
- global route: no overflow (15.2% of all layers, 730,594 um), -157.9 ps WNS and -8,909 ps TNS
  (trial 6: -198.6 ps and -16,630 ps).

Timing is not nearly met, but the remaining setup misses are the ``mc_ready`` broadcast and the
request lanes through the partition views, which routing does not change, so the top was routed
to measure the tree and run the ECO on it.

Detailed routing of trial 10 (``do-5_2_route``, 8 threads, beside the partition's ECO on 6)
took 5 min 42 s for pin access and 34 min 41 s for its first pass, which left 26,150
violations; its second pass had 19,534 at 40% after 19 minutes. At that pace the route would not
end within the session, so it was stopped, and the top has no routed database from this pass.
This is the second pass's pace and count: its route left 26,212 violations after the first
pass, fell to 3,754, 2,605, 152, 55 and 20, and ended at 4 after all 64 iterations, in 4 h
10 min on 5 threads (``top_second_pass.rst``). The top's route therefore needs a session of its
own from the start, on the t10 database of this pass or a rebuild of it.
