Release 2.1
===========

Commit 729272c was cloned into a new folder beside the locked limits, with
an empty build folder, and ``make release SIGNOFF_CORES=5`` ran once. It
ended with exit status 0 after 3,724 s (62 minutes; three DRC seeds of the
same layout ran beside it for the last half hour). The block was built from
RTL to GDS in about eleven minutes, and the sign-off command ran at the
release bars on five threads, with the own checks and their bad inputs four
at a time beside it. The commit is tagged ``v2.1``. ::

    SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist and the routed DEF are byte for byte those of run
016 (routed DEF sha256 021b650f..., netlist 0fba4f5b..., the netlist of 2.0
as well), and the ``record`` check passed with all 22 recorded figures::

    figures: bench_events_per_cycle=4 bench_dropped_packets=0 bench_packet_bits_mean=23.6
      bench_trace_beats_per_cycle=1 bench_window_sync_beats=44 bench_cycles=7566
      bench_flush_cycles=235 synth_cells=51518 die_area_um2=21167 core_area_um2=19894
      cell_area_um2=8607.1 wire_length_um=3.4998e+05 power_mw=91.386 period_ns=1
      setup_slack_ns=0.041603 hold_slack_ns=0.008993 timed_endpoints=44532 exceptions=10
      excepted_endpoints=46 max_delays_ns=1

Sign-off at the release bars
----------------------------

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  crossings    6 of 6 items passed, 840 s
    PASS  electrical   13 of 13 items passed, 950 s
    PASS  parasitics   3 of 3 items passed, 950 s
    PASS  slack        36 of 36 items passed, 953 s
    PASS  corners      11 of 11 items passed, 953 s
    PASS  macros       11 of 11 items passed, 1410 s
    PASS  bench        18 of 18 items passed, 1878 s
    PASS  routing      5 of 5 items passed, 1995 s
    PASS  coverage     3 of 3 items passed, 2007 s
    PASS  rtl          6 of 6 items passed, 2297 s
    PASS  power        5 of 5 items passed, 2631 s
    PASS  ir           2 of 2 items passed, 2963 s
    PASS  gatesim      24 of 24 items passed, 3039 s
    PASS  drc          3 of 3 items passed, 3142 s
    PASS  mutants      2 of 2 items passed, 3356 s
    PASS  exceptions   3 of 3 items passed, 3379 s
    PASS  constrained  19 of 19 items passed, 3380 s
    PASS  clocks       16 of 16 items passed, 3380 s
    PASS  sdc          25 of 25 items passed, 3381 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Own checks
----------

Every own check passed on the routed layout, and every bad input failed as
it must (29 cases, the 25 of 2.0 and four of the chain picture: a cut scan
input, a branch, crossed ``scan_out`` ports and a flop on no chain)::

    scan_shift: PASS, 16 chains, longest 706 flops
    xprop: PASS
    check_floorplan: placed check passed
    ok: scan_en reaches 10652 enable pins through a tree of fanout 32 at most
    check_clocks: every clock within 350.0 ps of insertion and 80.0 ps of skew
    hold: 2.06% of 8607.1 um2 of standard cells, budget 8.0%
    slvt: 798 of 58599 cells (1.36%), limit 28.0%
    utilization: 55.97%, target 54% (53.0 to 58.5% accepted)
    chains: 16 chains, 10639 flops, total hop length 22877.9 um
    csr_hold: PASS, 44 _HI reads over 13 counters, 43 of them after a carry since their _LO
    abstract-compare-cases: a moved pin failed, as it must

Hand-off
--------

``make handoff`` wrote the 20 files, and ``make handoff-sta`` gave 0
differing endpoints in both modes at SS, TT and FF, with the worst slacks
of run 016. ``make abstract-compare`` against the hand-off LEF of tag
``v2.0`` passed in the release folder::

    handoff: 20 files in build/wte/handoff, constraints stand alone, timing views read back with their port arcs, no raw reset arc in func, fast views faster
    abstract: wte 184.032 x 115.02 um, 836 pins, 868 pin shapes on M4 M5 M7, obstructions on 11 layers
    abstract: PASS, the same as the 2.0 hand-off LEF

The 2.0 reference LEF was written by ``make build/wte/handoff/wte.lef`` in a
checkout of tag ``v2.0``, whose flow rebuilt the 2.0 layout with the routed
DEF of run 014 (sha256 33d64d25...), so release 2.0 stays buildable from its
tag.

Not run here: the seed regression (the RTL and bench are those of 2.0,
whose ``make regress`` passed at commit 79eb458), gate-level timing
simulation, and DRC beyond the sign-off command's sample, which run 016's
record covers with further seeds.
