The trace crossing at other clock phases
========================================

The testbench of 2.1 runs trace_clk at exactly 1.25 core periods from one
start offset, so at the mission's 1.0 ns the crossing only ever sees four
phases of trace_clk against core_clk. Run at other core periods with the same
ratio (``+period_ns``), the 2.1 RTL failed its own testbench. The binary that
the sign-off command's bench item built for run 017 reproduces every failing
run named in the specification (section Release 2.2), with the same
simulator seed:

.. list-table:: 2.1 RTL and testbench, bench binary of run 017
   :header-rows: 1

   * - Core period (ns)
     - Failing runs
     - First failure
   * - 0.991
     - ``stalls`` seed 6 (7 errors)
     - SM0 warp 0: packet [type d ...] with no event left to explain it
   * - 0.909
     - ``stalls`` 6 (230 errors), ``ages`` 11 (5), ``reset_trace`` 3 (35),
       ``reset_cfg`` 4 (156)
     - misdecoded delta packets, and in ``ages`` a full packet that no sent
       event explains, a packet lost with ``SM0_DROPS`` at 0
   * - 1.0
     - none
     -

The rest of the specification's table holds with the same binary: ``stalls``
6 fails at 0.80, 0.85, 0.90, 0.92, 0.93, 0.94, 0.96, 0.97 and 0.98 ns and
passes at 0.95, 0.990, 0.992 to 1.005 ns in 1 ps steps, 1.05, 1.1 and 1.2 ns,
and ``ages`` 11 fails at 0.85, 0.92 and 0.97 ns. At 0.95 ns ``reset_trace`` 3
and ``reset_cfg`` 4 fail as well.

Cause
-----

The fault is in the macro simulation models, not in the design and not in
the testbench. Both models return X for a read and a write of one address on
coinciding edges. They decided "coinciding" by comparing ``$time``, which in
a module with a 1 ns time unit is rounded to whole ns. The state macros have
both clocks on core_clk, and at a core period below 1 ns two edges one
period apart can round to the same ns (at 0.909 ns about one pair in
eleven). A write then marked the next read of the word read on the previous
edge as unknown, and a read
of the word written on the previous edge came back unknown. The state stage
uses such a read legitimately (an event three cycles behind one of the same
warp reads the word that the earlier event wrote), so the lane built its
next packet from a random state word. At 1.0 ns and above no two edges are
less than 1 ns apart, which is why the bench never showed it. The two-clock
FIFO macros are never exposed: an entry is read more than two trace periods
after its write and written again at least three core periods after its read,
and no probe saw either gap below 2.1 ns, even at a core period of 0.80 ns.

The trace of ``stalls`` seed 6 at 0.991 ns (core edges 992 ps apart in that
bench) shows the chain. Lane 0 wrote warp 1 on the edge at 6,014.496 ns
after reading warp 1 at 6,013.504 ns, both rounding to 6,014 ns, and the
model marked the following read, warp 0 at 6,016.480 ns, as collided. That
read was not forwarded from P3 or P4, and four cycles later the lane queued
a packet built from it. From the probe copy described below, built with
unknown values randomised as the regression builds it::

    XC 6017472 raddr 5 fwd3 0 fwd4 0 p1ev 1 p1walk 0 p1warp 0
    LP 6021440 w0 len 20 full 0 stale 0 admit 1 ... 00000000000000000000d5503f30763fdfcba00d
    BENCH FAIL SM0 warp 0: packet [type d warp 00 ts fdf1a atoms 2:0002 mask_xor d5503f30] with no event left to explain it

