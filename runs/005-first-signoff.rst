First full sign-off
===================

Run 6 rebuilt the design from commit 4e7f77f (the RTL that passes all twelve
bench runs) to GDS with ``make gds`` on eight threads, in about 13 minutes,
and ran the whole sign-off command on it (``signoff run signoff/wte.toml``,
six cores, 44 minutes).

The verdict was FAIL with 27 checks passed and two failed::

    FAIL  lvs          6 of 7 items passed, 399 s
            fail wells: 58 n-wells reach no tap (fill every row): 163.242,92.07 um, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wte: run once with --record, and commit it

Everything else passed, among it::

    PASS  slack        36 of 36 items passed, 723 s
    PASS  clocks       16 of 16 items passed, 2657 s
    PASS  electrical   13 of 13 items passed, 716 s
    PASS  gatesim      24 of 24 items passed, 1816 s
    PASS  drc          3 of 3 items passed, 1825 s
    PASS  ir           2 of 2 items passed, 1859 s
    PASS  mutants      2 of 2 items passed, 2097 s

Cause of the LVS miss. All 58 n-wells lie in the FIFO's channel, right of a
3 um strip in front of the left FIFO macro's pins. The floorplan lays a
half-density placement blockage there so that the pin edge stays reachable.
The filler step does not place fill inside a blockage, so the strip's rows
had gaps, and the cells right of the gap sat on n-wells cut off from the
row's only tap at the channel's left edge.

Fix. The blockages serve placement alone and are removed before filler
placement (commit 10510b3). The final run shows the result.

.. list-table:: Figures of run 6 from sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +52.7 / +237.3 / +297.5 ps
   * - hold slack, func, SS / TT / FF
     - +27.6 / +16.2 / +8.3 ps
   * - hold slack, shift, SS / TT / FF
     - +26.2 / +13.7 / +6.5 ps
   * - clock skew, port skew, clock slew
     - 15.6 ps, 8.9 ps, 42.5 ps
   * - static IR drop
     - 1.20% (8.4 mV), limit 2%
   * - power at TT from the workload (estimate, typical-only macros)
     - 91.0 mW
   * - coverage
     - 98.7% of lines, 95.2% of branches
   * - mutants caught
     - 86.7% overall, 90.0% in control logic
