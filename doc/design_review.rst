Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each finding below shows a case that failed on the
plan, how the specification answers it, and the bench run or layout run that
covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An event could send up to three packets (atoms, address, mask) while a
       queue drains one per cycle, so 64 warps returning on consecutive
       cycles with pending atoms overflow a 4-entry queue.
     - serious
     - An event sends at most one packet, with atoms, address delta and mask
       delta as optional fields (at most 160 bits).
     - ``atoms``: every event flushes atoms at full rate on all SMs, zero
       drops
   * - R2
     - A drop cleared the SM's whole synced vector. The 64 full packets that
       follow exceed the link margin, the queue drops again, and about 79% of
       packets are lost while the load lasts.
     - serious
     - Resync per warp. A drop clears only its warp's synced bit and kills
       that warp's later packets already computed against the lost one.
     - ``overflow``, ``reset_core``: a window with zero drops after each
   * - R3
     - A reset left a packet head in the offered beat whose tail was lost,
       and a sync marker at an arbitrary bit offset could not be found.
     - serious
     - The sync marker is a whole beat with TLAST, written after padding,
       first after every reset and capture start. A trace reset empties the
       core side too.
     - ``reset_core``, ``reset_trace``: decoded stream across each reset
   * - R4
     - A warp stayed synced across a capture stop, a cfg reset or a filter
       gap, and its next packet was a delta against history the decoder
       lacks.
     - serious
     - A filtered event sends its warp's pending atoms and clears its synced
       bit. Every capture start clears the synced vectors.
     - ``filter``, ``reset_cfg``
   * - R5
     - The flush walk used only idle cycles, which a full-rate load never
       leaves, so software waiting for the flush hung.
     - serious
     - A flush stops the capture, and the walk then owns every read slot.
     - ``flush``: flush while all four SMs send
   * - R6
     - Never-written state words were used as data, giving phantom history
       and X on ``m_axis_tvalid`` in four-state simulation.
     - serious
     - A word read for an unsynced warp is treated as empty, and the walk
       skips unsynced warps.
     - four-state check of the RTL from unknown memories (``make xprop``),
       ``flush_reset``: flush after a reset with half the warps active
   * - R7
     - The age vectors rotated on the current time, so an event just after a
       half-range boundary sent a delta of 2^20 + 1 as 1.
     - minor
     - Rotate on the timestamp that travels down the pipeline.
     - ``ages``: events around a half-range boundary, deltas of 2^20 - 1 to
       2^20 + 1
   * - R8
     - The two FIFO macros stacked along the 109 um edge need about 70 um
       against 54 um, and do not fit above lane 3's state pair.
     - serious
     - The FIFO macros are a face-to-face pair in the upper-right corner,
       with the stream registers on the right edge below them.
     - floorplan check in CI (``make check-floorplan``), layout picture
   * - R9
     - The core clock's insertion had no budget, and a gate level below the
       leaves with the derate came near 340 ps against 350 ps.
     - serious
     - An insertion budget of 290 ps before derate by segment, SLVT clock
       buffers, and clock gates in place of a tree level.
     - ``make check-clocks`` at every corner on the routed layout
   * - R10
     - Hold buffers on port inputs were not counted, and cfg to core
       endpoints need about 50 ps each.
     - minor
     - Five classes in the hold-buffer report, and one core-side copy of the
       cfg settings.
     - ``make hold-report`` on the routed layout
   * - R11
     - 174 by 109 um was the core at 54%, not the die, and the module sizes
       were summed wrongly.
     - minor
     - The core is sized at 54% and the margins are added.
     - ``make utilization`` and the floorplan check on the routed layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After one drop, the overflow marker took every freed queue slot, so an
       SM at one packet per cycle kept dropping and sent only markers.
     - serious
     - After a drop, packets are dropped and counted until two entries are
       free. The marker is then written together with the arriving packet.
     - ``overflow``: one SM at one packet per cycle after a short stall
   * - S2
     - Full packets of about 112 bits sustained the overload. A capture
       started at rated load settled at about 70% drops.
     - serious
     - Full packets are admitted only while the output FIFO is below half
       full, so synced warps keep their bandwidth. The suggested extra
       condition of an empty queue was tried in simulation and left some
       warps unsynced for good at one packet per cycle, so it was dropped.
     - ``overflow``: capture started at rated load reaches zero drops
   * - S3
     - A synced warp that aged out sent a full packet and discarded its
       pending atoms.
     - serious
     - A full packet of a synced warp carries its pending atoms (type 0x3).
     - ``atoms``: ageing with pending atoms
   * - S4
     - The flush walk produced more bits per cycle than the root writes and
       overran the queues, losing the atoms it was meant to save.
     - serious
     - The walk issues a read only when the queue has room for that packet
       and for every walk packet in flight, and the done bit follows the
       last beat.
     - ``flush``: 15 atoms (the most that can wait) in every warp, TREADY
       low
   * - S5
     - A core reset cleared the write pointer, changing several Gray bits at
       once, so the trace side could read a stale entry. A short reset could
       also be missed between two trace edges.
     - serious
     - A four-phase handshake with a request whose reset value is active.
       Neither pointer moves while the other side can sample it.
     - ``reset_core``, ``reset_trace``: no stale beat, next beat a sync beat
   * - S6
     - An SM idle for a whole timestamp range kept its age vectors, and a
       warp's next delta aliased by 2^20.
     - serious
     - The timestamp travels down the pipeline every cycle, and the vectors
       rotate on each change of its top bit, outside the encoder's clock
       gate.
     - ``ages``: an SM idle for a whole timestamp range

