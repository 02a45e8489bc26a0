Test plan
=========

The top-level testbench ``wte_tb`` drives the four event ports, the shared
timestamp, the AXI4-Lite slave and the AXI4-Stream ready of one ``wte``. It
decodes every accepted beat and checks the stream against a reference model
that replays the events the bench sent through the encoding rules. The model
and the stream decoder form the package ``wte_ref_pkg`` and are written from
the specification and the interface specification alone.

Checking
--------

Each decoded packet is matched against the next packet that the model
predicts for its warp. Packets of one SM must come in event order. Packets of
different SMs may interleave in any order. The decoder also rebuilds each
warp's address, mask and timestamp from the stream alone and compares them
with the events.

A predicted packet may be missing only where the specification allows a loss.
This is the case when an overflow marker of that SM arrives between the warp's
last packet and the current one, when a reset may have discarded the packet,
or when it is a full packet of an event. Such a packet is refused without a
marker when the output FIFO holds 64 beats or more or its queue is short of
room. The queue's room cannot be seen from the stream, so any full packet of
an event may be missing. The warp's next packet must then be a full packet.
The model clears
the warps eight core cycles ahead of a reset, because events that close to it
may still be in the lanes when it lands. Where no drop may occur, the drop
counters must not move and nothing may be missing.

A full packet for a warp that the model holds synced is an error, with one
exception. After a core or trace reset, a full packet whose event was taken
before ``STATUS.LINK_UP`` was read back as 1 may be followed by a full packet
for the warp's next event. That packet may itself be refused, and the next
event's packet is then full again.

At quiet points the bench drains the stream and reads the counters.
``SMn_EVENTS`` must equal the events taken while the capture ran,
``SMn_PACKETS`` the decoded packets and ``BEATS`` the accepted beats.

``SMn_DROPS`` is held to the packets that the stream lacks. For each gap in a
warp's packets the model counts the events whose packets never arrived before
the warp's next full packet. The first missing packet is always a drop. An
event less than eight core cycles behind a missing packet may still have read
the state that the lost packet wrote, with the warp synced, so it is counted
once with that state and once unsynced. This gives a lowest and a highest
count. The checks per SM are these:

- the sum of the marker counts is at most ``SMn_DROPS``,
- ``SMn_DROPS`` lies between the lowest and the highest count,
- the drops beyond the marker counts are at most the missing full packets,
  since only full packets are refused,
- the marker counts cover every gap whose first missing packet is a delta or
  atom packet,
- the marker counts are at most the missing packets that may have been delta
  or atom packets, or full packets lost while a reset held the link down,
  because no marker counts a refused full packet.

Across a trace reset only events and drops are compared, and the drops only
against the highest count, because packets that a reset discards are lost
but not dropped.

Settings that the lanes use are written while the bench holds its events off.
Events resume in the third core cycle after the write response, the first
cycle in which the specification fixes the outcome.

Registers and memories may start from any value. The bench holds
``m_axis_tready`` low until the first resets have been released, judges the
ready outputs only from the fourth cycle of a reset on, and waits for
``STATUS.LINK_UP`` before it starts. The first beat of a run must be a sync
beat.

Every run also checks the following:

- the sync beat format and the periodic sync interval (at most
  ``SYNC_INTERVAL`` + 6 beats between sync beats, and no sync beat after fewer
  than ``SYNC_INTERVAL`` - 1 beats unless a reset or capture start came in
  the last 3,000 core cycles),
- that an offered beat stays valid and unchanged until it is taken,
- that ``smN_ev_ready`` and the AXI4-Lite ready outputs are low in their
  domain's reset, and that ``smN_ev_ready`` is high outside it,
- that ``m_axis_tvalid`` is low in trace reset and in the first cycle after it,
- in the four-state simulator, that no control output is unknown after reset,
- that a pad nibble is followed only by pads up to the end of its beat,
- the reference model's own encoding of the specification's two packet
  examples, 400 random packets through the encoder and the decoder, and a
  beat with a pad ahead of a packet, which the decoder must reject.

Each run has a watchdog of 400 us of simulated time.

Clocks
------

The bench places every clock edge at an absolute time in ps, derived from
``+period_ns``, so that a core period that is not a whole number of ps
(0.909 ns) keeps its average. cfg_clk toggles on every core rising edge.
trace_clk is asynchronous to both. Its period is 1.25 core periods plus a
drift of 0.25 ps (``+trace_drift_ps``), and its first rising edge and the sign
of the drift are drawn from the run's seed. Each of the four phases that
trace_clk takes against core_clk in five core cycles then moves by 1 ps every
four trace cycles, so a run visits every offset in ps between a core rising
edge and a trace rising edge, exact coincidence included, within about 1,250
core cycles at 1.0 ns (1,136 at 0.909 ns). The drift costs the link 0.02% of
its rate.

