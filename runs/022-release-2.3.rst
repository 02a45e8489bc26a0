Release 2.3
===========

Commit a4e67df was cloned into a new folder beside the locked limits, with
an empty build folder, and ``make release SIGNOFF_CORES=5`` ran once. It
ended with exit status 0 after 4,027 s (67 minutes). The block was built
from RTL to GDS in about nine minutes, and the sign-off command ran at the
release bars with both configurations side by side on the same layout, five
threads each, with the own checks and their bad inputs four at a time
beside them. The commit is tagged ``v2.3``. ::

    SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wte_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist and the routed DEF are byte for byte those of run 021
(routed DEF sha256 5ac4613f..., netlist 4d926f20...), so the record of each
configuration, renewed in run 021, passed with all 29 figures. The fast
configuration's goals passed 12 of 12, the mission's 8 and four of its own::

    figures: ... bench_core_period_ps=909 bench_trace_period_ps=1136 ... bench_phase_bins=909
      bench_phase_bins_visited=909 ... synth_cells=51319 die_area_um2=21167 core_area_um2=19894
      cell_area_um2=8584.1 wire_length_um=3.5942e+05 power_mw=99.1 period_ns=0.909
      setup_slack_ns=0.042646 hold_slack_ns=0.007998 timed_endpoints=44532 exceptions=10
      excepted_endpoints=46 max_delays_ns=0.8

Sign-off at the release bars
----------------------------

The mission configuration; the fast one passed the same items, with goals
12 of 12:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 139 s
    PASS  size         2 of 2 items passed, 143 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  structure    7 of 7 items passed, 151 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 513 s
    PASS  equiv        6 of 6 items passed, 745 s
    PASS  routing      5 of 5 items passed, 1323 s
    PASS  crossings    6 of 6 items passed, 1418 s
    PASS  coverage     3 of 3 items passed, 1620 s
    PASS  bench        18 of 18 items passed, 1626 s
    PASS  electrical   13 of 13 items passed, 1644 s
    PASS  parasitics   3 of 3 items passed, 1650 s
    PASS  corners      11 of 11 items passed, 1652 s
    PASS  slack        36 of 36 items passed, 1653 s
    PASS  macros       11 of 11 items passed, 1794 s
    PASS  rtl          6 of 6 items passed, 1885 s
    PASS  power        5 of 5 items passed, 2075 s
    PASS  ir           2 of 2 items passed, 2604 s
    PASS  gatesim      24 of 24 items passed, 2909 s
    PASS  drc          3 of 3 items passed, 2942 s
    PASS  mutants      2 of 2 items passed, 3204 s
    PASS  exceptions   3 of 3 items passed, 3477 s
    PASS  clocks       16 of 16 items passed, 3478 s
    PASS  constrained  19 of 19 items passed, 3478 s
    PASS  sdc          25 of 25 items passed, 3480 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wte`` (1.0 GHz)
     - ``wte_fast`` (1.1 GHz)
   * - setup, worst (func, SS)
     - +133.6 ps
     - +42.6 ps
   * - hold, worst (shift, FF)
     - +8.0 ps
     - +8.0 ps
   * - power at TT, workload run (estimate)
     - 91.39 mW
     - 99.10 mW
   * - leakage at TT
     - 1.370 mW
     - 1.370 mW
   * - static IR drop (estimate)
     - 1.20%
     - 1.30%
   * - coverage, lines and branches
     - 98.7%, 95.0%
     - 98.7%, 95.0%
   * - mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%

The mutants have the two survivors of 2.2, the RTL being 2.2's. Gate
simulation ran the synthesized and the routed netlist from four start states
at each grade, every run visiting every phase of trace_clk.

Own checks and hand-off
-----------------------

Every own check passed on the routed layout, and every bad input failed as
it must: 38 cases, the 31 of 2.2, five faults of the range compare for the
new filter unit bench, a missing fast-grade view and constraints written at
the wrong grade::

    scan_shift: PASS, 16 chains, longest 706 flops
    xprop: PASS
    slvt: 772 of 58203 cells (1.33%), limit 28.0%
    utilization: 55.85%, target 54% (53.0 to 58.5% accepted)
    check_clocks: every clock within 350.0 ps of insertion and 80.0 ps of skew
    hold: 1.97% of 8584.1 um2 of standard cells, budget 8.0%
    filter_range: PASS, 7288 checks

The hand-off views of both grades were written and timed by
``make handoff-sta`` with 0 differing endpoints and 0 findings at every
grade, mode and corner:

.. code-block:: text

    grade    mode   corner  setup project  setup handoff   hold project   hold handoff  differing  findings
    mission  func   ss            127.763        127.763         28.703         28.703          0         0
    mission  func   ff            337.789        337.789          9.263          9.263          0         0
    mission  shift  ff           4732.177       4732.177          8.810          8.810          0         0
    fast     func   ss             36.763         36.763         28.703         28.703          0         0
    fast     func   tt            200.272        200.272         17.723         17.723          0         0
    fast     func   ff            246.789        246.789          9.263          9.263          0         0
    handoff: 32 files in build/wte/handoff, constraints stand alone at their grade's periods, ...

The hand-off timer reads the hand-off SPEF, and its fast-grade setup
(+36.8 ps) lies 5.8 ps under sign-off's own extraction (+42.6 ps). At the
fast grade OpenSTA warns on the project's constraints that core_clk and
trace_clk have no common period, which ``handoff-sta`` lists as a note.
``make abstract-compare`` against the hand-off LEF of tag ``v2.2`` passed:
the same size, 836 pins, 868 pin shapes on M4, M5 and M7, and obstructions
on 11 layers.

Regression and CI
-----------------

Release 2.2 stays buildable: ``make gds`` in a fresh clone at tag ``v2.2``
rebuilt its routed DEF byte for byte (sha256 021b650f...).

``make regress`` on the RTL of 2.3 (that of 2.2) passed all 1,170 runs at
1.0 ns and all 1,170 at 0.909 ns. CI (``.ci/run``) passed at commit a4e67df
in a fresh clone with an empty HOME in 40 minutes, beside the release run.

Not run
-------

DRC was judged on the sign-off command's default draw of 46 of the 228
windows in the release run. Two more draws on the same GDS (``--seed 2`` and
``--seed 3``, with ``--only drc``) passed with 0 violations, and the three
runs together judged 103 windows (``make drc-windows``). The other 125 were
never judged: 54 over the macros, 19 along the edges and in corners, and 49
in the core. Gate-level timing simulation was not run, and the figures that rest
on the macros' typical-only views (paths through the macros, power, IR drop)
are estimates.
