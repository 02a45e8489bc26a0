Run 025: two faults of 2.4, the mended RTL laid out again
==========================================================

Two faults of the 2.4 RTL broke rules of the specification, and both were
present since 1.0. Neither corrupts a decoded packet.

- The event taken in the first core cycle after a core reset was lost
  without a count. The port raises ``smN_ev_ready`` with the synchronized
  reset and takes ``ev_valid & capturing`` in that cycle, while the capture
  state was reset to 0 and set again only at the end of that cycle. The
  event made no packet, no drop and no marker count, and ``SMn_EVENTS`` came
  out one short after every reset.
- A full packet of an event refused for want of queue room was counted in
  the next overflow marker. The marker exclusion required the queue's space
  limit not to be met, and a full packet that meets the space limit always
  meets the refusal limit as well, so it counted as a marked drop and, with
  no marker waiting, started one.

The capture state now takes ``ENABLE`` as its reset value, so the port
takes and counts the event of the first cycle like every later one, and
``STATUS.CAPTURING`` is masked with the core reset so that it still reads 0
during the reset. The marker exclusion now covers every full packet refused
at admission, whether it met the FIFO or the queue limit (commit 2d91b23).
Drops while the link is down stay marked. No other user of the capture
state sees the first cycle: the event ports and ``STATUS`` are its only
readers.

Tests
-----

The bench's ``reset_core`` run goes on into ``reset_core_first`` and
``overflow`` into ``refused_full`` (testbench, commit 07a126f), because the
sign-off command takes at most twelve bench runs. Both also run alone. The
reference model counts the lost packets that a marker may count, and every
run bounds the markers by it. On the 2.4 RTL, with the new bench, seeds 13
and 14, the same at 1.0 and 0.909 ns::

    depth 2  reset_core_first: BENCH FAIL core reset 1 of 3 cycles: SM0_EVENTS 221, the port took 222 events from the first cycle after the reset (cycle 950)
    depth 2  refused_full:     BENCH FAIL refused full packets, round 1: SM3 overflow markers carry 41 drops, but 18 delta packets were dropped beside 30 refused full packets (cycle 1230)
    depth 8  reset_core_first: BENCH FAIL core reset 1 of 3 cycles: SM0_EVENTS 221, the port took 222 events from the first cycle after the reset (cycle 970)
    depth 8  refused_full:     BENCH FAIL refused full packets, round 1: SM3 overflow markers carry 12 drops, but 5 delta packets were dropped beside 13 refused full packets (cycle 1256)

At depth 4 both fail as well. The sign-off runs of ``design.json`` on the
2.4 RTL at depth 2 fail in the same way (``reset_core`` seed 2: SM0_EVENTS
221 for 222 taken; ``overflow`` seed 5: SM0 markers count 1,841, but at
most 281 lost packets were not refused full packets), and so do
``workload``, ``stalls``, ``flush``, ``filter``, ``axil``, ``reset_cfg`` and
``window4096`` at seed 13, on the marker bound. On the mended RTL both tests
pass at depths 2, 4 and 8 and at both periods, and ``make regress`` passed
2,340 of 2,340 runs (seeds 13 to 42, depths 2, 4 and 8, 1.0 and 0.909 ns).
The sign-off bench passed at both grades (18 of 18 items each).

Layout
------

The mended RTL went through the 2.4 flow unchanged, from synthesis to GDS,
in 2.4's outline, pins, macro places and power grid, on six threads in about
five minutes. Synthesis gave 51,119 cells against 51,319 with the same 10,683
flip-flops. Every placement step ran again, so the layout is new: of 59,146
standard cells (59,397 in 2.4), 3,366 have names that 2.4 does not have, and
only 1,181 keep their master and place, among them all 1,157 spare cells.
The spare islands stand exactly where they stood in 2.4. The flow's own last
figures were +64.9 ps setup (SS, fast grade) and +6.6 ps hold (FF, shift),
with 0 router, wiring and antenna violations.

