Final sign-off
==============

The final layout was built from commit 95c6f28 with ``make gds`` on six
threads (about six minutes from synthesis to GDS) and differs from run 6 only
in the fill of the rows that the pin-strip blockages had kept empty. The
whole sign-off command ran on it at commit 475247f, whose bench adds the
checks for the surviving mutants, with ``--record`` (ten cores, 36 minutes).
The figures went into ``runs/signoff.csv``. ::

    PASS  slack        36 of 36 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 342 s
    PASS  drc          3 of 3 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1193 s
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  clocks       16 of 16 items passed, 2143 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Slack from sign-off's extraction (ps)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +52.7
     - +27.6
     - +237.3
     - +16.2
     - +297.5
     - +8.3
   * - shift
     - +4519.8
     - +26.2
     - +4641.0
     - +13.7
     - +4705.5
     - +6.5

.. list-table:: Clock insertion and skew over register and macro clock pins (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 192.2 to 244.0, skew 51.8
     - 148.4 to 186.2, skew 37.8
     - 124.7 to 158.7, skew 34.0
   * - ``cfg_clk``
     - 203.6 to 239.1, skew 35.5
     - 154.8 to 181.7, skew 26.9
     - 128.3 to 151.0, skew 22.7
   * - ``trace_clk``
     - 127.1 to 157.6, skew 30.4
     - 99.3 to 122.8, skew 23.5
     - 84.8 to 104.8, skew 20.0
   * - ``scan_clk`` (shift)
     - 215.4 to 273.8, skew 58.4
     - 165.5 to 209.1, skew 43.6
     - 138.5 to 174.9, skew 36.4

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - cross-domain
     - 128
     - 10.5
   * - macro pins
     - 594
     - 47.7
   * - port inputs
     - 1,064
     - 85.4
   * - scan shift
     - 3,583
     - 214.5
   * - other
     - 222
     - 18.4
   * - total
     - 5,591
     - 376.6, 4.22% of 8,915.8 um2 against the budget of 8%

A buffer is classed by its loads first (a macro pin, a scan input), then by
its source (a port), and otherwise by the clocks of the shortest functional
path through it at FF: a path that starts and ends in different clocks is
cross-domain. The first version of the report classed by structure alone,
stopped at the first logic gate and read 0 cross-domain buffers, which was
wrong. The plan expected about 1,500 buffers on the cfg to core paths. Only
128 were needed, because the cfg tree was delayed to the core tree's mean
insertion (within 4 ps at every corner by sign-off's mean arrivals). Scan
shift takes the most, since scan paths are short and neighbouring chains'
trees differ.

Other figures: static IR drop 1.204% on VDD (8.43 mV) and 1.191% on VSS
(8.34 mV), both worst at a state macro, fed over the 17 M7 supply pins; power
at TT from the workload 91.0 mW, of which 66.9 mW in the macros (an estimate,
from their typical views and stated powers); SLVT share 1.49% (881 of 58,946
cells); utilization 57.5% routed, 53.8% at the frozen outline before the
tree and repair; no control output is unknown after reset in the four-state
run. The scan-shift figure first given here (all sixteen chains shift, 280
to 797 flops) was wrong: the chain table and netlist that the shift check
read had been written from an earlier build of the layout (11,911 scan
flops) and were not rewritten for the final one. Run 007 repeats the check
on the final layout, which has 11,931 scan flops in chains of 280 to 798.

Mutants. The first draw left six survivors. Tests were added for each, and
four are now caught: a short shift of the stream on ``scan_clk`` (a clock mux
input stuck), link-down drops counted exactly with their markers, every warp
of every SM through both age states (one warp's age bit inverted), and the
counters held across a cfg reset (a spurious counter clear). Two survive. One
sends a counter's ``_LO`` read into another counter's holding register,
which shows only once a counter passes 2^32 counts, about 4.3 s of simulated
time. The other lets a capture start one core cycle earlier at the end of a
flush walk, a difference that the specification leaves free. Both stay
listed. With the new tests the draw is caught at 96.7% overall and 95.0% in
control logic.

Not run: gate-level timing simulation (the sign-off command's gate runs take
no delays), and a flat timing run across a hierarchy, which does not apply to
one level.
