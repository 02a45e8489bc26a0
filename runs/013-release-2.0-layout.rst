Layout of release 2.0
=====================

The release 2.0 RTL (``QUEUE_DEPTH`` 2) was taken through the whole flow
again: synthesis, scan, placement, clock tree, routing, fill and GDS, in the
outline, pin order, macro places and power grid of release 1.1. Three
layouts were built. The first showed two faults of the flow that 1.0 and 1.1
had hidden, the pin placement and the ``scan_en`` tree, and the third is the
release layout. The flow runs on six threads, and the whole flow from the
RTL to the GDS takes about six minutes.

Queue depth
-----------

The depths were compared by synthesis and by the floorplan stage, as the
table in the specification (section Release 2.0) gives them. Depth 2 comes
nearest 50,000 instances (51,528 cells synthesized) and 54% at the frozen
outline (53.28% after taps with the scan swap), and holds the rated load
(``make regress``). Depth 3 is 55.39% and depth 4, that of 1.1, is 57.64%,
because each entry now carries its append path.

First layout
------------

With 1.1's pin script unchanged, the pin placer put 730 pin shapes
elsewhere than in 1.1. The script gives each group of ports a region of an
edge, and the placer chooses the tracks inside it from the netlist, which
2.0 changed. The abstract seen by the chip would have moved. The flow now
reads the pin shapes of 1.1 from ``flow/pins_release_1.1.txt``, which
``flow/pin_table.py`` wrote from the routed DEF of 1.1 (the routed DEF of
1.0 gives the same table), and checks every pin against its region and edge
as before. The table holds all 834 signal pins.

The first layout was placed at -31 ps of setup slack at SS and routed at
+28.7 ps, but the floorplan check, run on the routed layout, found
``scan_en`` nets of 64 to 68 loads against the bound of 32, as on 1.0 and
1.1 (67 there). The placement stage builds the tree within the bound. The
setup repair after the clock tree then took out 869 buffers on nets that
case analysis holds constant and merged their loads onto larger buffers.
Those nets carry no timed path in ``func`` (``scan_en`` is held at 0), so
the repair saw nothing against it.

The second layout marked the ``scan_en`` buffers as not to be touched after
the placement stage's repair. Its tree kept its fanout, and every check of
the sign-off command passed except ``electrical``: 12 enable pins at
0.39 ns of slew against the 0.32 ns limit, all on one leaf net, an INVx1
driving 11 loads spread over 120 um. The placement estimate had put that
net's slew a fifth lower than the routed one, and no later repair may mend
a cell it must not touch. A run with a larger slew margin left the net as
it was.

The third layout raises every buffer and inverter of the tree below x4 to
x4 before it is fixed. The placement stage reports::

    place: 724 scan_en buffers kept from later repair, 711 raised to x4

and on the routed layout::

    ok: scan_en reaches 10652 enable pins through a tree of fanout 32 at most

