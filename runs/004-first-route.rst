First routed layouts
====================

Runs 4 and 5 took the placed netlist of 16:52 (commit 97ab1c1's RTL, before
the lane fixes) through clock trees, repair, routing and GDS, and ran the
sign-off groups ``slack``, ``clocks`` and ``electrical`` on the result.

Run 4 failed sign-off twice:

- ``electrical``: 63 ports switched with no buffer at the port.
- ``slack``: hold in mode ``shift`` at FF missed by 1.8 ps on a scan path for
  which the flow had read +3.0 ps.

Run 5 added ``buffer_ports`` to placement and raised the hold repair margin
from 5 to 12 ps, which covers the 4.8 ps by which the flow's estimate of that
path was better than sign-off's extraction.

.. list-table:: Sign-off slack of run 5 (ps)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +31.0
     - +27.8
     - +247.7
     - +17.1
     - +300.3
     - +9.3
   * - shift
     - +4520.8
     - +23.9
     - +4638.3
     - +15.9
     - +4700.1
     - +7.8

Other figures of run 5: clock skew 23.7 ps and port skew 12.8 ps at sign-off,
no global-route overflow, no router, antenna or wiring fault, 59,179 cells,
hold buffers 383 um2 (4.3% of the standard-cell area).

Two flow faults were found on the way. Neighbouring lanes' macros stood 10 nm
apart, which left nine M1 to M3 spacing markers; they now keep a 1 um gap.
Placement had used 1,188 HB delay cells as ordinary buffers; the delay cells
are now barred everywhere except hold repair. The clock tree was not drawn on
its own, because OpenROAD draws no display controls without its GUI.