Review of release 1.1
---------------------

The plan for the drop flags of release 1.1, a functional ECO on the routed
1.0 layout, was reviewed against the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An ECO configuration of another name that includes the 1.0 limits is
       bound by no locked limits file of its own name. One named ``wte``
       would share the 1.0 run's folder, which every run empties, and its
       pending keys.
     - serious
     - The ECO's configuration ``signoff/wte_eco1.toml`` includes the locked
       ``signoff/wte_eco1.limits.toml``, which includes the 1.0 limits.
     - sign-off ``lock`` item ``limits`` on ``wte_eco1``, runs 010 and 011.
       ``make signoff`` and ``make release`` run the two configurations in
       their own folders.
   * - E2
     - Copying the read cone of a fresh synthesis into the 1.0 database
       replaces the whole cone of read data bits 7:4 (13 counters, holding
       registers and fields), far beyond 70 cells. Each OR tree also adds a
       sink to 48 counter nets, so 192 nets or more are rerouted.
     - serious
     - A gate-level patch written by hand (``flow/eco1.tcl``): per SM an
       AND tree over the counter's inverted outputs, a NAND and an AO21 into
       the read data's D input, and one STATUS select. 72 gates, none
       removed, 280 nets changed. The goals were set from that count before
       the first run.
     - sign-off ``equiv`` against the patched RTL's synthesis, ``frozen``
       and ``goals``: 72 cells added, 0 removed, 0 moved, 286 nets rerouted,
       runs 010 and 011
   * - E3
     - The ``[frozen]`` placement item fails on any removed start cell, and
       the plan removed dead gates with no ``except`` entry.
     - serious
     - The patch removes no cell. Fillers give way only around the new
       gates, and the sign-off command does not count them.
     - sign-off ``frozen`` (placement), runs 010 and 011

Review of release 2.0
---------------------