.. list-table:: The three layouts of release 2.0 (flow's own figures after routing)
   :header-rows: 1

   * - Layout
     - Pins
     - ``scan_en`` tree
     - Setup, SS func (ps)
     - Hold, FF func / shift (ps)
     - Largest ``scan_en`` fanout
     - ``electrical``
   * - 1
     - pin placer
     - as repaired
     - +28.7
     - +10.3 (worst)
     - 68
     - not run
   * - 2
     - table of 1.1
     - kept
     - +59.9
     - +8.8 / +6.1
     - 32
     - FAIL, 12 pins at 0.39 ns
   * - 3
     - table of 1.1
     - kept, x4 at least
     - +28.5
     - +6.4 / +8.1
     - 32
     - PASS

The x4 cells cost about 40 um2 of the 8,735.5 um2 of standard cells. The
kept tree also moves the hold repair: the flow's hold slack at FF came out
at +6.4 ps in ``func`` and +8.1 ps in ``shift``.

Placed timing
-------------

The placed report (``make place-report``, SS, scan flops, clock gates, OCV
and uncertainty in, ideal clocks) reads -32 ps on ``core_clk`` with -62 ps
of total negative slack, within 5% of the period, and 54.81% utilization
with 56,394 cells. Early sign-off on the placed layout (``make early``)
passed. The clock tree stage read +35.0 ps and routing +28.5 ps at SS.

Regression
----------

``make regress`` ran every bench run at seeds 13 to 42, and the sustained
window at the reset ``SYNC_INTERVAL`` for ``QUEUE_DEPTH`` + 1 intervals, with
the design built at depths 2, 4 and 8, six jobs at a time::

    regress: 1170 of 1170 runs, 1170 passed, 0 failed

It passed the same at commit 79eb458, four jobs at a time. The sustained
window's events per cycle, drops and bits per packet over the 30 seeds are
the same at every depth, so the throughput does not depend on the queue
depth. At seed 34 the window starts at cycle 1,330 at depth 2 and at 1,074 at
depth 4, because the run before it drains differently, and it then holds
43 sync beats instead of 44 for the same 3,876 cycles and 15,504 packets:

.. list-table:: Rated window of ``workload`` at seeds 13 to 42 (``make regress``)
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Events per cycle
     - Drops
     - Bits per packet
     - Sync beats
   * - 2
     - 4.000
     - 0
     - 23.56 to 23.63
     - 43 to 44
   * - 4
     - 4.000
     - 0
     - 23.56 to 23.63
     - 44
   * - 8
     - 4.000
     - 0
     - 23.56 to 23.63
     - 44

The window at the reset interval of 4096 ran 23,837 cycles with four sync
beats and no drop at depth 2 (seed 13), and passed at every seed and depth.

Sign-off
--------

The sign-off command ran on the third layout with ``--record`` at commit
6e53d77 (the layout scripts of e4cf30e), at the ordinary bars, and
renewed ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 798 s
    PASS  electrical   13 of 13 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 2617 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS wte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS   0.043768 ns, u_lane3.u_port.port_pc[3]$_DFF_P_/QN to u_lane3.u_state.p1_pass$_DFF_P_/D
    hold/shift/FF   0.00673 ns
    slew/func/SS    0 pins over; worst hold6528/Y 0.2593 ns (at most 0.32)
    drop/VDD        1.2041 % (at most 2), 8.43 mV at u_lane0.u_state.u_sram_hi.u_macro
    total           91.4 mW on the run test=workload,seed=1, mode func, corner TT

.. list-table:: Release 1.1 against release 2.0 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.1 (run 011)
     - 2.0 (this run)
   * - synthesized cells
     - 49,219
     - 51,518
   * - placed cells
     - 59,018
     - 60,817
   * - standard-cell area (um2)
     - 8,923
     - 8,735.5
   * - setup, SS func (ps)
     - +52.7
     - +43.8
   * - hold, worst (ps)
     - +6.2 (shift, FF)
     - +6.7 (shift, FF)
   * - utilization, routed
     - 57.6%
     - 56.6%
   * - power at TT, estimate (mW)
     - 91.0
     - 91.4
   * - IR drop VDD, estimate
     - 1.20%
     - 1.20%

The flow's synthesis gives 51,518 cells, ten fewer than the depth trial of
the same RTL, which set the depth from the environment.

Own checks and hand-off
-----------------------

Every own check passed on the routed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - 16 chains, longest 706 flops, every bit back after its chain's length
   * - ``xprop``
     - 9,400 samples after reset, 0 unknown
   * - ``check-floorplan-routed``
     - ``scan_en`` fanout 32 at most over 10,652 enable pins
   * - ``check-clocks``
     - insertion at most 267.8 ps (``scan_clk``, SS), 241.0 ps for
       ``core_clk``; skew at most 55.1 ps
   * - ``hold-report``
     - 4,406 cells, 310.8 um2, 3.56% of the standard-cell area
   * - ``slvt-share``
     - 805 of 60,817 cells, 1.32%
   * - ``utilization``
     - 56.61% routed, aspect 1.6

``make handoff`` wrote the 20 hand-off files, and ``make handoff-sta``
timed both modes at every corner with the hand-off constraints and the
project's own, with 0 differing endpoints::

    mode   corner  setup project  setup handoff   hold project   hold handoff  differing
    func   ss             38.834         38.834         25.168         25.168          0
    func   ff            289.834        289.834          8.095          8.095          0
    shift  ff           4713.969       4713.969          6.445          6.445          0

``make abstract-compare`` read the abstract LEF of 2.0 against the one that
release 1.1 hands off (rebuilt from tag ``v1.1``), comparing size, pins,
their directions and uses, shapes and layers, and the obstructions by layer::

    abstract: wte 184.032 x 115.02 um, 836 pins, 868 pin shapes on M4 M5 M7, obstructions on 11 layers
    abstract: PASS, the same as build/eco1/handoff/wte.lef (tag v1.1)

Chip integration sees the same abstract in 2.0 as in 1.1.

Not run: the first two layouts' sign-off runs were not kept, so their
figures above are the flow's and those of the failing check. DRC ran on the
sign-off command's sample of 46 of 228 windows. Gate-level timing
simulation is not run.
