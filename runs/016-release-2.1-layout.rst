Layout of release 2.1
=====================

Release 2.1 is the 2.0 netlist through the same flow with one stage added.
The clock tree stage now ends once the tree, the macro clock buffers, the
cfg delay and the trunk layers are in (``5_1_tree``). The new chain order
stage (``5_2_scan``, ``flow/scan_order.tcl``) reconnects the flip-flop to
flip-flop scan inputs, and the repair stage (``5_cts``) then repairs setup
and hold as before, with the 12 ps hold margin and the 10 ps uncertainty of
2.0. Synthesis, the floorplan, scan swap and placement are unchanged, and
the ``5_1_tree`` database is the 2.0 one before its repair.

Chain order
-----------

The stage reads each chain from its ``scan_in`` port to its ``scan_out``
port, keeps its domain and its length, and orders the flip-flops of each
domain along the clock tree at the fast corner in shift:

- The leaf nets are taken in the tree's order, each level left to right,
  and cut into the chains' lengths, so that a chain covers neighbouring
  branches and every chain keeps its 2.0 length (280 to 706).
- Inside a chain, each leaf net's flip-flops are consecutive. The order of
  the leaf parts, and the flip-flop that leaves one part and the one that
  enters the next, are chosen by the flow's own FF hold slack of the hop:
  the early arrival of the launch clock, less the late arrival of the
  capture clock, plus the common-path credit at their last common clock
  pin, plus an offset for the launching flip-flop and 0.62 ps per micron of
  hop. The offset of each flip-flop (clock to output with its functional
  load, hold time and uncertainty) and the slope are fitted on the hops as
  placed, where the model is off by 4.6 ps. With each flop's own offset it
  is off by 0.3 ps within a leaf, 0.4 ps between siblings and 0.9 ps
  further up on the new hops.
- A hop short of the margin plus 1 ps counts as one expected cell for each
  12 ps, and a cell weighs as much as 20 um of hop. A hop longer than 5 um
  is taken only where the launching flop keeps 30 ps of SS ``func`` setup
  slack at 1 ps per micron.
- The port hops are fitted the same way, and the first and last part of
  each chain are chosen with them. Every chain starts and ends within 4 ps
  of its domain's mean clock arrival.
- ``scan_in`` keeps its input buffer, whose net now feeds the new first
  flop, and the ``scan_out`` buffer's input moves to the new last flop. 14
  buffers that the placement repair had put only in front of old scan
  inputs are removed.

.. code-block:: text

    scan order: core, 244 leaf nets, 14 chains, mean arrival 182.9 ps, 27 cells expected
    scan order: leaf     hops 10358, below the 12 ps margin    7, worst 10.3 ps, model off by 0.3 ps on average
    scan order: sibling  hops   211, below the 12 ps margin   16, worst 3.6 ps, model off by 0.4 ps on average
    scan order: further  hops    54, below the 12 ps margin    7, worst 2.7 ps, model off by 0.9 ps on average
    scan order: port_in  hops    16, below the 12 ps margin    6, worst -18.5 ps, model off by 0.0 ps on average
    scan order: port_out hops    16, below the 12 ps margin    0, worst 14.1 ps, model off by 0.0 ps on average
    scan order: flop to flop hop length 18162 um, 15896 um as stitched at placement
    cts: ss_func before repair, WNS -51.1 ps, TNS -178.2 ps over 22267 endpoints
    cts: setup repair added 120 cells on scan nets

The ``model off`` figure of the port lines is not measured, since the port
hops are fitted on the 16 chains alone.

Three layouts
-------------

The first layout fitted one offset for all flops and walked each part
nearest first, then jumped to the chosen exit flop. It held 252
scan-shift cells routed and 141 after the clock tree stage, and the forced
jumps made the hops 3.8 mm longer than placed (19,698 um), so SS ``func``
before repair fell to -60.1 ps WNS and -358.3 ps TNS, and the router's wire
length rose by 1.3%. The second added each flop's offset and moved single
flops inside a part while its cost fell, but it weighed a cell as 1,000 um
of hop and bought slack with 7 mm of hop. The third, the release layout,
weighs a cell as 20 um and bounds long hops by setup slack. Its scan order
stage was run twice, and the routed DEF came out byte for byte the same
(sha256 021b650f...).

Setup
-----

