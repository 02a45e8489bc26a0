The 2.4 layout with spare cells
===============================

Release 2.4 is the 2.3 design with islands of spare cells in its base layers.
The synthesized netlist, constraints, outline, pins, macro places and power
grid are those of 2.3. Global placement is now a stage of its own, and the
spare stage follows it, ahead of scan stitching (plan, Release 2.4). This
run built the layout three times in the development checkout, on six
threads, floorplan to GDS in 5.5 to 8.5 minutes each.

Spare islands
-------------

The first layout gave every spare register the core domain, since the core
domain holds most registers around every island. The cfg and trace domains
now first take the two islands with the most of their registers nearby. The
second layout placed 87 islands, with a lattice square taking an island when
at least half of it was allowed area, and routed clean. Its spare check gave
a largest distance of 11.6 um in the rest of the core away from the macros,
from the strip under the FIFO macros, where the squares were 46% allowed.
With the share lowered to 40%, two more islands stand there, and the largest
distance away from the macros falls to 9.2 um. The sign-off runs of the second
layout had passed lvs, equiv, crossings, electrical, corners and slack at
both grades when they were stopped for the third.

The third layout is the 2.4 layout::

    spares: rest lattice 13 x 8 at 13.824 x 13.838 um, allowed area 13118 um2, 71 islands
    spares: lane0_channel lattice 2 x 2 at 13.829 x 14.000 um, allowed area 501 um2, 4 islands
    spares: fifo_channel lattice 1 x 2 at 20.530 x 16.800 um, allowed area 363 um2, 2 islands
    spares: 85 spare flops in the core domain
    spares: 2 spare flops in the trace domain
    spares: 2 spare flops in the cfg domain
    spares: 89 islands, 1157 cells, 129.8 um2

``make spares-stages`` read every stage's database from the spare stage to
the routed one against the stage's record, and each passed: 89 islands and
1,157 cells with their masters, places and orientations, fixed, 2,136 inputs
on their islands' tie-low nets, 1,068 outputs open, dont_touch on the 1,068
logic spares and ties and on none of the 89 registers. After the clock tree
every spare register hangs on a leaf of its domain's tree that it shares
with the design's own registers, with no clock gate on the way (core five
levels down, cfg and trace two).

Reach from a standard cell's centre to the nearest island, routed database
(``make spares-check``):

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Mean (um)
     - Largest (um)
     - Largest Manhattan (um)
   * - lane channels 0 to 3
     - 2,204 to 2,374
     - 3.7 to 4.0
     - 8.5 to 8.7
     - 12.0 to 12.2
   * - FIFO channel
     - 1,278
     - 4.8
     - 10.4
     - 14.6
   * - rest
     - 47,768
     - 4.3
     - 12.2
     - 16.3
   * - rest, 5 um or more from a macro
     - 45,379
     - 4.3
     - 9.2
     - 12.7

The largest in the rest is the port buffer ``output3842`` at
(181.6, 75.5), beside the FIFO's upper macro, where no lattice square is
40% allowed. In the lane channels the farthest cells are tie and hold cells
at the state macros' pins.

Placement
---------

The spares were judged at placement against the 2.3 database, both at the
fast grade with ideal clocks (``make place-report``):

.. list-table::
   :header-rows: 1

   * - Placed database
     - WNS core_clk (ps)
     - TNS (ps)
     - Cell area, spares apart (um2)
     - Trial route wire (um)
     - Overflow
   * - 2.3
     - -6
     - -108
     - 8,371.3
     - 462,557
     - 0
   * - 2.4
     - -4
     - -75
     - 8,371.3, and 129.8 of spares
     - 463,783
     - 0

The islands cost nothing at placement. Routing was clean (0 router, wiring
and antenna violations), and the flow's own last figures were +31.6 ps setup
(SS, fast grade) and +5.6 ps hold (FF, shift), against +36.7 and +9.3 on 2.3.

Sign-off
--------

``signoff run`` with ``--release`` on both configurations, five threads
each, side by side, on the layout of the flow at commit bf15577:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wte`` (1.0 GHz)
     - ``wte_fast`` (1.1 GHz)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup, worst (func, SS)
     - +127.7 ps
     - +36.7 ps
   * - hold, worst
     - +7.1 ps
     - +7.1 ps
   * - power at TT, workload (estimate)
     - 91.55 mW
     - 99.27 mW
   * - cell area, wire
     - 8,721.6 um2, 360,830 um
     - the same layout

The timer finds no unclocked register in either mode, so the spare registers
are timed sinks (finding B1). The release run, run 024, repeats these runs
from a clean checkout.

Own checks on this layout: hold buffers 134/578/1,111/100/277 by class
(cross-domain, macro pins, port inputs, scan shift, other), 2,200 cells,
2.04% of 8,591.8 um2 with the spares left out; SLVT 1.04% of 59,397 cells
with the spares; utilization 56.54% with the spares and 55.89% without.

ECO cost
--------

``make eco-cost`` read the routed database with the sign-off extraction at
SS (the mission run's, which both grades share) and the fast-grade
constraints, at the largest reach measured, 12.2 um straight (17.2 um of
wire each way). A NAND2x1 with its other input held high, inserted ahead of
each of the 20 worst flip-flop data pins at that reach, costs 83.3 ps at most
and 56.3 ps on average, and 31.3 and 14.6 ps with no wire::

    eco cost: 22267 setup endpoints on the extraction, worst 36.4 ps
    eco cost: spare NAND2 at the reach, max 83.3 ps, mean 56.3 ps over 20 endpoints
    eco cost: 165 endpoints below 83.3 ps on the extraction

Of the 165 endpoints, 76 are in the lane state stage, 41 from the queues to
node01, 21 in the counters, and 27 in five smaller groups. A change on any of
them must rewire or replace a gate, or be signed off at the mission grade
alone (finding B3). The cost is taken on the placement estimate, before and
after each insertion, and applied to the extracted slack, and the layout
tool's timer reads the extraction up to 16 ps low on some clock-gated
registers, so the list errs on the long side.