The plan for release 2.0, the rated load with every event a packet, was
reviewed against the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ``workload`` run's sustained window lasted 4,000 cycles and ended
       before the first periodic sync beat, and drove 16 warps per SM, so
       the throughput figures passed on 1.1 and would pass on any design
       whose root never idles in that window.
     - serious
     - The window drives all 64 warps per SM, one indirect event per SM per
       cycle at 22 to 24 bits, at ``SYNC_INTERVAL`` 64 (the smallest that
       the specification states for the rated load), and holds at least
       eight sync beats. The bench prints ``FIGURE window_sync_beats`` and
       fails on any drop in the window.
     - ``workload`` with the goal ``bench_window_sync_beats``, run 013. The
       same window drops packets on 1.1 at depths 2, 4 and 8, run 012.
   * - G2
     - Only ``QUEUE_DEPTH`` - 1 entries absorb root idle cycles, because the
       head entry is always occupied at this load, and a sync beat idled the
       root three cycles. A node that takes two entries per queue per cycle
       still drops at depth 2 and lengthens a late path into the queues'
       ready.
     - serious
     - Short packets join the last entry behind the head, decided from the
       queue's count. The root takes a group in the sync beat's cycle and
       finds the interval at the beat that reaches it. The specification
       derives the longest stall (six cycles) and shows that one entry of
       six packets covers it at depth 2 (Packing tree).
     - project regression ``make regress``: the window at the reset
       interval for ``QUEUE_DEPTH`` + 1 intervals at depths 2, 4 and 8,
       run 013
   * - G3
     - The fix costs about 4,000 to 5,000 cells at the frozen outline, which
       1.0 filled to 53.9%, so 2.0 would miss the utilization target.
     - serious
     - ``QUEUE_DEPTH`` is set again to 2, whose synthesis (51,528 cells)
       comes nearest 50,000 and fills the outline to 53.28% at the
       floorplan.
     - synthesis at depths 2 to 5 and the floorplan check, runs 013 and 014
   * - G4
     - The bench drove 16 warps per SM while its resync bound counted 256
       full packets, so the bound was four times loose. With all 64 warps at
       the bench's timestamp step, packets averaged about 26 bits, outside
       the envelope.
     - serious
     - The ``overflow`` run's bounds follow from the warps it drives and
       from the FIFO draining below 64 beats, and it requires no drop in the
       10,000 cycles after. The rated window raises the timestamp step to
       keep packets at 22 to 24 bits. Every run also runs at 30 seeds
       beyond sign-off's.
     - ``overflow``; ``make regress``, run 013
   * - G5
     - CI and ``make signoff`` built the ECO by applying patches to ``rtl/``
       and ``tb/`` and checked 1.0's routed DEF by hash, so any change of
       the RTL or the bench broke them.
     - serious
     - ``DROPPED`` moved into the RTL, model and bench in the landing of the
       fix, and the ECO's configuration, patches and targets left CI and
       ``make signoff`` then. Releases 1.0 and 1.1 are rebuilt from their
       tags, and the locked ECO limits file stays.
     - CI at each landing; ``make signoff`` judges ``wte`` alone, run 014

Findings during implementation
------------------------------

These changed the specification after the two reviews, and each change was
worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The atoms of a filtered event or of the flush walk went out in an atom
       packet even when the warp was no longer recent, so their timestamp
       delta could alias by 2^20.
     - serious
     - Such atoms leave in a full packet with atoms that carries the stored
       address and mask.
     - ``ages``: both cases beside a recent warp
   * - I2
     - The second review's fix (full packets only into an empty queue) never
       admitted some warps, because a queue that receives one packet per
       cycle never drains.
     - serious
     - The empty-queue condition was dropped.
     - ``overflow``, run record on the resync at rated load
   * - I3
     - A marker for every refused full packet cost as much of the link as a
       delta, and refused packets of full bursts stalled the root, so synced
       warps lost deltas and the resync fed itself (3,660 deltas lost, no
       end within 5,600 cycles).
     - serious
     - A refused full packet sends no marker, and a full packet never takes
       a queue's last free entry. Drops stop 1,277 cycles after a capture
       start at rated load.
     - ``overflow``: bound derived from the link's margin, exact refusal case
   * - I4
     - A stale drop cleared its warp's synced bit again, so a warp that sends
       every cycle alternated full and stale packets for as long as it sent.
     - serious
     - A stale drop counts but leaves the synced bit alone.
     - ``overflow``: one SM at one packet per cycle after a short stall
   * - I5
     - A periodic sync beat trailed the interval by up to seven beats,
       because the root could take a group in the cycle that reached it.
     - minor
     - The root takes nothing in that cycle, and the bound is derived as
       ``SYNC_INTERVAL`` + 6 beats.
     - ``stalls``: ``SYNC_INTERVAL`` of 16

   * - I6
     - The scan-shift check passed on a chain table and netlist written from
       an earlier build of the layout, so its chain lengths were not the
       final layout's.
     - minor
     - The check was repeated on the final layout, and the release build
       makes every file it reads from an empty folder.
     - ``make scan-shift``, runs 007 and 009
   * - I7
     - The routed DEF had no make rule, so ``make signoff`` and
       ``make release`` stopped at once in a new checkout.
     - serious
     - The DEF and netlist are made with the routed database.
     - ``make release`` from a clean checkout, run 009
   * - I8
     - In shift mode the hand-off constraints refer to registers behind
       clock gates that ``scan_en`` holds open, which OpenSTA does not clock,
       so it drops those port budgets with only a warning.
     - minor
     - Fixed in the release 1.1 hand-off (H1 below). Before that it was
       stated in the integration notes.
     - run 008, ``make handoff-sta``
   * - I9
     - The equivalence fault check counted a run that ended undecided as a
       caught fault.
     - minor
     - It passes only on a found difference.
     - ``make lec-fault``

