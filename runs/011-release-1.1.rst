Release 1.1
===========

Commit 9039a68 was cloned into a new folder beside the locked limits, with an
empty build folder, and ``make release SIGNOFF_CORES=5`` ran once. It ended
with exit status 0 after 4,136 s (69 minutes). Release 1.0 was built from RTL
to GDS, the ECO was applied to it, and the sign-off command ran at the
release bars on both configurations side by side, five threads each, with
the own checks of both releases and their bad inputs four at a time beside
them. The build took 12 minutes. The commit is tagged ``v1.1``. ::

    SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wte_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The machine also ran DRC seeds of the ECO's GDS through the hour, so the
sign-off runs took longer than run 010's (60 minutes against 47 for the
ECO).

Release 1.0 rebuilt
-------------------

The synthesized netlist and the DEF of every stage, the routed one included,
are byte for byte those of run 009 (routed DEF sha256 65a27339..., netlist
e578e779...). ``make eco-base`` and the ECO stage itself checked the routed
DEF before the patch: ::

    build/wte/pnr/6_final.def: OK

The ECO's routed DEF (ec1ebe38...) and the patched copy's netlist (31cb5abb...)
are byte for byte those of run 010. The floorplan picture is the committed
one.

Sign-off of the ECO at the release bars
---------------------------------------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    7 of 7 items passed, 137 s
    PASS  design       14 of 14 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  frozen       6 of 6 items passed, 460 s
    PASS  lvs          7 of 7 items passed, 579 s
    PASS  placement    4 of 4 items passed, 754 s
    PASS  electrical   13 of 13 items passed, 1225 s
    PASS  parasitics   3 of 3 items passed, 1229 s
    PASS  corners      11 of 11 items passed, 1234 s
    PASS  slack        36 of 36 items passed, 1235 s
    PASS  grid         7 of 7 items passed, 1645 s
    PASS  routing      5 of 5 items passed, 1905 s
    PASS  crossings    6 of 6 items passed, 1992 s
    PASS  bench        18 of 18 items passed, 2186 s
    PASS  macros       11 of 11 items passed, 2218 s
    PASS  rtl          6 of 6 items passed, 2300 s
    PASS  coverage     3 of 3 items passed, 2412 s
    PASS  power        5 of 5 items passed, 2630 s
    PASS  ir           2 of 2 items passed, 3222 s
    PASS  gatesim      24 of 24 items passed, 3277 s
    PASS  drc          3 of 3 items passed, 3368 s
    PASS  mutants      2 of 2 items passed, 3564 s
    PASS  exceptions   3 of 3 items passed, 3605 s
    PASS  constrained  19 of 19 items passed, 3605 s
    PASS  clocks       16 of 16 items passed, 3606 s
    PASS  sdc          25 of 25 items passed, 3607 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

The release bars allowed nothing open, and ``record`` compared 21 figures of
each configuration with ``runs/signoff.csv``.

.. list-table:: Frozen figures against the goals
   :header-rows: 1

   * - Figure
     - Goal
     - Run 011
   * - ``cells_added``
     - at most 80
     - 72
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - (no goal)
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 350
     - 286

.. list-table:: Sign-off figures of both configurations in this run
   :header-rows: 1

   * - Figure
     - ``wte`` (1.0)
     - ``wte_eco1`` (1.1)
   * - setup / hold, func SS (ps)
     - +52.7 / +27.6
     - +52.7 / +27.6
   * - setup / hold, func TT
     - +237.3 / +16.2
     - +237.2 / +16.3
   * - setup / hold, func FF
     - +297.5 / +8.3
     - +297.6 / +8.3
   * - setup / hold, shift SS
     - +4519.8 / +26.2
     - +4520.0 / +26.4
   * - setup / hold, shift TT
     - +4641.0 / +13.7
     - +4640.4 / +13.1
   * - setup / hold, shift FF
     - +4705.5 / +6.5
     - +4705.2 / +6.2
   * - coverage, lines and branches
     - 98.69%, 95.21%
     - 98.70%, 95.21%
   * - mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - power at TT, IR drop (estimates)
     - 91.04 mW, 1.204% (8.43 mV)
     - 91.03 mW, 1.204% (8.43 mV)
   * - synthesized cells, standard-cell area
     - 48,878, 8,915.8 um2
     - 49,219, 8,923.4 um2

Own checks
----------

Every own check passed on both layouts, and every bad input failed as it
must. ::

    scan_shift: PASS, 16 chains, longest 798 flops            (1.0 and ECO)
    xprop: PASS                                              (1.0 RTL and patched RTL)
    check_clocks: every clock within 350.0 ps of insertion and 80.0 ps of skew   (both)
    hold: 4.22% of 8915.8 um2 of standard cells, budget 8.0%
    hold: 4.22% of 8923.4 um2 of standard cells, budget 8.0%  (ECO)
    slvt: 881 of 58946 cells (1.49%), limit 28.0%
    slvt: 881 of 59018 cells (1.49%), limit 28.0%              (ECO)
    utilization: 57.52%, target 54% (53.0 to 58.6% accepted)
    utilization: 57.56%, target 54% (53.0 to 58.6% accepted)   (ECO)
    eco-check-floorplan: the ECO layout gives exactly the lines of 1.0
    csr_hold: PASS, 44 _HI reads over 13 counters, 43 of them after a carry since their _LO
    reset_core: failed as expected, STATUS.DROPPED reads 0000 where the model gives 0110 (cycle 1734)
    reset_trace: failed as expected, STATUS.DROPPED reads 0000 where the model gives 1111 (cycle 3916)
    reset_cfg: failed as expected, STATUS.DROPPED reads 0000 where the model gives 1001 (cycle 2824)
    overflow: failed as expected, STATUS.DROPPED reads 0000 where the model gives 1111 (cycle 9810)
    axil: failed as expected, STATUS.DROPPED reads 0000 where the model gives 1111 (cycle 2534)

The last five lines are the release 1.1 bench on the 1.0 RTL
(``make eco-bench-unpatched``). The bad inputs that failed as they must: the
cut scan chain, the two RTL copies without a reset or a qualifier, the SLVT
and utilization faults, the five floorplan faults, the late clock register,
the hold budget overrun, the three register-block faults, the state macro
model that returns old data, the changed gate for the equivalence check, the
unrouted GDS, and the five hand-off faults on each of the two hand-off
folders.

Hand-off
--------

``build/wte/handoff`` (1.0) and ``build/eco1/handoff`` (1.1) each hold the
20 files. OpenSTA timed every mode and corner with the project's constraints
and with the hand-off file, on the hand-off DEF and SPEF (``make
handoff-sta``). Every endpoint had the same slack, and none was
unconstrained. The ECO's table: ::

    mode   corner  setup project  setup handoff   hold project   hold handoff  differing  findings
    func   ss             45.806         45.806         29.531         29.531          0         0
    func   tt            235.183        235.183         17.696         17.696          0         0
    func   ff            296.028        296.028          8.599          8.599          0         0
    shift  ss           4514.828       4514.828         26.723         26.723          0         0
    shift  tt           4637.574       4637.574         15.746         15.746          0         0
    shift  ff           4703.510       4703.510          8.599          8.599          0         0
    handoff: 20 files in build/eco1/handoff, constraints stand alone, timing views read back with their port arcs, no raw reset arc in func, fast views faster

The 1.0 folder gave the figures of run 010 to the last digit.

Not run here: CI, which ran separately, and DRC windows beyond the run's own
sample, which run 010 covers.
