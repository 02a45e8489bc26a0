Release 1.1: drop flags by ECO
==============================

``STATUS.DROPPED`` was added to the routed 1.0 layout by the ECO script
``flow/eco1.tcl`` (``make eco-gds``, commit a9d92b3 with the gate names of
1644ee2). The start is the routed 1.0 database, whose DEF ``make eco-base``
checks against the one of run 009 (sha256 65a27339...). The RTL patch was
synthesized with the 1.0 settings into 49,219 cells (sign-off's count,
macros aside), the reference for the ECO's equivalence check.

ECO stage
---------

The script ran in 51 s on six threads. It found every register by its RTL
name, added the gates counted before the run, cleared fillers around them,
legalized them with every 1.0 cell locked, and routed the changed nets
again. The router met no violation after its third pass. ::

    eco: 72 gates added, 280 nets changed
    eco: 5386 fillers removed around the new gates
    eco: router violations 0
    eco: wiring faults 0, antenna violations 0, router violations 0

The layout tool's worst slack in every mode and corner is that of the 1.0
route stage to the tenth of a ps (func SS setup +45.6, FF hold +8.6; shift
FF hold +8.6). The new paths from the drop counters (``core_clk``) to the
read data (``cfg_clk``) have at least 624 ps of setup and 48 ps of hold
slack in the layout tool.

Run again after the start check was added, the ECO wrote the same routed DEF
byte for byte (sha256 ec1ebe38...), so the stage repeats at its thread count.

The first run wrote each gate under the name of its output net, and the
sign-off command's netlist reader refused a cell and a net of one name. The
gates now carry the suffix ``_gate``.

Frozen figures against the goals
--------------------------------

.. list-table:: Sign-off ``frozen`` and ``goals`` (``--only``, build/signoff-eco-quick)
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``cells_added``
     - at most 80 (72 gates, up to 8 buffers)
     - 72
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 350 (280 changed, a quarter more for neighbours)
     - 286

``frozen`` passed on ports, pins, pin order, outline, placement and the
clock tree. The fillers that gave way are not start cells in the command's
count, so no ``except`` entry was needed. The router moved six nets beside
the 280.

Sign-off of the ECO layout
--------------------------

Before the bench patch existed, every check that needs no bench ran on the
ECO layout (``--only``, ``-j 6``, 49 minutes) and passed:

.. code-block:: text

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          25 of 25 items passed

``equiv`` proved the ECO's routed netlist equal to the patched RTL's
synthesis, and ``rtl`` to the patched RTL.

.. list-table:: Sign-off slack, setup / hold (ps)
   :header-rows: 1

   * - Mode, corner
     - 1.0 (run 009)
     - 1.1 ECO
   * - func SS
     - +52.7 / +27.6
     - +52.7 / +27.6
   * - func TT
     - +237.3 / +16.2
     - +237.2 / +16.3
   * - func FF
     - +297.5 / +8.3
     - +297.6 / +8.3
   * - shift SS
     - +4519.8 / +26.2
     - +4520.0 / +26.4
   * - shift TT
     - +4641.0 / +13.7
     - +4640.4 / +13.1
   * - shift FF
     - +4705.5 / +6.5
     - +4705.2 / +6.2

The shift hold figures move by up to 0.6 ps because 192 of the rerouted
nets are counter outputs that also feed the next scan input. Power is
91.0 mW and IR drop 1.20% (8.43 mV), as in 1.0, and both are estimates.

Whole run with the record
-------------------------

With the bench patch in place, the whole sign-off command ran on the ECO
configuration with ``--record`` (``-j 8``, 47 minutes, commit 5df3426) and
wrote the ECO's figures to ``runs/signoff.csv`` under ``wte_eco1``: ::

    SIGNOFF PASS wte_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  goals        11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... synth_cells=49219 cell_area_um2=8923.4 power_mw=91.028 setup_slack_ns=0.052716 hold_slack_ns=0.006173

The bench takes 7,066 cycles against 1.0's 7,060, because the patched bench
reads ``STATUS`` after the counters at each quiet point.

Own checks on the ECO layout
----------------------------