Sign-off of this layout at commit 07a126f, ``signoff run --record`` with
both configurations, five threads each, side by side, gave::

    SIGNOFF PASS wte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wte_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the records were renewed from it (commit 9302019). Coverage is 98.7% of
lines and 95.0% of branches, and 96.7% of the drawn mutants (95.0% in
control logic) are killed, with the same two survivors as in 1.1 to 2.4.
Figures against 2.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.4 (run 024)
     - 2.4.1 (this run)
   * - setup, worst (func, SS), mission grade
     - +127.7 ps
     - +159.5 ps
   * - setup, worst (func, SS), fast grade
     - +36.7 ps
     - +68.5 ps
   * - hold, worst
     - +7.1 ps (shift, FF), +9.5 ps (func, FF)
     - +6.8 ps (shift, FF), +9.8 ps (func, FF)
   * - hold buffers, cross-domain, macro pins, port inputs, scan shift, other
     - 134, 578, 1,111, 100, 277
     - 143, 658, 1,107, 70, 172
   * - hold buffers, all
     - 2,200 cells, 175.3 um2, 2.04%
     - 2,150 cells, 174.3 um2, 2.03%
   * - static IR drop, mission and fast grade (estimate)
     - 1.51%, 1.66%
     - 1.20% (8.43 mV), 1.30% (9.11 mV)
   * - power at TT, workload run (estimate)
     - 91.55 mW, 99.27 mW
     - 91.47 mW, 99.20 mW
   * - standard cells, routed
     - 59,397, SLVT 616 (1.04%)
     - 59,146, SLVT 588 (0.99%)
   * - cell area
     - 8,721.6 um2
     - 8,731.5 um2
   * - utilization, routed
     - 56.54% (55.89% without spares)
     - 56.59% (55.94% without spares)
   * - nets
     - 59,906
     - 59,664
   * - wire length
     - 360,831 um
     - 360,085 um
   * - clock insertion, worst; core_clk; skew, worst
     - 264.7 ps; 237.0 ps; 54.2 ps
     - 273.3 ps (scan_clk, SS); 246.7 ps; 57.7 ps (scan_clk, SS)

The IR drop falls back to 2.3's figures. Its worst point is again at a
state macro of lane 0 (8.43 mV on VDD at (42.4, 26.9) um), and the drop at
clock buffers beside lane 1's macro that raised it in 2.4 does not recur in
this placement.
The setup gain is the spread of one placement against another, since the
RTL change is a few gates, none on a critical path: a reset value for the
capture state, a mask on its ``STATUS`` bit and one term less in each
queue's marker count. The worst hold stays on a scan-shift path at
FF. ``make spares-check`` and ``spares-stages`` pass on every stage: 89
islands, 1,157 cells, 2,136 inputs tied low, 1,068 outputs open. Reach from
a standard cell to the nearest island: lane channels 8.5 to 8.7 um, FIFO
channel 10.4 um, the rest 12.16 um (the port buffer ``output3784`` beside
the FIFO's upper macro), and 9.29 um 5 um or more from the macros. ``make
abstract-compare`` against the 2.4 abstract, rebuilt from tag ``v2.4``
(whose routed DEF came out byte for byte as before, f8c8cd3a...): PASS, the
same.

DRC windows
-----------

The recording run judged the default draw on the GDS that the flow wrote at
03:40, and ``signoff run signoff/wte.toml --only drc --seed N`` judged seeds
1 to 8 on the same file, two threads each. The release run writes the same
records apart from time stamps (run 026). ``make drc-windows``::

    drc_windows: PASS 9 runs with 0 violations
    172 of 228 windows judged, 56 never judged

New windows by run: default 46, seeds 1 to 8: 35, 21, 20, 18, 8, 11, 9, 4.
Never judged: 26 over the state macros, 11 over the FIFO macros, 5 on the
top edge, 5 on the bottom edge, 1 on the left edge, 3 corners and 5 in the
core. Sampling stopped there, while seeds still added windows. Every judged
run had 0 violations beside 22,158 to 24,063 markers in the rules that stock
blocks break too, which the command does not judge.
