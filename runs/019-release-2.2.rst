Release 2.2
===========

Commit 303ae19 was cloned into a new folder beside the locked limits, with
an empty build folder, and ``make release SIGNOFF_CORES=5`` ran once. It
ended with exit status 0 after 3,315 s (55 minutes). The block was built
from RTL to GDS in about eleven minutes, and the sign-off command ran at the
release bars on five threads, with the own checks and their bad inputs four
at a time beside it. The commit is tagged ``v2.2``. ::

    SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The RTL, constraints and flow are those of 2.1, and the synthesized netlist
and the routed DEF are byte for byte those of runs 016 and 017 (routed DEF
sha256 021b650f..., netlist 0fba4f5b...). What changed is the macro models
and the testbench (run 018). The record, renewed by a sign-off run with
``--record`` on the same layout at commit 360f5ed, passed with all
29 figures, seven of them new (the testbench's clock and phase figures)::

    figures: bench_events_per_cycle=4 bench_dropped_packets=0 bench_packet_bits_mean=23.6
      bench_trace_beats_per_cycle=1 bench_window_sync_beats=44 bench_cycles=7560
      bench_core_period_ps=1000 bench_trace_period_ps=1249.8 bench_trace_drift_ps=-0.25
      bench_trace_start_phase_ps=243 bench_phase_bins=1000 bench_phase_bins_visited=1000
      bench_phase_cover_cycles=1250 bench_flush_cycles=235 synth_cells=51518
      die_area_um2=21167 core_area_um2=19894 cell_area_um2=8607.1 wire_length_um=3.4998e+05
      power_mw=91.396 period_ns=1 setup_slack_ns=0.041603 hold_slack_ns=0.008993
      timed_endpoints=44532 exceptions=10 excepted_endpoints=46 max_delays_ns=1

Sign-off at the release bars
----------------------------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 93 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  equiv        6 of 6 items passed, 631 s
    PASS  crossings    6 of 6 items passed, 834 s
    PASS  macros       11 of 11 items passed, 935 s
    PASS  electrical   13 of 13 items passed, 1309 s
    PASS  parasitics   3 of 3 items passed, 1309 s
    PASS  slack        36 of 36 items passed, 1311 s
    PASS  corners      11 of 11 items passed, 1312 s
    PASS  coverage     3 of 3 items passed, 1394 s
    PASS  bench        18 of 18 items passed, 1396 s
    PASS  power        5 of 5 items passed, 1536 s
    PASS  routing      5 of 5 items passed, 1556 s
    PASS  ir           2 of 2 items passed, 1922 s
    PASS  rtl          6 of 6 items passed, 2196 s
    PASS  drc          3 of 3 items passed, 2700 s
    PASS  gatesim      24 of 24 items passed, 2706 s
    PASS  exceptions   3 of 3 items passed, 2808 s
    PASS  constrained  19 of 19 items passed, 2809 s
    PASS  clocks       16 of 16 items passed, 2810 s
    PASS  sdc          25 of 25 items passed, 2811 s
    PASS  mutants      2 of 2 items passed, 2932 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s

The lock now holds the limits alone, since the testbench left it for this
release. Coverage is 98.7% of lines and 95.0% of branches, and the mutants
are caught at 96.7% of all drawn and 95.0% in control logic, with the same
two survivors as 2.1. Gate simulation ran the drifting testbench on the
synthesized and the routed netlist from four start states, every run
visiting every phase.

Own checks
----------

Every own check passed on the routed layout, and every bad input failed as
it must: 31 cases, the 29 of 2.1, the wrapper test on models that compare
edge times in whole ns, and the testbench run with the trace clock held at
one phase::

    scan_shift: PASS, 16 chains, longest 706 flops
    xprop: PASS
    check_floorplan: placed check passed
    check_clocks: every clock within 350.0 ps of insertion and 80.0 ps of skew
    hold: 2.06% of 8607.1 um2 of standard cells, budget 8.0%
    slvt: 798 of 58599 cells (1.36%), limit 28.0%
    utilization: 55.97%, target 54% (53.0 to 58.5% accepted)
    chains: 16 chains, 10639 flops, total hop length 22877.9 um
    wrappers-fault: the whole_ns model failed, as it must
    bench-phase-cases: a fixed phase fails the run, as it must

Hand-off
--------

``make handoff`` wrote the 20 files, and ``make handoff-sta`` in the release
folder gave 0 differing endpoints in both modes at SS, TT and FF::

    mode   corner  setup project  setup handoff   hold project   hold handoff  differing
    func   ss             38.514         38.514         24.545         24.545          0
    func   ff            291.079        291.079         10.586         10.586          0
    shift  ff           4722.907       4722.907          9.068          9.068          0

``make abstract-compare`` against the hand-off LEF of release 2.1 (written by
run 017 from a clean checkout of tag ``v2.1``) passed::

    abstract: wte 184.032 x 115.02 um, 836 pins, 868 pin shapes on M4 M5 M7, obstructions on 11 layers
    abstract: PASS, the same as the 2.1 hand-off LEF

Release 2.1 against 2.2
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1, run 017 (729272c)
     - 2.2, run 019 (303ae19)
   * - routed DEF, netlist
     - sha256 021b650f..., 0fba4f5b...
     - the same
   * - setup, worst (func, SS)
     - +41.6 ps
     - +41.6 ps
   * - hold, worst (shift, FF)
     - +9.0 ps
     - +9.0 ps
   * - hold buffers (cross-domain, macro pins, scan shift, port inputs, other)
     - 118, 633, 91, 1,077, 256 (2,175 cells, 177.6 um2)
     - the same
   * - standard-cell area, routed utilization
     - 8,607.1 um2, 55.97%
     - the same
   * - total wire length
     - 349,978 um
     - the same
   * - power at TT, workload run (estimate)
     - 91.386 mW
     - 91.396 mW, from the drifting testbench's activity
   * - workload run length
     - 7,566 core cycles
     - 7,560 core cycles
   * - phases of trace_clk against core_clk in a run
     - 4
     - every 1 ps offset (1,000), within 1,250 core cycles
   * - regression
     - 1,170 of 1,170 runs at 1.0 ns (run 013)
     - 2,340 of 2,340 runs at 1.0 and 0.909 ns (run 018)
   * - bad-input cases of the own checks
     - 29
     - 31

Not run here: the seed regression (run 018 ran it on the same testbench and
models at commit caae6c2), gate-level timing simulation, and DRC beyond the
sign-off command's sample, which run 016's record covers with further seeds
on the same GDS.