At each trace rising edge the bench notes the offset from the last core
rising edge in 1 ps bins over the core period. A run fails when it ends with
a bin not visited, and it prints the measured periods, the drift, the start
phase, the bins visited and the core cycles it took to visit all of them
(``FIGURE phase_bins_visited``, ``FIGURE phase_cover_cycles``). The shortest
run, ``atoms``, still has about 1,000 cycles to spare. With the drift at 0 the
same run visits 4 of 1,000 bins and fails (``make bench-phase-cases``).
At a core period that is not a whole number of ps (0.9095 ns, say) the core
edges alternate between two spacings and covering every bin took up to 4,466
cycles, more than ``flush_reset`` and ``atoms`` last. Both periods that the
project runs are whole ps.

The bench's own trace-side processes (the stream monitor, ``m_axis_tready``
and the waits of the reset and window tasks) run on a copy of trace_clk whose
edge is 1 ps later wherever it falls on a core_clk edge. The design still sees
the coinciding edges, but no bench process of one clock shares a time step
with one of the other, so the order in which the simulator runs them cannot
change the core cycle count, the scoreboard or the stimulus that either side
reads.

Runs
----

Every run takes ``+test=NAME +seed=N``. The seed sets the bench's own random
source, so a run repeats exactly in any simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Sustained window at the rated load with every event a packet. Every
       SM sends one indirect event in every core cycle, spread over all 64
       of its warps, which full packets have synced before the window, so
       every event in it sends a delta packet. ``SYNC_INTERVAL`` is 64, the
       smallest at which the specification holds the rated load, and the
       timestamp advances one tick every 12 core cycles so that packets
       average 22 to 24 bits. The window is long enough for 41 intervals at
       22 bits per packet (3,876 cycles), and the stream between its first
       and last packet must hold at least 40 sync beats. A drop, a lost
       packet or an overflow marker in the window fails the run, and
       ``STATUS`` is read every 250 cycles. An overload window of mask
       changes on every event then checks one beat per trace cycle, with
       drops checked against markers and counters. Prints the throughput
       figures over the window, its sync beats (``window_sync_beats``) and
       the simulated cycles (design review G1). ``+window_interval=N`` and
       ``+window_syncs=N`` set the interval and the sync beats.
   * - ``reset_core``
     - Core reset alone in mid-traffic with ``m_axis_tready`` low. The offered
       beat stays, the next beat is a sync beat, and an event is offered in
       the first cycle after the reset. Zero drops after the resync (design
       review R2, R3).
   * - ``reset_core_first``
     - Runs at the end of ``reset_core``, and alone with
       ``+test=reset_core_first``. Five core resets of 3 to 12 cycles (the shortest, the longest and
       three drawn from the seed) while every SM offers an indirect event
       with a new target in every core cycle, with ``SYNC_INTERVAL`` at 0.
       ``smN_ev_ready`` must fall and rise at the same delay of at most three
       cycles behind ``core_rst_n``, so that it is low for exactly the length
       of the reset, and each SM must have an event taken in the first cycle
       after it. In resets of 10 cycles or more a ``STATUS`` read is taken
       and answered while ``smN_ev_ready`` is low, and ``CAPTURING`` must
       read 0. Once the link is up ``CAPTURING`` must read 1. After each reset
       the events stop and the stream is drained. ``SMn_EVENTS`` must then
       equal the handshakes that the bench saw at the port since
       ``smN_ev_ready`` rose, ``SMn_PACKETS`` plus ``SMn_DROPS`` must equal
       them as well, because every event sends one packet, and
       ``SMn_PACKETS`` must equal the packets decoded after the reset's sync
       beat.
   * - ``reset_trace``
     - Trace reset alone in mid-traffic with ``m_axis_tready`` low.
       ``m_axis_tvalid`` stays low, the first beat is a sync beat, drops while
       the link is down are counted by markers, and there are zero drops after
       the resync (design review R2, R3). With the stream drained and the
       counters cleared, the trace reset is then held while two warps per SM
       return four times, ten cycles apart. The FIFO is empty and the queues
       are free, so none of these packets is a refusal. ``SMn_DROPS`` and the
       markers' total after the resync must both be exactly 8 per SM. Before
       that, a trace reset is held for the ``STATUS`` reads in the cycle of
       a drop (see Drop flags).
   * - ``reset_cfg``
     - Cfg reset alone in mid-traffic with a read held on the port through
       the reset. Registers return to their reset values, the capture stops,
       counters keep counting, and the next capture start clears every warp
       (design review R4). One ``COUNTER_CLEAR`` is written before the reset,
       and the counters must still match exactly across the reset, so that
       the reset is not taken for a second clear. A ``COUNTER_CLEAR`` after
       the reset must bring every counter to zero.
   * - ``overflow``
     - Capture start at rated load with all 16 warps of every SM unsynced, a
       2 us stall of the stream at full load, and one SM at one packet per
       cycle after a short stall. After each, drops must stop within the
       resync bound below and none may follow for 10,000 cycles, with
       ``STATUS`` read every 1,000 cycles (design review R2, G4). Then the stalled
       FIFO is filled to 68 to 110 beats by returns of synced warps and 8
       warps per SM that never sent are given one event each, four cycles
       apart with the queues empty, so that FIFO room is the only reason to
       refuse them. Each SM's ``SMn_DROPS`` must grow by exactly 8 with no
       marker, and no beat is written but a periodic sync beat. Once the FIFO
       holds fewer than 64 beats, the warps' next events, five cycles apart
       so that no queue is short of room, must all arrive as full packets.
   * - ``refused_full``
     - Runs at the end of ``overflow``, and alone with
       ``+test=refused_full``. Full packets refused for queue room, with ``SYNC_INTERVAL`` at 0 and
       ``m_axis_tready`` high, so that the FIFO stays far below 64 beats.
       After a capture start, warps 0 to 31 of SM3 are synced 12 cycles
       apart. For 64 cycles SM3 then alternates an indirect event of a synced
       warp (a delta packet) and one of an unsynced warp of 32 to 63 (a full
       packet), the delta first in the first round and the full packet first
       in the second. The other SMs meanwhile send an indirect event of an
       unsynced warp in every cycle, so that the root falls behind. Every
       warp sends once in the window, so each packet that the stream lacks is
       one drop, and the model tells the dropped deltas from the refused full
       packets. For every SM the markers' total must equal the dropped delta
       packets and ``SMn_DROPS`` every dropped packet, and SM3 must have had
       a full packet refused. A third round fills the stalled FIFO to about
       120 beats with returns of warps 56 to 63 of every SM. SM3 then sends
       40 deltas of at least 25 nibbles, which cannot share a queue entry,
       among 16 full packets, so that deltas are dropped and marked beside the
       refusals. The same checks apply, and SM3 must have dropped at least
       one packet of each kind.
   * - ``flush``
     - Flush while all four SMs send at full rate, a flush with nothing
       pending, and a capture start written during a walk (design review R5).
       A flush with two atoms pending in each of the 256 warps and the stream
       running, which must set ``FLUSH_DONE`` within 315 core cycles of the
       write response (about 235 at a queue depth of 2, the slowest accepted,
       and a third more for the polling), printed as ``FIGURE flush_cycles``.
       Every warp of every SM with 15 pending atoms and the stream stalled.
       The warps are synced first with the stream running, and their packets
       must arrive, because a full packet would be refused once the FIFO is
       half full. The stalled FIFO is then filled to 110 beats by returns and
       the atoms are built. The walk's 256 packets of at least 40 bits (80
       beats) then cannot fit in the FIFO's remaining room and what the
       queues and the tree hold at a queue depth of 8 (32 entries of 40
       nibbles, a group of 80 nibbles in each node and 191 nibbles in the
       root, 51 beats). ``FLUSH_DONE`` must stay low for 600 cycles. Once the
       stream runs again all 256 walk packets arrive, none is dropped, and
       at most a FIFO's worth of beats follow ``FLUSH_DONE``. Next, a capture
       start is written while a walk of 256 warps with 15 atoms each is held
       up in the same way. ``CTRL`` reads 1 at once. Events
       offered for 300 cycles must be rejected and not counted, ``STATUS``
       must show the flush busy and the capture stopped, and once the stream
       runs all 256 walk packets arrive before the capture starts. Two more
       walks then cover warps with pending atoms that are no longer recent.
       Their walk packets are full packets with atoms of at least 29
       nibbles, so no two of them share a queue entry. The stalled FIFO is
       filled to at least 120 and 116 beats, below the 130 that it holds with
       the stream registers, and two SMs, one on each node, have no atoms in
       their first 32 warps (SM1 and SM3 in the first walk, SM0 and SM2 in
       the second). The other two SMs' walk packets stop the tree while these
       read their empty warps, so their first walk packets meet an empty
       queue that the tree no longer takes from, and a read issued beyond its
       room would drop a packet. Every walk packet must arrive as a full
       packet, and ``SMn_DROPS`` must not move.
   * - ``flush_reset``
     - Flush after a core reset with half the warps active, so that the walk
       meets warps whose state words were never written (design review R6).
   * - ``filter``
     - ``WARP_MASK``, ``SM_ENABLE`` and the address range changed in
       mid-traffic, with events exactly on, just below and just above both
       bounds. Filtered events of synced warps send their pending atoms and
       the warp's next packet is full. Capture stop and restart (design review R4).
   * - ``stalls``
     - Random ``m_axis_tready`` at three duty cycles with a mixed load, and a
       ``SYNC_INTERVAL`` of 16. The run ends in scan shift. With a beat
       offered, the functional clocks stop low, ``scan_mode`` and ``scan_en``
       rise and ``m_axis_tready`` is held high. The offered beat must be taken
       within 20 ``scan_clk`` cycles, which shows that the trace flops run on
       ``scan_clk``. The chains are stitched only in the layout, so the RTL
       shifts nothing to ``scan_out``.
   * - ``atoms``
     - Every event flushes one atom, at full rate on all SMs, with zero drops
       (design review R1). A synced warp with pending atoms ages out and sends them
       in its full packet.
   * - ``ages``
     - Events just before, on and just after a half-range boundary, and
       deltas of 2^20 - 1, 2^20 and 2^20 + 1 (design review R7). An SM idle for a
       whole timestamp range, then a warp it saw recently, which must send a
       full packet. Warps with pending atoms that are no longer recent, whose
       atoms leave in full packets with atoms (type 0x3) from a filtered
       event and from a flush walk, beside a recent warp whose walk packet is
       an atom packet. Then all 64 warps of every SM are synced at one
       timestamp and return once in the next half, where they are recent by
       the previous half and send delta packets, and once more two halves
       later, where they are not recent and send full packets.
   * - ``axil``
     - Reset values, DECERR reads and writes on unmapped addresses, writes to
       read-only registers, ``wstrb``, unused bits, address and data in either
       order, a read and a write of one register in the same cycle, slow
       ``bready`` and ``rready``, counter ``_LO`` and ``_HI`` while counting,
       and ``COUNTER_CLEAR``.