(``XC`` is printed at the edge that ends P2 when the state macro's read
data is flagged unknown, here for an event of warp 0 with neither forward
set. ``LP`` is the packet at the lane's queue input.) Each of the five
failing runs starts the same way: the first unknown read that P2 uses falls
in the lane and warp of the first failure, before it.

.. list-table:: First unknown read used against first failure
   :header-rows: 1

   * - Run
     - First unknown read used (lane, warp, ns)
     - First failure (SM, warp, beat)
   * - ``stalls`` 6 at 0.991
     - 0, 0, 6,017.5
     - SM0 warp 0, beat 2,792
   * - ``stalls`` 6 at 0.909
     - 1, 11, 603.3
     - SM1 warp 11, beat 297
   * - ``ages`` 11 at 0.909
     - 0, 6, 478.7
     - SM0 warp 6, lost packet of cycle 866
   * - ``reset_trace`` 3 at 0.909
     - 3, 2, 249.3
     - SM3 warp 2, beat 106
   * - ``reset_cfg`` 4 at 0.909
     - 0, 8, 422.2
     - SM0 warp 8, beat 179

The probe lines come from a copy of the testbench with ``$display``
statements on internal signals, which is not kept in the project. The table
above is from the copy built with the simulator's defaults, which resolve
unknown values otherwise than the sign-off build, so it fails more runs: 15
of the 24 runs at 0.909 and 0.991 ns, and none of the 12 at 1.0 ns. Every one
of the 15 has such a read, and none of the 21 passing runs has one. The five
runs above are among the 15, with the same lane and warp at the first
failure. Built with unknown values randomised, the copy fails the same 15.

Candidates checked
------------------

With the probe copy, the 12 runs at 0.909, 0.991 and 1.0 ns were checked
unit by unit, with the old models and with corrected ones.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Check
     - Found
   * - output FIFO: Gray pointers, read-ahead and skid, last flags
     - every beat accepted on the stream matched against the beats written
       into the FIFO, data and last flag, in order
     - 125,909 beats accepted out of 126,324 written, none out of order or
       changed; the only gaps are the one emptying in each of ``reset_core``
       and ``reset_trace``, and the beats still in the FIFO when a run ends
   * - clear handshake and reset indications
     - ``reset_core``, ``reset_trace``, ``reset_cfg``, ``flush_reset`` at
       every period
     - pass with the corrected models
   * - two-clock FIFO macro model
     - reads flagged unknown in ``u_out_fifo``
     - none in any run, with either model
   * - state macro model
     - reads flagged unknown and used without forwarding
     - the fault above; with corrected models 7,812 reads meet a write of the
       same word on one edge, every one covered by the P4 forward, and none is
       used
   * - packing tree and root under other ``wr_ready`` patterns
     - every beat the root wrote rebuilt from the groups it accepted, with
       pad and sync beats
     - no difference in any run, with either model
   * - stream master
     - the beat stream matched against the FIFO, and the testbench's own
       checks of an offered beat
     - no difference
   * - testbench scoreboard and monitors
     - runs at every period with the corrected models
     - all pass; the monitors' use of the core cycle count at coinciding
       edges is treated with the testbench changes below

The same probe lines on the drifting testbench (below) repeated the checks
over every phase: the 12 runs at seeds 13 to 22, at 1.0 and 0.909 ns, 240
runs, each of which visited every 1 ps offset. All passed. 839,387 beats were
accepted out of 842,185 written, none changed or out of order, with gaps only
at the emptying in ``reset_core`` and ``reset_trace``. The root's beats
matched its groups in every run. 53,366 state reads met a write of the same
word on one edge, all forwarded, no read flagged unknown was used, and the
FIFO macros flagged none.

Fix
---

The models compare ``$realtime``, so only edges at the same simulation time
count as coinciding. The wrapper test gains three checks on edges less than
1 ns apart that round to one whole ns (a state read one edge after its
write, a state read after a write that followed a read, and a FIFO read
0.8 ns after its write). The old models fail all three and are kept as bad
inputs (``make wrappers-fault``). The RTL is unchanged.

The fault does not exist in silicon. It is a property of the simulation
stand-in, and with exact edge times the design never uses a word read on the
edge of its own write: the state stage forwards it (7,812 such reads above,
every one forwarded), and the FIFO reads an entry only behind the
synchronized write pointer and writes it again only behind the synchronized
read pointer, so its macros never saw a collision.

Every phase in the testbench
----------------------------

The testbench now places every edge at an absolute time in ps. trace_clk runs
at 1.25 core periods plus 0.25 ps (or minus, by the seed), from a first edge
drawn from the seed, so each of its four phases against core_clk moves by
1 ps every four trace cycles. Each run checks that its trace rising edges
fell at every 1 ps offset from the last core rising edge and fails otherwise.
At 1.0 ns every run visited all 1,000 offsets within 1,250 to 1,253 core
cycles, and at 0.909 ns all 909 within 1,135 to 1,139, over the sign-off
runs and the regression. The shortest run, ``atoms``, has 2,376 cycles. With
the drift at 0, ``atoms`` visits 4 offsets and fails, and passes every other
check (``make bench-phase-cases``).

Once edges coincide, the testbench's own processes of both clocks can fall
in one time step, and the order in which the simulator runs them could
decide, for example, whether a beat accepted on a trace edge was seen by a drain
finishing on the coinciding core edge, and which core cycle a trace reset was
charged to. The trace-side processes now run on a copy of trace_clk that is
1 ps late wherever it meets a core edge, and ``m_axis_tready`` is driven with
a nonblocking assignment. The design still sees the coinciding edges (offset
0 is visited in every run).

The sign-off command's bench item passes its 12 runs in 4.3 s of simulation,
at the locked throughput goals: 4.0 events per cycle, no drop, 23.60 bits per
packet, 1.0 beat per trace cycle and 44 sync beats in the window (the same
as 2.1). With the 2.1 models the new testbench fails 16 of the 24 runs at
0.909 and 0.991 ns and none at 1.0 ns, and with the corrected models all 36
pass.

``make regress`` ran every run at 30 seeds (13 to 42), at queue depths 2, 4
and 8, at 1.0 and 0.909 ns, in 8 minutes on eight jobs::

    regress: period 1.0 ns: 1170 of 1170 runs, 1170 passed, 0 failed
    regress: period 0.909 ns: 1170 of 1170 runs, 1170 passed, 0 failed
    regress: 2340 of 2340 runs, 2340 passed, 0 failed

At a core period that is not a whole number of ps (0.9095 ns was tried) the
core edges alternate between two spacings, and visiting every offset took
1,676 to 4,466 cycles, so ``flush_reset`` failed its coverage check with 839
of 909 offsets. No period that the project runs is of that kind, and the run
was left as it is.

Released versions
-----------------

The macro models are the same file at every tag, so every release carries
the fault. Each release's own testbench and RTL (1.1 with its ECO patches
applied) ran its 12 runs at 18 core periods from 0.80 to 1.2 ns, with its own
models and with the corrected ones, in three builds: the sign-off command's
bench item, and the simulator with and without unknown values randomised.
The builds resolve the model's unknown word differently (zero in the
simulator, a pattern in the sign-off build), so their counts differ, while
the conclusions do not.