``make eco-own-checks`` ran every own check on the ECO database in a
folder of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 (run 009)
     - 1.1 ECO
   * - scan shift
     - 16 chains, 280 to 798 flops, 0 wrong
     - the same
   * - four-state reset check
     - PASS, 0 unknown after reset
     - PASS on the patched RTL, 0 unknown after reset
   * - clocks, insertion and skew
     - at most 273.8 ps and 58.4 ps
     - the same to the tenth of a ps
   * - hold buffers
     - 5,591 cells, 376.6 um2, 4.22%
     - the same
   * - SLVT share
     - 881 of 58,946 cells, 1.49%
     - 881 of 59,018 cells, 1.49%
   * - utilization
     - 57.52%
     - 57.56%
   * - floorplan check of placed cells
     - its lines on the routed layout
     - exactly 1.0's lines

The floorplan check was written for the placed stage. On the routed layout of
1.0 it reports one ``scan_en`` net with 67 loads, over its bound of 32,
which the placed stage met. Which later step joined those loads was not
traced. The ECO gives the same line, and the command's electrical checks pass
on both. Given 1.0's placed DEF in place of the ECO's, the comparison failed
as it must, on the utilization line and the ``scan_en`` tree.

Bench, coverage and mutants of the patched copy
-----------------------------------------------

The patched bench (``eco/bench.patch``) checks bits 7:4 of every ``STATUS``
read wherever the model knows the flags, and the runs ``overflow``,
``reset_core``, ``reset_cfg``, ``reset_trace`` and ``axil`` set and clear them
on purpose. On the patched copy the sign-off command's bench, coverage and
mutant checks passed (``--only``, build/t11-function): 98.7% of lines (682 of
691), 95.2% of branches (318 of 334), 29 of 30 drawn mutants caught (96.7%)
and 19 of 20 in control logic (95.0%). The one mutant drawn in the new logic
(bit 14 of ``drops_q`` stuck at 1 in the flag) was caught by
``flush_reset``. The two survivors are release 1.0's. ``make
eco-bench-unpatched`` ran the five runs with the bench patch alone on the
1.0 RTL, and each failed on ``STATUS.DROPPED`` and on nothing else. It also
failed as it must when the patch was a comment only, and when an extra error
was planted.

Seeded trials beyond the sign-off seeds found one weakness of the 1.0 bench.
The run ``overflow`` fails at 21 of 30 other seeds, with the 1.0 bench on
the 1.0 RTL as well (``after the stall: N drops in a window that must have
none``). It passes at the seed that sign-off runs. The cause was not traced,
so it may be the bench's bound or the design, and it stays open.

Hand-off of release 1.1
-----------------------

Reading the 1.0 hand-off found two faults (review findings H1 and H2). The
shift constraints named reference registers behind clock gates, which OpenSTA
does not clock while ``scan_en`` holds them open, so it dropped those port
budgets. The timing views kept a single-cycle setup and a hold arc at the raw
resets, which the constraints remove. The hand-off constraints are now
resolved by OpenSTA, the shift files hold ``scan_en`` on the ``SE`` pins, and
the functional views carry a false path from each raw reset. ``make
handoff-sta`` times each mode and corner in OpenSTA on the hand-off DEF and
SPEF with the project's constraints and with the hand-off file.

.. list-table:: Worst slack in OpenSTA on the hand-off SPEF (ps), equal for both sets
   :header-rows: 1

   * - Layout
     - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - 1.0
     - func
     - 45.806 / 29.531
     - 235.164 / 17.696
     - 295.712 / 8.599
   * - 1.0
     - shift
     - 4515.153 / 27.011
     - 4637.213 / 15.361
     - 4703.304 / 8.599
   * - 1.1 ECO
     - func
     - 45.806 / 29.531
     - 235.183 / 17.696
     - 296.028 / 8.599
   * - 1.1 ECO
     - shift
     - 4514.828 / 26.723
     - 4637.574 / 15.746
     - 4703.510 / 8.599

