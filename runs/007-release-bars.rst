Sign-off at the release bars
============================

The limits now hold the outline fixed at RTL freeze as a goal on the die
area (21,160 to 21,170 um2). After the locked limits were copied in again,
the whole sign-off command ran twice on the layout built from 95c6f28, whose
layout inputs are unchanged since: with ``--release`` at commit 68139fe
(eight cores, 39 minutes) and with ``--record`` at commit 8a8cba7 (six
cores, 42 minutes). Both ended in SIGNOFF PASS, and the record run wrote
the same 19 figures into ``runs/signoff.csv`` as run 006. ::

    release:  SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    record:   SIGNOFF PASS wte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Per-check lines of the release run (the record run gave the same items,
with ``record`` not applicable as it writes the figures): ::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 391 s
    PASS  crossings    6 of 6 items passed, 530 s
    PASS  electrical   13 of 13 items passed, 582 s
    PASS  macros       11 of 11 items passed, 584 s
    PASS  parasitics   3 of 3 items passed, 586 s
    PASS  corners      11 of 11 items passed, 588 s
    PASS  slack        36 of 36 items passed, 589 s
    PASS  power        5 of 5 items passed, 1064 s
    PASS  routing      5 of 5 items passed, 1120 s
    PASS  bench        18 of 18 items passed, 1282 s
    PASS  coverage     3 of 3 items passed, 1285 s
    PASS  rtl          6 of 6 items passed, 1289 s
    PASS  ir           2 of 2 items passed, 1364 s
    PASS  gatesim      24 of 24 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 1506 s
    PASS  mutants      2 of 2 items passed, 1643 s
    PASS  exceptions   3 of 3 items passed, 2320 s
    PASS  constrained  19 of 19 items passed, 2322 s
    PASS  clocks       16 of 16 items passed, 2322 s
    PASS  sdc          25 of 25 items passed, 2323 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

.. list-table:: Worst slack from sign-off's extraction (ps), both runs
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

The two runs judged the same items with the same bars, including the die
area goal (21,167 um2 against 21,160 to 21,170) and the mutant bars of 85%
overall and 70% in control logic (96.7% and 95.0% reached). The release run
differed in two ways. Nothing could be left open in a pending list (the
project has none), and the figures were compared with ``runs/signoff.csv``
(21 items, all within 2%) where the record run wrote them. No extra bench is
listed, so none was left out. The DRC deck ran on the same kind of sample in
both, 46 of the die's 228 windows of about 10 um, drawn from the default
seed.

More DRC windows
----------------

The DRC check alone ran again with other seeds, each drawing another 46
windows (``--only drc --seed N``):

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Time (s)
     - New windows
     - Windows so far
   * - 1 (release run)
     - PASS
     - 1506 s in the whole run
     - 46
     - 46
   * - 2
     - PASS
     - 738
     - 31
     - 77
   * - 3
     - PASS
     - 520
     - 30
     - 107
   * - 4
     - PASS
     - 548
     - 19
     - 126
   * - 5
     - PASS
     - 459
     - 10
     - 136
   * - 6
     - PASS
     - 553
     - 10
     - 146
   * - 7
     - PASS
     - 561
     - 9
     - 155
   * - 8
     - PASS
     - 487
     - 4
     - 159
   * - 9
     - PASS
     - 511
     - 6
     - 165

Over nine seeds the deck judged 165 of the 228 windows (72%) and found no
marker outside the 13 or 14 rules that stock blocks break too (22,173 to
23,302 such markers a run). Windows were told apart by the clipped shapes in
each window's GDS. The remaining 63 windows were never drawn and stay
unchecked; the later seeds added few new ones.

Correction, from run 010: the release run draws from the default seed, which
is not ``--seed 1`` (the two share 8 of their 46 windows), so the first row is
the default draw. Counted again by the vias in each window's GDS, which mark
the window more reliably than the clipped cells and wires, seed 4 added 20
windows, and the nine runs judged 166 of the 228, with 62 never drawn.

Own checks on the team's tools
------------------------------

The own layout checks, the floorplan check and the gate models for the own
simulations had run on open tools. They now run on the layout tool, the
synthesis tool and the simulator (``tools/README.rst`` gives the step
table). On the routed layout every figure is the same as before.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (open tools)
     - After (team's tools)
   * - SLVT share
     - 881 of 58,946 cells, 1.49%
     - same
   * - utilization
     - 57.52%, die 184.032 x 115.020 um, aspect 1.6000
     - same
   * - floorplan check at the floorplan
     - 53.91%, channels 27.66, 27.12, 27.12, 27.66 and 20.53 um
     - same, all 11 lines
   * - floorplan check placed
     - 11,931 scan flops, chains of 280 to 798, scan_en fanout at most 32
     - same, all 30 lines
   * - scan chain table and netlist
     - 16 chains
     - same table, same connections
   * - scan shift on the routed netlist
     - PASS, longest chain 798 flops, 0 bits wrong
     - same
   * - clock insertion and skew
     - already on the layout tool
     - the same 12 lines
   * - hold buffers
     - 5,591 cells, 376.6 um2, 4.22%
     - same

The gate models written by synthesis match the earlier set module for
module (403 modules, proved equal by an equivalence run that failed at once
on a deliberately changed AND2 model). The hold-buffer script used two path
methods that only the layout tool has; they were replaced by OpenROAD's
``get_property`` form, with which both tools give the same report. Every
case in ``tests/cases`` still fails as it must. The clock check could not be
compared with OpenROAD, which cannot read the layout tool's database and
reports no latency from the DEF as the flow loads it.

The scan shift on the final layout corrects run 006, whose chain lengths
(280 to 797) came from an earlier build of the layout.

Mutant survivors
----------------

The release run's draw left the same two survivors as run 006.

Survivor 0 loads a counter's holding register from another counter's
``_LO`` read (``counter_select`` bit 2 stuck at 1 in the holding register's
select). It shows only once a counter passes 2^32 counts, and the top-level
bench may not reach inside the block to set a counter there. The new unit
bench of the register block drives the counter values itself and reads all
thirteen counters across the carry into bit 32. It passes on the RTL and
fails on the survivor's change (29 mismatches in 44 ``_HI`` reads) and on
two further faults: ::

    csr_hold: PASS, 44 _HI reads over 13 counters, 43 of them after a carry since their _LO
    case beats_hold_shared: failed as expected (csr_hold: mismatch BEATS, _HI gave 0x000099ba, the last _LO read 0xddfefffffe62)
    case hi_reads_live_counter: failed as expected (csr_hold: mismatch SM0_EVENTS, _HI gave 0x00001111, the last _LO read 0x1110fffffffe)
    case select_bit2_stuck: failed as expected (csr_hold: mismatch SM0_EVENTS, _HI gave 0x00000000, the last _LO read 0x1110fffffffe)

The sign-off command draws its mutants against the top-level bench alone,
and an extra bench must have the same top, so its figure stays at 96.7%
overall and 95.0% in control logic with this survivor listed.

Survivor 106 lets a capture that was written during a flush walk start one
core cycle earlier. The interface specification now states, in its table of
requests that meet, that the capture starts one or two core cycles after the
last lane's walk has ended, that the cycle is free, and that a decoder may
rely only on the packet order: every walk packet of an SM is queued ahead of
that SM's first event packet of the new capture.

Coverage stays at 98.7% of lines and 95.2% of branches, since the top-level
bench did not change.