The ``overflow`` run's resync bound follows from the warps that it drives.
Full packets are refused while the FIFO holds 64 beats or more, so after a
stall the FIFO first drains from at most 130 beats (the FIFO and the two
stream registers) to 63, which takes 84 core cycles at 0.8 beats per cycle.
Each warp driven then needs one full packet of 112 bits. The link carries
102.4 bits per core cycle and each SM driven sends at most 24 bits of deltas
per cycle, so four SMs leave 6.4 bits for the full packets and one SM leaves
78.4. A warp's next event comes within two rounds of the generator (twice the
warps per SM), and two polls of the drop counters must agree, each 200 cycles
and nine reads of about six cycles. With 16 warps on each of four SMs the
bound is 1,744 cycles, and with 16 warps on one SM 646 cycles.

Drop flags
----------

``STATUS.DROPPED`` (bits 7:4) is checked in every run. Each ``STATUS`` read
compares bits 7:4 with the model wherever the model knows the flag, and bits
3:0 are checked as before.

The model follows each SM's drop counter from its last clear, which is the
write response of ``COUNTER_CLEAR`` or the end of a core reset. The flag is
known to be 1 once a read of ``SMn_DROPS`` asked after the clear returned more
than zero, or once the stream lacks a packet that can only have been dropped,
for an event taken after the clear and after the loss region of any reset. It
is known to be 0 when no packet of the SM has been lost since the clear and
none is still owed. Events taken up to eight core cycles ahead of a
``COUNTER_CLEAR`` write count as taken after it, because they may still be in
the lanes when it lands. A read of zero at a quiet point also makes the flag 0
until a packet of the SM is lost or owed. Where none of this holds, and while a
clear is in flight, the bit is not judged. A flag that reads 1 is also held to
the counter: a read of that SM's ``SMn_DROPS`` asked after it and before the
next clear must not return zero. A passing run prints how many flags it
checked. ``check_counters`` reads ``STATUS`` after the counters, so all four
flags are checked at each quiet point of a run. Reads in mid-traffic are
judged by the same rules: every 250 cycles of the ``workload`` window, and in
the ``overflow`` run at every poll of the drop counters and every 1,000 cycles
of its windows without drops.

