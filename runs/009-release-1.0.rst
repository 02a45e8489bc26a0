Release 1.0
===========

Commit 391374e was cloned into a new folder with an empty build folder, and
``make release SIGNOFF_CORES=8`` ran once, as a new user would run it. It
ended with exit status 0 after 2,742 s (46 minutes): synthesis to GDS in
4.5 minutes on six layout threads, the sign-off command at the release bars
in 30 minutes, then the own checks with their bad inputs and the hand-off
views in 11 minutes. The commit is tagged ``v1.0``.

An earlier attempt at commit 86cc935 stopped at once, because the routed DEF
had no make rule and only an existing build folder had hidden that; commit
391374e adds the rule. ::

    SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan_shift: PASS, 16 chains, longest 798 flops
    xprop: PASS
    check_clocks: every clock within 350.0 ps of insertion and 80.0 ps of skew
    hold: 4.22% of 8915.8 um2 of standard cells, budget 8.0%
    csr_hold: PASS, 44 _HI reads over 13 counters, 43 of them after a carry since their _LO
    wrappers-fault: the wrong model failed, as it must
    handoff: 20 files in build/wte/handoff, constraints stand alone, timing views read back with their port arcs

Per-check lines of the sign-off command: ::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  grid         7 of 7 items passed, 279 s
    PASS  electrical   13 of 13 items passed, 346 s
    PASS  parasitics   3 of 3 items passed, 348 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  corners      11 of 11 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  crossings    6 of 6 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  rtl          6 of 6 items passed, 842 s
    PASS  bench        18 of 18 items passed, 843 s
    PASS  power        5 of 5 items passed, 886 s
    PASS  macros       11 of 11 items passed, 908 s
    PASS  routing      5 of 5 items passed, 931 s
    PASS  coverage     3 of 3 items passed, 996 s
    PASS  gatesim      24 of 24 items passed, 1199 s
    PASS  ir           2 of 2 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 1315 s
    PASS  mutants      2 of 2 items passed, 1480 s
    PASS  exceptions   3 of 3 items passed, 1785 s
    PASS  constrained  19 of 19 items passed, 1786 s
    PASS  clocks       16 of 16 items passed, 1786 s
    PASS  sdc          25 of 25 items passed, 1787 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

Comparison with the README
--------------------------

The synthesized netlist and the DEF of every stage, the routed one
included, are byte for byte those of the layout that runs 006 to 008 judged.
The GDS differs only in the dates of its structures. The floorplan picture
is the committed one, byte for byte. Every figure in the README's table of
targets was read again from this run and is unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
   * - worst setup, hold (ps)
     - +52.7 (func, SS), +6.5 (shift, FF), +8.3 (func, FF)
   * - setup and hold per mode and corner
     - as in run 007, to the last digit of the report
   * - hold buffers
     - 5,591 cells, 376.6 um2, 4.22%, the same split by class
   * - clocks
     - insertion at most 273.8 ps (``scan_clk``, SS), 244.0 ps for
       ``core_clk``, skew at most 58.4 ps
   * - SLVT share, utilization
     - 881 of 58,946 cells (1.49%), 57.52% routed
   * - IR drop, power (estimates)
     - 1.2041% on VDD, 1.191% on VSS, 91.04 mW (66.91 mW in the macros)
   * - coverage, mutants
     - 98.692% of lines, 95.21% of branches, 96.667% and 95% caught
   * - throughput
     - 4 events per cycle, 0 drops, 22.86 bits, 1 beat per trace cycle
   * - size, die
     - 48,878 cells synthesized, die 21,167 um2
   * - scan chains
     - sixteen chains of 280 to 798 flops, all shifting

Hand-off folder
---------------

``build/wte/handoff`` holds ``wte.odb``, ``wte.def``, ``wte.gds``,
``wte.lef``, ``wte.v``, ``wte.ss.spef``, ``wte.tt.spef``, ``wte.ff.spef``,
and ``wte_func.ss.sdc`` to ``wte_shift.ff.sdc`` with a ``.lib`` view beside
each. Timed with the hand-off constraints and with the project's own, on the
hand-off SPEF, every endpoint had the same slack: ::

    mode   corner  setup project  setup handoff   hold project   hold handoff  differing
    func   ss             45.628         45.628         29.544         29.544          0
    func   tt            218.545        218.545         17.698         17.698          0
    func   ff            286.093        286.093          8.592          8.592          0
    shift  ss           4510.987       4510.987         27.858         27.858          0
    shift  tt           4634.183       4634.183         15.832         15.832          0
    shift  ff           4701.175       4701.175          8.592          8.592          0

Every bad input failed as it must: the cut scan chain, the two RTL copies
without a reset or a qualifier, the SLVT and utilization faults, the five
floorplan faults, the late clock register, the hold budget overrun, the
three register-block faults, the state macro model that returns old data,
the changed gate for the equivalence check (not equivalent, found in six
minutes), the unrouted GDS, and the three hand-off faults.

Not run here: CI, which ran separately on the same commit range, and DRC
windows beyond the run's own sample (run 007).
