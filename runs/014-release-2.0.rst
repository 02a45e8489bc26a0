Release 2.0
===========

Commit 79eb458 was cloned into a new folder beside the locked limits, with
an empty build folder, and ``make release SIGNOFF_CORES=5`` ran once. It
ended with exit status 0 after 2,930 s (49 minutes). The block was built
from RTL to GDS in four and a half minutes, and the sign-off command ran at
the release bars on five threads, with the own checks and their bad inputs
four at a time beside it. The commit is tagged ``v2.0``. ::

    SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist and the routed DEF are byte for byte those of run
013 (routed DEF sha256 33d64d25..., netlist 0fba4f5b...), and every figure
equals run 013's, so the ``record`` check passed with all 22 recorded
figures::

    figures: bench_events_per_cycle=4 bench_dropped_packets=0 bench_packet_bits_mean=23.6
      bench_trace_beats_per_cycle=1 bench_window_sync_beats=44 bench_cycles=7566
      bench_flush_cycles=235 synth_cells=51518 die_area_um2=21167 core_area_um2=19894
      cell_area_um2=8735.5 wire_length_um=3.4754e+05 power_mw=91.396 period_ns=1
      setup_slack_ns=0.043768 hold_slack_ns=0.00673 timed_endpoints=44532 exceptions=10
      excepted_endpoints=46 max_delays_ns=1

Sign-off at the release bars
----------------------------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 286 s
    PASS  grid         7 of 7 items passed, 451 s
    PASS  crossings    6 of 6 items passed, 751 s
    PASS  parasitics   3 of 3 items passed, 840 s
    PASS  equiv        6 of 6 items passed, 840 s
    PASS  electrical   13 of 13 items passed, 840 s
    PASS  slack        36 of 36 items passed, 843 s
    PASS  corners      11 of 11 items passed, 843 s
    PASS  power        5 of 5 items passed, 1683 s
    PASS  routing      5 of 5 items passed, 1686 s
    PASS  coverage     3 of 3 items passed, 1688 s
    PASS  rtl          6 of 6 items passed, 1921 s
    PASS  macros       11 of 11 items passed, 1968 s
    PASS  ir           2 of 2 items passed, 1970 s
    PASS  bench        18 of 18 items passed, 2149 s
    PASS  gatesim      24 of 24 items passed, 2414 s
    PASS  drc          3 of 3 items passed, 2460 s
    PASS  exceptions   3 of 3 items passed, 2573 s
    PASS  clocks       16 of 16 items passed, 2574 s
    PASS  constrained  19 of 19 items passed, 2574 s
    PASS  sdc          25 of 25 items passed, 2575 s
    PASS  mutants      2 of 2 items passed, 2651 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Own checks
----------

Every own check passed on the routed layout, and every bad input failed as
it must (25 cases, among them a cut scan chain, a cell in a macro halo, an
over-budget hold count, a moved pin in the abstract and a timing view of
the wrong mode)::

    scan_shift: PASS, 16 chains, longest 706 flops
    xprop: PASS
    ok: scan_en reaches 10652 enable pins through a tree of fanout 32 at most
    check_clocks: every clock within 350.0 ps of insertion and 80.0 ps of skew
    hold: 3.56% of 8735.5 um2 of standard cells, budget 8.0%
    slvt: 805 of 60817 cells (1.32%), limit 28.0%
    utilization: 56.61%, target 54% (53.0 to 58.5% accepted)
    csr_hold: PASS, 44 _HI reads over 13 counters, 43 of them after a carry since their _LO
    abstract-compare-cases: a moved pin failed, as it must

Hand-off
--------

``make handoff`` wrote the 20 files and ``make handoff-sta`` found 0
differing endpoints in both modes at every corner::

    mode   corner  setup project  setup handoff   hold project   hold handoff  differing
    func   ss             38.834         38.834         25.168         25.168          0
    func   tt            235.270        235.270         15.801         15.801          0
    func   ff            289.834        289.834          8.095          8.095          0
    shift  ss           4547.161       4547.161         25.168         25.168          0
    shift  tt           4655.552       4655.552         13.117         13.117          0
    shift  ff           4713.969       4713.969          6.445          6.445          0

The abstract LEF was compared with 1.1's in run 013, on the same routed
DEF; the release run does not hold the 1.1 abstract and did not repeat it.

DRC windows
-----------

The sign-off command judges DRC on a sample of 46 of the die's 228
windows, and ``--seed`` draws others. Beside the release, ``--only drc``
ran on the same GDS with seeds 1 to 6. Every run passed with 0 violations.
Each window's GDS was mapped to a cell of a 19 by 12 grid by the centre of
its vias, which gave 46 distinct cells in every run.

.. list-table:: DRC windows of the 2.0 GDS
   :header-rows: 1

   * - Run
     - Windows
     - New
     - Judged in all
   * - default draw (run 013)
     - 46
     - 46
     - 46
   * - seed 1
     - 46
     - 34
     - 80
   * - seed 2
     - 46
     - 18
     - 98
   * - seed 3
     - 46
     - 18
     - 116
   * - seed 4
     - 46
     - 18
     - 134
   * - seed 5
     - 46
     - 7
     - 141
   * - seed 6
     - 46
     - 12
     - 153

The other 75 windows were never judged. Most lie along the edges of the die
and over the state macros. The default draw of the release run
is the same as run 013's.

Not run: the 75 windows above. Gate-level timing simulation is not run.