The runs below set and clear the flags on purpose. Patterns are bits 7:4, so
0110 means SM2 and SM1.

.. list-table::
   :header-rows: 1

   * - Run
     - Drop flag cases
   * - ``overflow``
     - All four set after the loaded capture. ``COUNTER_CLEAR`` clears them,
       then SM0 and SM2 alone drop into a stalled stream and read 0101. The
       refused full packets, which no marker counts, then set SM1 and SM3.
   * - ``reset_core``
     - SM1 and SM2 alone drop and read 0110. The core reset is released just
       before a cfg edge, and a ``STATUS`` read taken in the first core cycle
       after it must read 0000 while events are offered again.
   * - ``reset_cfg``
     - SM0 and SM3 alone drop and read 1001 before the cfg reset and in the
       first ``STATUS`` read after it, which follows the read held through the
       reset. The ``COUNTER_CLEAR`` after the reset brings them to 0000.
   * - ``reset_trace``
     - ``STATUS`` reads in the cycle of a drop, described below. The flags
       read 0 while the trace reset is held with no drop since the clear, and
       1111 after the eight link-down drops per SM. A trace reset with no
       traffic then leaves 1111.
   * - ``axil``
     - Three ``STATUS`` reads beside a ``COUNTER_CLEAR`` write, each after
       drops on a different set of SMs. The read is offered with the write,
       one cfg cycle after it, or in the cycle that first shows ``BVALID``
       with ``BREADY`` held low. The bench records the edge that takes the
       read address and the edge that raises ``BVALID``. A read taken at or
       before that edge must return the flags from before the clear, a later
       one 0000.