Findings in reading release 1.0
-------------------------------

These were found in the hand-off and sign-off records of release 1.0 and are
fixed or explained in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The shift-mode hand-off constraints name reference registers behind
       clock gates, and OpenSTA passes no clock through a gate held open by
       ``scan_en``, so it drops those port budgets with a warning.
     - serious
     - The shift files hold ``scan_en`` on the ``SE`` pins of the scan
       flip-flops and clock gates, not at the port, and the constraints are
       resolved by OpenSTA itself.
     - ``make handoff-sta``: no unconstrained endpoint and equal slack at
       every endpoint, both modes, every corner, run 010
   * - H2
     - The timing views carry no exceptions, so the raw reset inputs keep a
       single-cycle setup and a hold check that the constraints remove.
     - minor
     - The functional views are written with a false path from each raw
       reset.
     - the view check of ``make handoff`` and its case ``reset_arcs``,
       run 010
   * - H3
     - DRC was judged on 165 of the 228 windows.
     - minor
     - The DRC check alone ran with further seeds on the 1.1 GDS. The
       sample is not uniform, so 193 of the 228 windows were judged, and the
       35 never drawn stay listed as unjudged.
     - run 010
   * - H4
     - The layout tool's timer and sign-off's differ by 10 to 15 ps of
       setup at TT and FF on the ``sm0_ev_ready`` output path.
     - minor
     - Traced: the layout tool takes the reference register's clock on the
       capture side (early, with common-path credit), sign-off on the launch
       side (late). The integration notes state it for the chip's timer.
     - run 010

Review of release 2.1
---------------------

The plan for release 2.1, the scan chains ordered along the clock tree to
recover the scan-shift hold cells, was reviewed against the requirements,
the 2.0 flow and its run records in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Ordering by clock arrival ignores the derate on the unshared clock
       path. Two sibling leaves at equal arrival lose about 3 ps at FF, so
       a hop of 15 ps falls below the 12 ps margin and still takes a cell.
       A tenth of 2,346 cells is not supported.
     - serious
     - The chain order stage picks hops by the flow's FF hold slack with
       the common-path credit, from arrivals, credits and a fitted offset
       for each launching flip-flop. The trace on 2.0 gives each scan hop's
       last common clock pin and derate loss, and derives the expected
       count (284 hops at the best cut) from the leaf crossings and port
       hops.
     - trace table, run 015; hold report by class on the 2.1 layout,
       run 016
   * - A2
     - The scan input hangs on ``QN``, which also drives the functional
       loads, so a longer hop slows a 1 GHz path, and setup repair then adds
       buffers on scan nets.
     - serious
     - A hop longer than 5 um is taken only where the launching flip-flop
       keeps 30 ps of SS ``func`` setup slack at 1 ps per micron, and an
       expected cell weighs as much as 20 um of hop. The flow reports SS
       ``func`` WNS and TNS after the reconnection and before repair, and
       every cell that setup repair adds on a scan net.
     - flow report of the clock tree stage; sign-off slack and wire
       length, run 016
   * - A3
     - A chain run strictly from later to earlier flip-flops starts at its
       latest one, so each ``scan_in`` hop needs two or three more cells.
     - minor
     - The start and end parts of each chain are chosen with the port hops'
       own fitted slack, and the flow and the hold report list the port hops
       on lines of their own.
     - flow report of the chain order stage; hold report, run 016
   * - A4
     - Reusing the placement stitching after port buffering would destroy
       the ``scan_out`` buffer and strand the ``scan_in`` buffer.
     - minor
     - The new stage reconnects only flip-flop to flip-flop scan inputs.
       Each chain keeps the net its ``scan_in`` buffer drives and its
       ``scan_out`` buffer, whose input moves to the new last flip-flop.
     - scan shift simulation and the floorplan check of chains and ports
       on the routed layout, run 016
   * - A5
     - A lockup latch fails the floorplan check and the chain walks.
     - minor
     - No lockup latch: every chain stays in one domain, as the stage
       checks before it reorders.
     - floorplan check on the 2.1 layout, run 016