Every mode and corner has about 24,850 setup and as many hold endpoints, with
0 differing, 0 unconstrained and 0 unclocked. The files that the layout tool
had resolved gave 1,289 to 1,817 differing endpoints in ``func`` and 7,291
unconstrained in ``shift`` when OpenSTA timed them, and the project's shift
constraints on the kit's own Liberty left 6,664 unconstrained. All five
hand-off cases fail as they must on both folders. Every ``.lib`` is written
in a session with its own corner alone, and the check now requires each ff
clock-to-output to be below the ss one (191 outputs, for example
``m_axis_tdata[0]`` at 141.6 against 234.5 ps in ``func``).

DRC over the windows of the 1.1 GDS
-----------------------------------

The sign-off command's DRC check draws 46 of the die's 228 windows a run, and
``--seed`` draws others (review finding H3). The windows form a grid of 19
columns and 12 rows, each 9.686 x 9.585 um, found from the extent of each
run's clipped window files. The DRC check alone ran on the ECO's GDS with
seeds from 1 upward, each with its own output folder and two threads.

To save compute, a seed's run was stopped once its window files were written
and before the deck had judged them, if it would add fewer than four windows
not yet judged. A stopped run counts for nothing. Thirteen seeds ran in full
(1 to 10, 12, 17 and 19), each about 35 minutes on two threads beside other
work, and each gave PASS with 0 violations. Seeds 11, 13 to 16, 18 and 20 to
40 were stopped, each adding 0 to 3 windows. The draw depends on the seed
alone: seed 2 drew the same 46 windows on the 1.0 and the 1.1 GDS.

The thirteen runs judged 190 windows. The run without ``--seed`` on the same
GDS, the layout run above, passed DRC and adds three (column 3 of row 1,
column 17 of row 3, column 18 of row 6), so 193 of the 228 windows were
judged. The 35 below were never judged, by column (0 at the left) for each
row (0 at the bottom). The sample is not uniform: over the seeds, central
windows came up five to nine times and these edge and macro windows not once
in most cases. Most lie along the die's left and right edges and over the
lanes' state macros near the bottom edge. All 13 windows that hold the ECO's
cells and rerouted nets were judged. The DRC check stays unjudged in the 35.

.. list-table:: Windows never judged
   :header-rows: 1

   * - Row
     - Columns
   * - 0
     - 0, 18
   * - 1
     - 0, 4, 14
   * - 2
     - 0, 3, 4, 5, 9, 10, 14, 18
   * - 3
     - 0, 4, 5, 9, 13, 18
   * - 4
     - 4
   * - 5
     - 4, 8
   * - 8
     - 15, 18
   * - 9
     - 3, 15, 18
   * - 10
     - 1, 18
   * - 11
     - 0, 1, 2, 14, 15, 18

Setup at the outputs in the two timers
--------------------------------------

The layout tool's timer read 10 to 15 ps less setup slack than sign-off at TT
and FF on ``sm0_ev_ready`` (review finding H4). Both timers were run on the
1.0 layout with the sign-off extraction (``--only slack``, 36 of 36 items).

.. list-table:: ``sm0_ev_ready`` setup, func, TT (ps)
   :header-rows: 1

   * - Line
     - Layout tool
     - Sign-off
   * - data arrival
     - 414.95
     - 415.55
   * - reference clock side
     - early (derate 0.95)
     - late (derate 1.05)
   * - reference clock arrival
     - 155.59
     - 182.83
   * - common-path credit
     - +11.43
     - 0.00
   * - slack
     - 222.07
     - 237.27

The data paths agree within 0.1 ps. The output delay counts from a reference
register's clock (``-reference_pin``). Sign-off's timer times that clock on
the same side as the data, late for setup and early for hold, with no
common-path credit. The layout tool times it as a capture clock, early for
setup and late for hold, with credit. The late minus the early arrival
(182.14 - 155.55 ps) less the credit (11.43 ps) gives 15.16 of the 15.20 ps.
Setting the layout tool's early clock derate to the late one moved its slack
to 230.83 ps, and writing the late arrival as a plain output delay gave
237.20 ps. The choice of reference register moves the slack by 0.04 ps.

Every output with a reference pin shows the same effect, up to 21.5 ps
(``scan_out`` at SS) and 10 to 16 ps on the ``smN_ev_ready`` outputs. No
sign-off figure changes, and the worst slacks that the targets judge are on
internal paths, where both timers agree within 0.6 ps. The integration notes
tell the chip's timer of it.