A ``STATUS`` read in the cycle of a drop is made while a trace reset is held,
because every packet is then dropped a fixed number of cycles after its event.
Each trial clears the counters and takes one event on every SM, and a read's
address is taken at a fixed cfg edge. The bench records the cycle of the event
and of the read's address. In 20 rounds the event moves one core cycle later
each time, and each round runs one trial that reads ``STATUS`` and four that
read ``SMn_DROPS_LO``, with the same distance between event and read. The
checks are these:

- bit 4+n of ``STATUS`` is 1 exactly when ``SMn_DROPS_LO`` is not zero at the
  same distance,
- a flag that read 0 never reads 1 for a later event,
- the ``STATUS`` read that follows each trial shows all four flags,
- the rounds give both 1 and 0 for every SM, so that in one round the drop is
  counted at the edge that loads the read data, and the bench prints that
  distance.

A counter that wraps to exactly zero after 2^48 drops is not judged, because
it would take far longer than any run.

Regression
----------

``make regress`` runs every run of ``design.json`` at the 30 seeds above the
highest that ``design.json`` uses (13 to 42), and the ``workload`` window at
the reset ``SYNC_INTERVAL`` of 4096 for ``QUEUE_DEPTH`` + 1 intervals
(``+window_interval=4096 +window_syncs=N``, run ``window4096``) at the same
seeds. Each run is made at queue depths 2, 4 and 8, and at two core periods,
the mission grade's 1.0 ns and the fast grade's 0.909 ns, with cfg_clk and
trace_clk in the same ratio. The sign-off command's twelve runs are made at
both grades as well, one configuration each. Every run crosses every phase of trace_clk against core_clk, each from
its own start phase. The bench sets no
parameter, so each depth is a copy of the RTL with ``QUEUE_DEPTH`` changed in
the top, built in two states with the simulator. A run passes when its log
holds ``BENCH PASS`` and no ``BENCH FAIL`` and it exits with status 0. A crash,
or a run still going after ``REGRESS_TIMEOUT``, fails. Every run gives one
line with its name, seed, depth, core period, verdict and first ``BENCH FAIL``
line, on the terminal and in ``summary.txt``. The failures follow, then the
count for each period and the total, and the target fails on any failure or
missing run.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``REGRESS_DIR``
     - ``build/regress``
     - RTL copies, builds, logs and ``summary.txt``
   * - ``REGRESS_RTL``
     - the repository root
     - directory that holds the RTL files at their paths in ``design.json``,
       so that another copy of the RTL takes the same runs
   * - ``REGRESS_JOBS``
     - 8
     - runs at a time
   * - ``REGRESS_SEEDS``
     - 30
     - seeds for each run and depth
   * - ``REGRESS_DEPTHS``
     - 2 4 8
     - queue depths
   * - ``REGRESS_PERIODS``
     - 1.0 0.909
     - core periods in ns, the first clock's and the fast grade's
   * - ``REGRESS_TIMEOUT``
     - 600
     - seconds after which a run is stopped

