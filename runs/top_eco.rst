Top ECO on the routed second pass
=================================

The second pass of the top (``top_second_pass.rst``) was routed and signed off with setup at
-104.3 ps, hold at -190.6 ps at FF on 2,420 endpoints, hold at -402.6 ps in shift mode and 627
clock pins over the 60 ps slew limit at TT. None of these needs a new placement, so they are
mended by a scripted stage on the routed database (``make giglio_pfc-eco``, flow variant
``eco``). It runs two OpenROAD sessions on the routed database with its extracted parasitics
and the constraints of one mode each.

Causes
------

Shift mode. Under ``scan_clk`` the APB registers are clocked through their own short tree and
the core registers through the core tree and its delay line. On the routed tree the APB sinks
came 400.6 ps before the core sinks at SS (803 and 14,753 sinks), so every path from an APB
register into a core synchronizer missed hold by up to 402.6 ps. Function mode never uses the
scan input of the APB clock mux, so the fix goes there.

Function mode hold. Most misses are scan inputs, where a register on a gated branch that comes
early (the merge's FIFO entries at 314 ps against 375 ps at FF, for one) feeds the next
register of its chain over a few microns. The worst is lane 3's descriptor macro, whose clock
pin hangs at the end of a leaf's long wire (226 ps of slew, 100 ps of wire at FF) while the
registers that write it sit on an early gated branch.

Clock slew. The 627 pins over the limit sit behind 152 leaf buffers and clock gates that drive
long wires.

Edits
-----

``eco_shift.tcl`` reads the shift constraints and measures the two trees. It adds HB4 cells on
the APB mux's scan input one at a time until the gap is within half a cell, and then writes the
hold need of every endpoint still under 5 ps in shift as a plan::

  Scan clock: APB tree 400.6 ps before the core tree at SS (803 and 14753 sinks)
  Scan clock: 5 delay cells, APB tree -35.6 ps before the core tree
  Shift plan: 5 scan clock cells, 214 endpoints to delay

``eco.tcl`` reads the function mode constraints and makes every edit:

.. list-table::
   :header-rows: 1

   * - edit
     - cells
   * - HB4 cells on the APB clock mux's scan input, from the plan
     - 5
   * - BUFx12f at the clock pin of each descriptor macro over 60 ps of slew (lanes 0 and 3)
     - 2
   * - clock leaves over 60 ps at SS sized to BUFx16f or ICGx5
     - 152 resized
   * - RVT cells on setup paths within 5 ps swapped to LVT, slow buffers on them sized up
     - 297 and 6
   * - second driver for data nets over the slew limit
     - 9
   * - hold cells by rounds (3,364, 1,645, 267, 51, 2), each only where setup at SS keeps
       15 ps after twice the cell's FF delay
     - 5,329
   * - hold cells for what the shift plan still needs
     - 121

The memory links are left as they are, since they are timed by their skew to the forwarded
clock. Nine merge FIFO registers fed by ``mc_ready`` miss both setup and hold, and were left
without a hold cell. New and resized cells were legalized with every other cell locked (largest
move 18.9 um), and the 8,822 nets of changed cells, with the four nets that the base route left
beside the partitions' north edges, were routed again (incremental global route, then detailed
route).

Note that a net loses its extracted parasitics in the session once a pin moves off it, so the
session sees the nets of new cells without wire. That makes hold look worse than it is and
setup better, and it is why the setup margin for a hold cell is 15 ps.

Route
-----

The first full run of the stage (old inline routing code, 11 threads) legalized 5,624 cells
and started detailed routing of 8,822 nets. Its violations went from 2,958 at 40% of the first
pass to 10,227 early in the first repair iteration (the new cells' nets meet the old wiring)
and 1,902 in the second, where it stopped on::

  [ERROR DRT-1231] Pin u_merge.g_lane\[1\].u_fifo.g_entry\[7\].data\[130\]$_DFF_P_/SE does not have access point

That register sits among the merge FIFO's entries, where the hold cells of their scan inputs
were placed hard against the registers. The stage now keeps a free site on both sides of every
placed cell and, on DRT-1231, takes the wires out of the named net and routes again in the same
session (``flow/eco_route.tcl``). The second run (14 threads) legalized 5,656 cells with the
padding (largest move 19.0 um) and met DRT-1231 twice more, on the same scan enable pin and on
a scan input of lane 3's FIFO, going on each time from the wiring it had (1,758, then 3,483
violations). Each attempt starts again from the zeroth pass, and the third went back up to 12,667
violations after that pass and 13,509 in the first repair iteration, so the run was stopped
after 2 h 20 min. No ECO figure after routing exists. A cell set beside a register's pin should rather be kept out of the pin's access
tracks than only a site away, which the next run must look at.