The plan for release 2.2, the trace crossing checked at every phase of
trace_clk against core_clk, rests on one finding against the 2.1 testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The bench fixes trace_clk at exactly 1.25 core periods from one start
       offset, so the asynchronous crossing sees four phases only. At a core
       period of 0.991 ns with the same ratio the 2.1 RTL fails ``stalls``
       seed 6 with misdecoded packets, and at 0.909 ns ``ages`` 11,
       ``reset_trace`` 3 and ``reset_cfg`` 4 fail as well, one with a packet
       lost and no drop counted.
     - serious
     - Each failing run was traced to a state macro read that the macro
       model returned unknown: its collision rule compared edge times in
       whole ns, so two edges one core period apart counted as one. The
       models compare exact times, and the RTL is unchanged. trace_clk
       drifts 0.25 ps a cycle from a seeded phase, so every run visits every
       1 ps offset from core_clk and fails if it does not, and the
       regression runs every run at 1.0 and 0.909 ns.
     - the five failing runs and their trace, run 018; the wrapper test's
       checks of edges less than 1 ns apart (``make wrappers-fault``);
       phase coverage in every run (``make bench-phase-cases``);
       ``make regress``, 2,340 of 2,340 runs, run 018

Review of release 2.3
---------------------

The plan for release 2.3, one layout signed off at the mission grade and at a
1.1 GHz grade (core_clk 909 ps, cfg_clk 1,818 ps, trace_clk 1,136 ps), was
reviewed against the requirements, the sign-off command's documentation and
the 2.1 constraints, bench and records. Its four findings are numbered T1 to
T4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A fast configuration that includes the mission's limits fails the
       lock, which wants the limits file of the configuration's own name.
       Even with the lock passing, the mission's periods are only the
       longest allowed, so a fast run whose grade fell back to the mission's
       clocks would still pass.
     - serious
     - The fast configuration includes its own limits, which include the
       mission's and add goals on the three functional periods (at most
       0.9091, 1.8182 and 1.1364 ns) and on the crossing bound (0.8 ns).
       The constraints take the grade from one variable that each
       configuration sets.
     - the lock and goals of ``signoff/wte_fast.toml`` in every sign-off
       run; the fast configuration set to the mission grade fails its three
       period goals, run 021
   * - T2
     - The power check runs the workload at the SDC's period within 1%.
       With the mission's design file the bench runs at 1.0 ns against a
       909 ps SDC, so power and IR drop fail at the fast grade.
     - serious
     - The fast configuration names its own design file with the fast
       clocks, so the bench, gate simulation, workload and power run at the
       fast periods.
     - bench, gate simulation, power and IR drop of
       ``signoff/wte_fast.toml`` at 909 ps; the twelve sign-off runs pass at
       0.909 ns with the figures of 1.0 ns, runs 020 to 022
   * - T3
     - A 0.9 ns bound on the Gray pointers, set with
       ``-ignore_clock_latency``, leaves no room for the spread of the
       launch and capture clocks (up to 80 ps) or for 30 ps of jitter, so
       pointer bits could arrive more than one fast core period apart while
       every constraint passes.
     - minor
     - The pointers, reset indications, last flags and raw resets take one
       bound of 0.8 ns (909 - 80 - 30) at both grades, with the reason in
       the constraints.
     - sign-off slack of the synchronizer first stages at both grades, and
       the worst path to each bound, runs 020 and 021
   * - T4
     - The budget counted only the core clock's loss of 91 ps. Trace paths
       lose 114 ps and cfg paths 182 ps with absolute port budgets, and the
       2:1 paths get one core period with cfg's uncertainty (about 720 ps),
       so a cfg path with 100 ps at the mission grade would miss by 80 ps.
     - minor
     - The plan states each clock's loss, and the first step lists failing
       endpoints by path group against it.
     - the 2.2 layout timed at the fast grade by path group, run 020