Before any repair the same database with 2.0's chain order reads -49.5 ps
WNS and -146.6 ps TNS at SS in ``func``, and setup repair adds 145 cells on
scan nets. With the 2.1 order it reads -51.1 ps and -178.2 ps, and repair
adds 120. The worst path before repair starts at
``u_csr.addr_low[0]`` in both, whose scan hop grew from 0.5 to 3.7 um and
cost it 1.6 ps, and the other 31.6 ps of TNS come from the same kind of
load on other launching flops. The flow's SS ``func`` setup slack after
routing is +36.8 ps (2.0: +28.5 ps).

Global route
------------

The route stage runs global routing, repair on its estimate and detailed
routing in one session of about three minutes, so each layout was judged
on its global-route figures before its routed ones were read. The release
layout against 2.0's, both from the route stage's log:

.. list-table::
   :header-rows: 1

   * - At global route
     - 2.0
     - 2.1
   * - overflow after rip-up
     - 0 (98 tracks short on first routes)
     - 0 (112 tracks short on first routes)
   * - global-route wire length
     - 465,453 um
     - 467,676 um (+0.48%)
   * - SS ``func`` WNS before the repair at global route
     - +30.8 ps
     - +37.0 ps
   * - routed wire length (sign-off)
     - 347,536 um
     - 349,978 um (+0.70%)

Hold cells
----------

.. list-table:: Hold report by class, routed layout
   :header-rows: 1

   * - Class
     - 2.0, run 014 (cells, um2)
     - 2.1 (cells, um2)
   * - cross-domain
     - 120, 10.1
     - 118, 9.9
   * - macro pins
     - 617, 51.3
     - 633, 52.4
   * - port inputs
     - 1,074, 88.8
     - 1,077, 89.2
   * - scan shift
     - 2,346, 139.9
     - 91, 5.5
   * - other
     - 249, 20.7
     - 256, 20.5
   * - total
     - 4,406, 310.8 (3.56%)
     - 2,175, 177.6 (2.06%)
   * - of which on ``scan_in`` hops
     - 17
     - 15
   * - standard-cell area
     - 8,735.5 um2
     - 8,607.1 um2

The scan-shift count is below the 284 hops that the trace on 2.0 derived
(run 015) and below the 470 of the target. ``make scan-trace`` on the 2.1
layout places the 91 cells on 88 hops: 40 within a leaf (10,358 hops), 24
between siblings (211), 12 further up (54) and 15 on 12 ``scan_in`` hops.
The chains cross between leaves 265 times, the most that keeping each leaf
consecutive allows, because the chains keep their 2.0 lengths and so cut
through leaf nets.

Flow against sign-off
---------------------

On the 10,623 scan inputs launched from a flip-flop, the flow's FF hold
slack on the placement estimate is higher than sign-off's by -6.9 ps at
least, +0.5 ps on average and +10.7 ps at most (2.0: -6.2, +0.4, +13.4).
21 scan inputs read 12 ps or more in the flow and less in sign-off. The
table gives no ground to lower the 12 ps margin, and it stays.

Sign-off
--------

The sign-off command ran on the layout of commit a242fec (the flow has not
changed since, commit 1113316 adds the trace and pictures) with
``--record``, on five threads, in 3,153 s, while DRC seeds ran beside it::

    SIGNOFF PASS wte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8607.1 wire_length_um=3.4998e+05 power_mw=91.386 period_ns=1
      setup_slack_ns=0.041603 hold_slack_ns=0.008993 timed_endpoints=44532 ...

Setup is +41.6 ps at SS in ``func`` (2.0: +43.8 ps). The worst path now
runs through the carry of the 48-bit counter ``u_counters.packets_q[0]``
from bit 1 to bit 47. The same counter's paths read +47.6 ps on 2.0, and
the scan hop of its launching flop hardly changed (1.3 um with a hold cell
on 2.0, 1.8 um without one on 2.1), so the 2.2 ps come from placement and
routing around the changed hold and repair cells, not from a longer hop.
2.0's worst path, from ``u_lane3.u_port.port_pc[3]``, is no longer among
the worst. Hold is +9.0 ps in shift and +10.2 ps in ``func``, both at FF.
Power at TT is 91.4 mW, an estimate like 2.0's.

Own checks and hand-off
-----------------------

