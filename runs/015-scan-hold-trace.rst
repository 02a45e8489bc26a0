Scan-shift hold on release 2.0
==============================

Release 2.0 holds 2,346 delay cells (139.9 um2) in the scan-shift class of
the hold report. ``make scan-trace`` walks the sixteen chains of a layout
and, for each of the 10,655 scan hops, finds the launch and capture leaf
nets, their last common clock pin, the clock arrivals and the derate lost
below that pin, and reads the FF shift hold slack on the placement estimate
that hold repair uses, once with the hop's delay cells in place and once
with them removed. It was run on the routed 2.0 database and on the database
after the clock tree stage, and the routed one was compared with sign-off's
FF shift slack of the same layout. Every scan-shift cell of the hold report
lies on a chain hop, and no hop crosses a clock domain.

The cause stated in the specification (section Release 2.1) holds. The
placement stitching changes leaf net at 3,109 of the 10,623 flip-flop to
flip-flop hops, and those crossings carry 2,227 of the 2,346 cells. Slack
before repair falls with the depth at which the two clock paths split: 17.5
ps on average within a leaf net, 13.5 ps between sibling leaves and 7.6 ps
between cousins. The derate loss is computed from the arrivals as (late
capture arrival - late common arrival) x (1 - 1/1.05) plus (early launch
arrival - early common arrival) x (1/0.95 - 1). It accounts for 2.4 of the
4.0 ps lost between siblings and 6.2 of the 9.9 ps lost between cousins, and
a nominal arrival difference accounts for the rest. With the derates set to
1.0 in a separate session, repair in place, the hops gain 2.0, 4.6 and 8.8
ps, which is the computed loss plus about 2 ps of derate on the data path.
The credit that the trace reads at the common pin matches the timer's, as on
this sibling hop of chain 0 (credit 19.1 ps in the trace)::

     10.00  186.09   clock uncertainty
    -19.11  166.99   clock reconvergence pessimism
      5.98  168.95   library hold time

Two figures of the specification do not hold. A crossing between siblings is
not always padded: 722 of 1,433 sibling hops were at or above the 12 ps
margin before repair, because the arrival difference and the launch delay
vary by as much as the loss. Between cousins 259 of 1,676 were. No hop of
2.0 splits at a root mux. The deepest common pin is one level below the core
root buffer, and cousins lose 3.3 to 8.1 ps rather than 12. The ``scan_in``
hops depend on wire length, from -40.7 ps at 9.9 um to +67.2 ps at 193 um,
and hold 17 cells on 11 of the 16 hops. The ``scan_out`` hops have at least
43.6 ps and no cell.

.. list-table:: Scan hops of 2.0 by kind, FF shift, placement estimate
   :header-rows: 1

   * - Kind
     - Hops
     - Below 12 ps before repair
     - Mean / min before (ps)
     - Derate loss (ps)
     - Cells after the clock tree
     - Cells routed
   * - within a leaf net
     - 7,514
     - 23
     - 17.5 / 10.2
     - 0.1
     - 23
     - 102
   * - sibling leaves
     - 1,433
     - 711
     - 13.5 / 3.5
     - 2.5
     - 711
     - 772
   * - cousins or further
     - 1,676
     - 1,417
     - 7.6 / -6.9
     - 6.3
     - 1,421
     - 1,455
   * - ``scan_in`` port
     - 16
     - 10
     - 3.9 / -40.7
     -
     - 14
     - 17
   * - ``scan_out`` port
     - 16
     - 0
     - 98.3 / 43.6
     -
     - 0
     - 0
   * - total
     - 10,655
     - 2,161
     -
     -
     - 2,169
     - 2,346

The first repair padded every hop that the placement estimate reads below
the margin, and 9 that read just above it after legalization. The routing
stage added 177 cells, most of them on 161 hops that the placement estimate
reads at 12 ps or more (79 within a leaf). Against sign-off, the flow's FF
hold slack on the 10,623 scan inputs launched from a flip-flop is higher by
-6.2 ps at least, +0.4 ps on average and +13.4 ps at most (99% within 3.0
ps). The 16 ``scan_in`` endpoints differ by 1.1 to 31.9 ps, because each
timer takes the mean clock arrival that their input delay hangs on by
itself. The smallest sign-off slack on a scan input is 9.8 ps, against 12.0
ps in the flow. Because sign-off reads up to 13.4 ps less than the placement
estimate, this table gives no ground to lower the 12 ps margin.

Expected count for 2.1
----------------------

An order that keeps each leaf net's flip-flops consecutive must still cross
between leaves 252 times at best, where every chain boundary falls between
two leaf nets, and 265 times at worst (core 230 to 243 over 244 leaf nets in
14 chains, cfg 15 over 16 in one, trace 7 over 8 in one). With the 32 port
hops that makes 284 to 297 hops that can need a cell, against the 10,655 of
2.0, and the within-leaf and ``scan_out`` hops are almost free. The 2.1
target is therefore taken as at most 284 scan-shift cells, one for each hop
that must cross a leaf or touch a port at the best cut. At 2.0's cells per
hop of each kind (0.014 within a leaf, 0.54 between siblings, 0.87 between
cousins, 17 cells on the ports) the same order would hold 294 to 388 cells,
so the new stage must also pick its crossings better than 2.0's placement
did, which is what the flow's own slack with the common-path credit serves.

Reproduce with ``make scan-trace CHECK_DIR=<2.0 layout>
TRACE_SIGNOFF=<sign-off out>/timing/shift/FF/sta.tsv`` on a build of tag
``v2.0``. Not checked here: TT and SS, the ``func`` mode, and the routing
stage's own estimates, which padded the 177 later cells. The no-derate
comparison ran in a separate session and is not part of the script.
