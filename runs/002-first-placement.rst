First placement at 1.0 GHz
==========================

The RTL of commit 3307ce7 with the functional constraints of commit df49ebc
was synthesized (48,843 cells) and taken through floorplan, power grid, scan
swap, global placement, scan stitching, design repair and detailed placement
(``make place``, eight threads). A trial global route gave the congestion.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 184.032 x 115.020 um, aspect 1.600
   * - core
     - 179.712 x 110.700 um
   * - utilization (cells, taps, macros over core)
     - 54.97%
   * - cells after repair
     - 52,749, of which 11,931 scan flip-flops
   * - SLVT share
     - 0.75%
   * - worst setup slack at SS, ideal clocks
     - core_clk +25 ps, cfg_clk +497 ps, trace_clk +302 ps, TNS 0
   * - global route
     - 15.2% of tracks used, no overflow after three extra passes
   * - tightest spot
     - (145, 87) um beside the left FIFO macro, 118% of what detailed
       routing can fill, 0.3% of the die over 100%

The outline follows from the measured area: 7,313 um2 of standard cells,
870 um2 for the scan swap, about 96 um2 of taps and 2,434 um2 of macros give a
core of 19,838 um2 at 54%, which at 1.6 to 1 is 179.7 x 110.7 um. The plan's
first estimate was 179 x 112 um.

The first run of the placement report stopped on three unconstrained
endpoints, the first stages of the reset synchronizers. The raw resets had a
maximum delay but no clock reference, so the timer did not check them. Each
reset now has a zero input delay on its own clock, and the 1.0 ns bound
replaces the requirement that this reference would set. The second run had no
unconstrained endpoint.

The latest core paths are the state stage's timestamp delta, the queue into
the pack node's length and the 48-bit counters. None missed.