Every own check passed on the routed layout::

    scan_shift: PASS, 16 chains, longest 706 flops
    xprop: PASS
    ok: 16 chains, each in one domain, 280 to 706 flops
    ok: scan_en reaches 10652 enable pins through a tree of fanout 32 at most
    check_clocks: every clock within 350.0 ps of insertion and 80.0 ps of skew
    hold: 2.06% of 8607.1 um2 of standard cells, budget 8.0%
    slvt: 798 of 58599 cells (1.36%), limit 28.0%
    utilization: 55.97%, target 54% (53.0 to 58.5% accepted)
    chains: 16 chains, 10639 flops, total hop length 22877.9 um

Clock insertion is at most 268.3 ps (``scan_clk``, SS) and skew at most
54.6 ps. ``make handoff`` wrote the views, and ``make handoff-sta`` timed
both modes at SS, TT and FF with the project's constraints and the
stand-alone ones, with 0 differing endpoints. ``make abstract-compare``
against the hand-off LEF of tag ``v2.0``, built from its tag, passed::

    abstract: wte 184.032 x 115.02 um, 836 pins, 868 pin shapes on M4 M5 M7, obstructions on 11 layers
    abstract: PASS, the same as the 2.0 hand-off LEF

The pictures ``runs/layout.png``, ``runs/floorplan.png`` and
``runs/chains-2.1.png`` are of this layout, and ``runs/chains-2.0.png`` of
the layout of run 014. In 2.0 each chain fills a vertical stripe, and in
2.1 each chain follows a group of clock branches.

DRC windows
-----------

The sign-off command's ``drc`` check judges 46 of the die's 228 windows
(a grid of 19 by 12 windows of 9.686 x 9.585 um), drawn from a seed. On
the 2.1 GDS the default draw and further seeds ran with ``--only drc
--seed N``, two or three threads each, 31 to 48 minutes a run. Seeds 18,
20, 21, 24, 25 and 30 to 34 were started and stopped once their windows
were written, because a seed's draw is fixed, so they count as drawn but
not judged. ``make drc-windows`` places each judged window by its vias,
counts the windows over all runs and lists the windows never judged.

.. list-table::
   :header-rows: 1

   * - Seeds, in order
     - New windows
     - Judged so far
   * - default, 1 to 6
     - 46, 35, 19, 17, 18, 7, 12
     - 154
   * - 7 to 17
     - 6, 5, 5, 5, 1, 2, 5, 2, 2, 1, 1
     - 189
   * - 18 (drawn), 19, 20 and 21 (drawn)
     - 0, 1, 0, 0
     - 190
   * - 22, 23, 24 and 25 (drawn)
     - 3, 2, 0, 0
     - 195
   * - 26 to 29
     - 2, 1, 1, 1
     - 200
   * - 30, 31, 32 (drawn)
     - 0, 0, 0
     - 200

Every judged run passed with 0 violations, beside 19,805 to 22,061 markers
in the 14 rules that stock blocks break too, which the command does not
judge. Seeds 30, 31 and 32 are three draws in a row that hold no window
not judged before, so the sampling stopped there. Seed 33 would add one
more (column 4, row 4, over the state macros of lanes 0 and 1), and seed
34 none.

The same draws of seeds up to 6 count 154 windows here, where run 014
counted 153 for the 2.0 GDS with an earlier count that placed a window by
the centre of its vias. A window at a column boundary with vias on only
V1 to V3 can fall either way, and the draw depends on the seed alone, so
2.0's figure was most likely one low.

Over 25 judged runs, 200 of the 228 windows were judged and 28 never
were (``make drc-windows``)::

    drc_windows: PASS 25 runs with 0 violations
    200 of 228 windows judged, 28 never judged

.. list-table:: Windows never judged on the 2.1 GDS (column, row from the lower left)
   :header-rows: 1

   * - Place
     - Windows
   * - over the state macros
     - 13: (0,1) (0,2) (4,2) (5,2) (14,2) (18,2) (0,3) (4,3) (9,3) (13,3)
       (18,3) (4,4) (14,4)
   * - over the output FIFO macros
     - 6: (18,8) (15,9) (18,9) (18,10) (15,11) (18,11)
   * - top edge
     - 4: (1,11) (2,11) (3,11) (4,11)
   * - corners
     - 3: lower left (0,0), lower right (18,0), upper left (0,11)
   * - bottom edge
     - 1: (13,0)
   * - core
     - 1: (16,9)

A window spans x from 9.686 c to 9.686 (c+1) um and y from 9.585 r to
9.585 (r+1) um. The macros are empty cells in the GDS, so a window over one
judges only the routing and the power grid above it.
