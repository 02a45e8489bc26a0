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
  atom packet.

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
- the reference model's own encoding of the specification's two packet
  examples, and 400 random packets through the encoder and the decoder.

Each run has a watchdog of 400 us of simulated time.

Runs
----

Every run takes ``+test=NAME +seed=N``. The seed sets the bench's own random
source, so a run repeats exactly in any simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Sustained window of 4000 core cycles at four events per core cycle,
       after every warp is synced. Packets average 22 to 24 bits and none is
       dropped. An overload window of mask changes on every event then checks
       one beat per trace cycle, with drops checked against markers and
       counters. Prints the throughput figures and the simulated cycles.
   * - ``reset_core``
     - Core reset alone in mid-traffic with ``m_axis_tready`` low. The offered
       beat stays, the next beat is a sync beat, and an event is offered in
       the first cycle after the reset. Zero drops after the resync (design
       review R2, R3).
   * - ``reset_trace``
     - Trace reset alone in mid-traffic with ``m_axis_tready`` low.
       ``m_axis_tvalid`` stays low, the first beat is a sync beat, drops while
       the link is down are counted by markers, and there are zero drops after
       the resync (design review R2, R3). With the stream drained and the
       counters cleared, the trace reset is then held while two warps per SM
       return four times, ten cycles apart. The FIFO is empty and the queues
       are free, so none of these packets is a refusal. ``SMn_DROPS`` and the
       markers' total after the resync must both be exactly 8 per SM.
   * - ``reset_cfg``
     - Cfg reset alone in mid-traffic with a read held on the port through
       the reset. Registers return to their reset values, the capture stops,
       counters keep counting, and the next capture start clears every warp
       (design review R4). One ``COUNTER_CLEAR`` is written before the reset,
       and the counters must still match exactly across the reset, so that
       the reset is not taken for a second clear. A ``COUNTER_CLEAR`` after
       the reset must bring every counter to zero.
   * - ``overflow``
     - Capture start at rated load with every warp unsynced, which must reach
       zero drops within 5,600 cycles. Syncing 256 warps takes 256 full
       packets of 112 bits, and the rated load leaves 6.4 bits per core cycle
       for them, which gives 4,480 cycles. A quarter more covers the polling
       of the drop counters. A 2 us stall of the stream at full load, which
       must stop dropping within the same bound, then a window with zero
       drops (design review R2). One SM at one packet per cycle after a short
       stall, which must stop dropping within 2,000 cycles. Then the stalled
       FIFO is filled to 68 to 110 beats by returns of synced warps and 8
       warps per SM that never sent are given one event each, four cycles
       apart with the queues empty, so that FIFO room is the only reason to
       refuse them. Each SM's ``SMn_DROPS`` must grow by exactly 8 with no
       marker, and no beat is written but a periodic sync beat. Once the FIFO
       holds fewer than 64 beats, the warps' next events, five cycles apart
       so that no queue is short of room, must all arrive as full packets.
   * - ``flush``
     - Flush while all four SMs send at full rate, a flush with nothing
       pending, and a capture start written during a walk (design review R5).
       A flush with two atoms pending in each of the 256 warps and the stream
       running, which must set ``FLUSH_DONE`` within 155 core cycles of the
       write response (about 115 at a queue depth of 4, and a third more for
       the polling), printed as ``FIGURE flush_cycles``. Every
       warp of every SM with 15 pending atoms and the stream stalled. The
       warps are synced first with the stream running, and their packets
       must arrive, because a full packet would be refused once the FIFO is
       half full. The stalled FIFO is then filled past 50 beats by returns,
       so that the walk's 256 packets of at least 40 bits cannot fit, and the
       atoms are built. ``FLUSH_DONE`` must stay low for 600 cycles. Once the
       stream runs again all 256 walk packets arrive, none is dropped, and
       at most a FIFO's worth of beats follow ``FLUSH_DONE``. Last, a capture
       start is written while a walk of 256 warps with atoms is held up by a
       stalled FIFO filled to about 96 beats. ``CTRL`` reads 1 at once. Events
       offered for 300 cycles must be rejected and not counted, ``STATUS``
       must show the flush busy and the capture stopped, and once the stream
       runs all 256 walk packets arrive before the capture starts.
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

Drop flags of release 1.1
-------------------------

Release 1.1 adds ``STATUS.DROPPED``. Its bench and model are the 1.0 files
with ``eco/bench.patch`` applied, which ``make eco-source`` does for the
patched copy. Each ``STATUS`` read compares bits 7:4 with the model wherever
the model knows the flag, and bits 3:0 are checked as before.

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
clear is in flight, the bit is not judged. A passing run prints how many flags
it checked. ``check_counters`` reads ``STATUS`` after the counters, so all four
flags are checked at each quiet point of a run.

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
     - The flags read 0 while the trace reset is held with no drop since the
       clear, and 1111 after the eight link-down drops per SM. A trace reset
       with no traffic then leaves 1111.
   * - ``axil``
     - Three ``STATUS`` reads beside a ``COUNTER_CLEAR`` write, each after
       drops on a different set of SMs. The read is offered with the write,
       one cfg cycle after it, or in the cycle that first shows ``BVALID``
       with ``BREADY`` held low. The bench records the edge that takes the
       read address and the edge that raises ``BVALID``. A read taken at or
       before that edge must return the flags from before the clear, a later
       one 0000.

``make eco-bench-unpatched`` shows that these checks fail on the 1.0 RTL,
whose bits 7:4 read 0. It copies the 1.0 RTL and bench to
``build/eco1/unpatched``, applies only the bench patch, builds the bench in
two states with the simulator, and runs ``reset_core``, ``reset_trace``,
``reset_cfg``, ``overflow`` and ``axil`` with their plusargs from
``design.json``. Each run must fail, and each error that the run counts must
be one of its printed ``STATUS.DROPPED reads`` lines. A run that passes,
fails on another check, or ends without its error count fails the target.

Two cases of the interface specification are not judged. A ``STATUS`` read
in the cycle of a drop is left open, because the bench does not know the
cycle at which a drop is counted. A counter that wraps to exactly zero after
2^48 drops would take far longer than any run.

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