Review of release 2.4
---------------------

The plan for release 2.4, the 2.3 design with spare cells in its base layers
for a later metal-only change, was reviewed against the requirements, the
sign-off command's documentation and the 2.3 flow, settings, floorplan and
records, for faults in ordinary operation, at mode changes (scan shift, both
grades, the later ECO) and against the budgets. Its five findings are
numbered B1 to B5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A spare register with its clock pin tied low is an unclocked
       register. The timer lists it in both modes, at every corner and both
       grades, and the sign-off command's constrained check fails on it, as
       do the early check and the hand-off timing.
     - serious
     - Each spare register's clock joins the root mux output of its
       island's domain before the tree is built, and the tree builder
       balances it as a sink. D, SI and SE stay tied.
     - the early check on the placed database with spares; ``constrained``,
       ``clocks`` and ``slack`` at the release bars at both grades; the
       hand-off timing; ``make spares-stages`` (every spare register on a
       leaf of its domain's tree with no clock gate), runs 023 and 024
   * - B2
     - A lattice over the core less the macros leaves out the channels
       between the macros, where each lane's state stage and the FIFO
       control sit: a cell in the middle of lane 0's channel is at least
       16 um from any allowed site. The allowed area is about 12,700 um2,
       not the core less the macros, so 40 islands was too many for a 20 um
       lattice.
     - serious
     - Each lane channel and the FIFO channel have a lattice of their own,
       and the count follows from the allowed area: 71 islands outside the
       channels, 4 in each lane channel and 2 in the FIFO channel.
     - ``make spares-check``: the largest distance to an island by region,
       runs 023 and 024
   * - B3
     - An x1 gate inserted with 20 um of wire each way costs about 65 ps at
       SS, and the xp cells are barred, while 2.3 signs off at +42.6 ps at
       the fast grade, so an ECO on any fast-grade path with less slack
       would fail.
     - serious
     - A pitch of about 14 um. The record gives the SS cost of a spare
       NAND2 inserted at the largest reach measured, at the fast grade, and
       lists the endpoints whose slack is below it. A change on them
       rewires or replaces a gate, or is signed off at the mission grade
       alone.
     - ``make eco-cost`` on the routed database with the sign-off
       extraction, runs 023 and 024; the rule in the integration notes
   * - B4
     - The kit has no scan register with a reset. SDFHx1 has none, and the
       set/reset register has no scan pins, is barred, and fails the
       floorplan check as not a scan register.
     - minor
     - The spare register is SDFHx1, and a register added by an ECO takes
       its synchronous reset through a NAND2 or NOR2 of its island.
     - the placed floorplan check on the spare layout (89 spare
       registers, all scan registers, outside the chains), runs 023 and 024
   * - B5
     - The nearest chain to a spare register can belong to another domain,
       for a core register near the left edge a cfg chain. Spliced there,
       the chain mixes domains, which the floorplan check fails, and shift
       has no lockup latch to make it safe.
     - minor
     - A used spare register joins the nearest chain of its own domain, and
       the change's record gives the new hops' FF hold slack in shift.
     - the rule in the integration notes; the floorplan check's mixed-domain
       and spare-in-chain cases (``make check-floorplan-cases``). No change
       has used a spare yet, so no splice has been simulated.
