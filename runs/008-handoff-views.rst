Hand-off views for both modes
=============================

The hand-off rules of commit a48b1c5 ran on the routed layout built from
95c6f28 (``make handoff`` into a scratch folder, one layout session per
file, about two minutes). The folder holds the routed database and DEF, the
GDS, the abstract LEF, the netlist, SPEF at three corners, and stand-alone
constraints and a timing view for each mode and corner. ::

    handoff: 20 files in build/h3-handoff, constraints stand alone, timing views read back with their port arcs

The project's constraints resolve each port budget when they are read,
through procedures of the sign-off command found on the build machine. The
hand-off files hold the result, with each input and output delay naming the
clock pin of its reference register. The reference differs by corner, so
there is one file per mode and corner.

Timing with both sets of constraints
------------------------------------

Each mode and corner was timed in its own session, once with the project's
constraints and once with the hand-off file, on the same parasitics. On the
hand-off's own SPEF every setup and hold endpoint (about 24,860 of each per
mode and corner) has the same slack, and ``make handoff`` fails on any
difference.

.. list-table:: Worst slack on the hand-off SPEF (ps), equal for both sets
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - 45.628 / 29.544
     - 218.545 / 17.698
     - 286.093 / 8.592
   * - shift
     - 4510.987 / 27.858
     - 4634.183 / 15.832
     - 4701.175 / 8.592

On the sign-off command's SPEF the two sets pick a different reference
register at some corners, because the hand-off files were resolved on the
hand-off SPEF. The registers' clock arrivals lie within 0.3 ps, but each
shares another part of the tree with the port registers, so the common-path
credit of a port path changes, by up to 7.5 ps on single port paths
(``scan_out[5]``, shift, TT). Internal endpoints are equal.

.. list-table:: Worst slack on the sign-off SPEF (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, project
     - Setup, hand-off
     - Hold, project
     - Hold, hand-off
   * - func
     - SS
     - 52.532
     - 52.532
     - 27.648
     - 27.648
   * - func
     - TT
     - 222.068
     - 221.062
     - 16.723
     - 15.963
   * - func
     - FF
     - 287.389
     - 287.700
     - 8.262
     - 8.262
   * - shift
     - SS
     - 4515.864
     - 4515.684
     - 27.582
     - 27.648
   * - shift
     - TT
     - 4637.622
     - 4637.379
     - 14.135
     - 14.070
   * - shift
     - FF
     - 4703.567
     - 4702.863
     - 7.359
     - 7.721

The layout tool's timer and the sign-off command's differ by 10 to 15 ps of
setup at TT and FF on the ``sm0_ev_ready`` output path with the same
constraints and SPEF (222.1 against 237.3 ps at TT). That difference was not
traced. The hand-off SPEF gives 6.9 ps less setup and 1.9 ps more hold at SS
than the sign-off extraction. No worst path above passes an SRAM macro.

Shift views and OpenSTA
-----------------------

The shift-mode views carry setup and hold of every input against
``scan_clk``, ``scan_en`` included, and clock-to-output of every output. In
shift, ``scan_en`` holds every clock gate open, and the reference registers
of all three shift files sit behind a gate. OpenSTA passes no clock edge
through a gate whose enable is held at 1, so it drops those port budgets
with only an unconstrained-endpoint warning, where the layout tool keeps
them. The integration notes tell the chip to pass the clock through open
gates before reading the shift constraints. In func mode OpenSTA gave the
sign-off figures exactly with the project's constraints, and within 1 ps with
the hand-off files.

Checks
------

The folder check fails on a missing or empty file, on constraints that read
another file, the environment or a path of the build machine, and on a view
without its port arcs. ``make handoff-cases`` showed each: ::

    FAIL: wte_func.ss.sdc line 50 does not stand alone: source /opt/signoff/sdc.tcl
    FAIL: wte_shift.ff.lib is missing or empty
    ... has no setup arc from scan_clk to scan_en

Not done: the hand-off files were read only by the layout tool and OpenSTA.
The timing views hold no path exceptions, so the raw resets keep a hold and
a single-cycle setup check that the constraints remove.