.. list-table:: Runs failing out of 216 per release, sign-off build (simulator builds in parentheses)
   :header-rows: 1

   * - Release
     - Own models
     - Corrected models
   * - 1.0
     - 55 (100, 101)
     - 8 (9, 9)
   * - 1.1
     - 58 (106, 107)
     - 8 (9, 9)
   * - 2.0
     - 48 (100, 101)
     - 0
   * - 2.1
     - 48 (100, 101)
     - 0

Every failure with the own models lies at a core period below 1 ns, and
every one passes with the corrected models, except ``overflow`` seed 5 on 1.0
and 1.1. That run fails at 0.90 to 1.05 ns with "drops in a window that must
have none" and drops 1,769 cycles after the stall, with either model. It is
the rated-load fault of 1.1 that release 2.0 fixed (run 012). At 1.0 ns and
above no run fails on any release with its own models, apart from that one.
2.0 and 2.1 gave the same verdict and first failure in every run. The sign-off
build reproduces the failing runs of the specification at 0.909 and 0.991 ns
exactly, and at 0.95 ns it also fails ``reset_trace`` 3 and ``reset_cfg`` 4.
In the four-state simulator the unknown word spreads instead: on 2.1,
``stalls`` 6 at 0.909 ns fails the packing node's assertion that bits above a
packet's length are zero, and the stream stops inside a packet.

The routed netlist (the 2.1 layout, identical in 2.2) was simulated with
the corrected models and the drifting testbench, in the binary that the
sign-off command built for its gate simulation: all 12 runs from its four
start states (three random and all ones) at 0.909 and 0.991 ns, 96 runs,
pass, each visiting every offset.

Not run: the synthesized netlist below 1 ns, any netlist with the old models
(they are the same models and would show the same fault), and the four-state
simulator beyond that one run.