Unit bench of the register block
--------------------------------

The top-level bench cannot show a counter past 2^32 counts, which would take
about 4.3 s of simulated time, and it does not reach inside the block. The
unit bench ``csr_hold_tb`` therefore drives the counter values of
``wte_csr`` itself. It models the twelve SM counters and ``BEATS``, each
counting every core cycle from a value just below the carry into bit 32, and
reads them through the AXI4-Lite port.

- Each counter alone, with the carry between its ``_LO`` and ``_HI`` read.
- All thirteen ``_LO`` reads in one order, a wait until every counter has
  carried, then the ``_HI`` reads in two other orders.
- ``BEATS``, ``SM1_PACKETS`` and ``SM2_DROPS`` read interleaved across their
  carries.

``_LO`` must match the counter at some cycle between request and response,
and ``_HI`` must equal bits 47:32 of that counter at its own last ``_LO``
read. Every counter has different upper bits in every round, so a holding
register loaded from another counter cannot match by chance. The bench also
fails when its stimulus did not place the carries as each step needs.
``make csr-hold`` runs it, and ``make csr-hold-cases`` runs it on three
known faults of the block, one of them the holding-register select that the
mutant draw leaves alive in the top-level bench.

Unit bench of the address range filter
--------------------------------------

The top-level bench sets a few address ranges, so a range compare that is
wrong at one bit position only can pass it. The unit bench ``filter_tb``
drives ``wte_filter`` alone and compares ``pass`` with its own model of the
rule (enabled SM, warp mask bit, and the PC within ``ADDR_LOW`` and
``ADDR_HIGH`` inclusive when the filter is on).

- For every bit position of both bounds, PCs that agree with the bound above
  that bit and differ at it, in both directions, with twelve fills of the
  lower bits each.
- A PC equal to a bound, and one apart across a carry out of every bit.
- The values 0, 1, all ones less one and all ones for the PC and both
  bounds, an empty range (``ADDR_LOW`` above ``ADDR_HIGH``), the filter off,
  the SM disabled and each warp mask bit.
- 4,000 random vectors from the bench's own generator, so that every
  simulator sees the same 7,288 checks.

``make filter-range`` runs it, and ``make filter-range-cases`` runs it on
five compares that are wrong at one bit or one group of bits, as one wrong
gate in a log-depth compare would be. Each must fail with its own first
difference.

Spare cells
-----------

The spare cells hold no function, so they are checked on the layout rather
than in simulation. ``make spares-check`` reads a stage database against the
spare stage's record and fails when a spare is missing, has another master,
place, orientation or placement status, or is not in the record; when an
input is off its island's tie-low or floating, or an output drives a net;
when a logic spare or tie has lost dont_touch or a spare flip-flop has it;
and when a spare flip-flop's clock is tied, floating, behind a clock gate or
of another domain than its island's, or the flip-flop stands in a chain. It
reports the largest distance from a standard cell to an island by region.
``make spares-stages`` runs it on every stage from the spare stage to the
routed database, and ``make spares-check-cases`` on 16 bad inputs, among
them a spare removed, an input floating, an output driving a net, a spare
moved and a spare flip-flop with a tied clock. The placed floorplan check
and the chain picture list the spare flip-flops apart and fail on one taken
into a chain (``spare_in_chain``), and scan shift runs through every chain
with the spares in the netlist.

Readings of the specification
-----------------------------

The bench uses the following readings where the specification leaves a
choice.

- A full packet for a synced warp that has aged out with no pending atoms
  has type 0x2, because an atom field holds 1 to 16 atoms.
- An event sees the age vectors after the rotation of its own cycle, and its
  packet then sets ``seen_current``.
- The full packet with atoms of a filtered event carries the event's
  timestamp. The walk's packets may carry any timestamp from the flush write
  to the moment they are decoded. Whether a walked warp is recent is taken
  from the age vectors at the flush write.
- At most 15 atoms can be pending, since the sixteenth sends an atom packet.
  The flush case with every warp full of atoms therefore uses 15.
- Packets are written back to back, and a beat is padded only at its end in
  the cases that the specification lists (Stream and beats). A pad between
  two packets of one beat is therefore an error, although a decoder would
  skip it.
