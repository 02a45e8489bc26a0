Warp trace encoder specification
================================

The warp trace encoder (WTE) records the control flow of four streaming
multiprocessors (SMs) of a GPU. Each SM sends at most one branch event per core
cycle. The encoder keeps a 128-bit state word for each of the 64 warps of each
SM and turns the events into compressed, variable-length packets. The packets
leave, packed back to back, as 128-bit beats on an AXI4-Stream master in the
trace clock domain. Configuration, filters and counters sit behind an
AXI4-Lite slave. The block is one flat sign-off level named ``wte`` in ASAP7 at
1.0 GHz, with about 50,000 instances and ten SRAM macros.

Ports and registers are specified in the interface specification. Integration
rules (clock balancing, resets, pin sides) are in the integration notes.

Events
------

An event is accepted on ``smN_ev_valid`` and ``smN_ev_ready`` both high at a
rising edge of ``core_clk``. ``smN_ev_ready`` is high whenever the core domain
is out of reset, so an SM never stalls. An event that cannot be traced is
dropped and counted.

The event carries the warp (6 bits), the branch address ``pc`` (45 bits), the
active mask (32 bits), the branch kind (3 bits), the taken flag and the target
address (45 bits). All four SMs share ``sm_timestamp`` (20 bits), which is
sampled with every event.

.. list-table:: Branch kinds
   :header-rows: 1

   * - Kind
     - Name
     - Traced as
   * - 0
     - direct conditional
     - atom (the taken flag)
   * - 1
     - direct unconditional, direct call
     - atom (the taken flag)
   * - 2
     - indirect jump
     - target address
   * - 3
     - indirect call
     - target address
   * - 4
     - return
     - target address
   * - 5 to 7
     - reserved
     - atom (the taken flag)

Kinds 2, 3 and 4 are indirect. Their taken flag is ignored and the target is
always traced. Every other kind is direct.

The resume address of an event is its target when it is indirect or taken,
and its ``pc`` otherwise. A decoder that holds the program continues from the
fall-through of ``pc`` in the second case.

Warp state
----------

Each SM has 64 state words, one per warp, held in two 64x64 macros (bits 63:0
and 127:64, address = warp). State memory is never reset.

.. list-table:: State word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 44:0
     - ``last_addr``
     - address of the last traced indirect target or full packet
   * - 76:45
     - ``last_mask``
     - active mask at the last traced packet
   * - 96:77
     - ``last_ts``
     - timestamp of the warp's last packet
   * - 101:97
     - ``atom_count``
     - pending atoms, 0 to 16
   * - 117:102
     - ``atoms``
     - pending atoms, oldest in bit 102
   * - 127:118
     - unused
     - written as zero

Each SM also keeps three 64-bit vectors in flip-flops, cleared by a core reset,
by a capture start and while the trace link is down (see Resets).

- ``synced``: the decoder holds the warp's last address, mask and timestamp.
- ``seen_current`` and ``seen_previous``: the warp sent a packet in this half
  of the timestamp range (2^19 ticks) or in the previous half.

The age vectors rotate in every core cycle in which bit 19 of the timestamp
that travels down the lane's pipeline differs from its value in the previous
cycle. The timestamp travels every cycle, with or without an event, so a lane
that is idle for a whole timestamp range still ages its warps out. On a
rotation ``seen_previous`` takes ``seen_current`` and ``seen_current`` is
cleared. An event whose timestamp starts a new half sees the vectors already
rotated. A warp is recent when either bit is set. A warp that is not recent
may be more than 2^20 ticks past its last packet, so its timestamp delta could
alias, and it sends a full packet.

A word read for a warp whose ``synced`` bit is clear is treated as empty: its
atoms are discarded and its address, mask and timestamp are not used.

Encoding rules
--------------

An event sends at most one packet. For an accepted event of warp ``w`` the
lane decides as follows, in this order.

1. The capture is stopped: the event is rejected and changes nothing.
2. A filter rejects the event: none of its fields is traced. If ``w`` is
   synced and has pending atoms, an atom packet carries them (timestamp delta
   against ``last_ts``). ``synced[w]`` is cleared, because the decoder cannot
   follow the warp across the gap, so the state word is never used again.
3. ``w`` is not synced, or not recent: a full packet is sent. It carries the
   event's timestamp, resume address and mask. If ``w`` is synced (the age
   case) its pending atoms are carried too. The state becomes
   ``last_addr`` = resume address, ``last_mask`` = mask, ``last_ts`` = event
   timestamp, no atoms, and ``synced[w]`` is set.
4. Otherwise a direct event appends its taken flag to the pending atoms. An
   indirect event sets D (address delta = target - ``last_addr``). A mask that
   differs from ``last_mask`` sets M (mask delta = mask XOR ``last_mask``).

   - If D or M is set, a delta packet is sent with the pending atoms (the
     event's own atom last, for a direct event), the address delta if D and
     the mask delta if M. The state takes the new address (if D), the new mask
     (if M), the event's timestamp, and no atoms.
   - Otherwise, if the pending atoms now number 16, they leave in an atom
     packet and the state has no atoms. The state takes the event's
     timestamp.
   - Otherwise no packet is sent and only the atoms change.

Every packet of a warp sets its ``seen_current`` bit.

An atom packet that is not caused by an event's own atom (a filtered event's
pending atoms, or a flush) is sent for a synced warp that may not be recent.
Its timestamp delta could then alias, so such a warp sends a full packet with
atoms instead, carrying ``last_addr``, ``last_mask`` and the current
timestamp. The address delta is
taken modulo 2^45 and read as a signed 45-bit number. The timestamp delta is
the event's timestamp minus ``last_ts`` modulo 2^20.

Packet format
-------------

A packet is a whole number of nibbles, at most 40 (160 bits). Its first nibble
is the type. Fields follow in the order given, each least significant bit
first, and the packet's bit 0 is the type's bit 0.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Fields after the type
   * - 0x0
     - pad
     - none (one nibble)
   * - 0x1
     - overflow marker
     - SM (4 bits, value 0 to 3), dropped count (16 bits, saturating)
   * - 0x2
     - full
     - warp (8), timestamp (20), resume address (48, bits 47:45 zero),
       mask (32)
   * - 0x3
     - full with atoms
     - as 0x2, then the atom field
   * - 0x4
     - sync
     - only as the first nibble of a sync beat
   * - 0x5 to 0x8
     - reserved
     -
   * - 0x9 to 0xF
     - delta
     - warp (8), timestamp delta, then the optional fields that the type's
       bits select: bit 0 the atom field, bit 1 the address delta, bit 2 the
       mask delta, in that order

The warp field holds the SM number in bits 7:6 and the warp in bits 5:0. An
atom packet is type 0x9.

Variable-length fields use nibbles that carry three data bits each (bits 2:0)
and a continuation bit (bit 3), which is 1 when another nibble of the field
follows. The first nibble carries the least significant data bits. Every
field uses as few nibbles as its value allows, and at least one.

- Timestamp delta: unsigned, 1 to 7 nibbles.
- Address delta: signed, sign-extended from bit 2 of the last nibble, 1 to 15
  nibbles.
- Atom field: the data bits are the atoms, oldest first, then a single 1 as a
  stop bit, then zeros to the end of the last nibble. For 1 to 16 atoms it
  takes 1 to 6 nibbles.
- Mask delta: one nibble holding n - 1 in bits 2:0 (bit 3 zero), then the n
  lowest nibbles of the XOR, where n is the position of its highest non-zero
  nibble plus one.

The longest delta packet is 3 + 7 + 6 + 15 + 9 = 40 nibbles. A full packet is
28 nibbles (112 bits), or 34 with 16 atoms.

.. list-table:: Examples (nibbles in stream order)
   :header-rows: 1

   * - Case
     - Nibbles
     - Reading
   * - SM1 warp 5, return to 8 bytes past ``last_addr``, 3 ticks after its
       last packet
     - ``A 5 4 3 8 1``
     - type 0xA (address delta), warp 0x45, timestamp delta 3, address delta
       8 (data 000 with continuation, then data 001)
   * - SM0 warp 2, atom packet of atoms 1, 0, 1, 1, 2 ticks later
     - ``9 2 0 2 D 3``
     - type 0x9, warp 0x02, timestamp delta 2, atom data 1 0 1 then 1 1 0
       (the last 1 of the atoms, the stop bit, a zero)

Stream and beats
----------------

Nibble k of the stream goes into ``m_axis_tdata[4j+3:4j]`` of beat ``k / 32``,
with ``j = k mod 32``. Packets are written back to back and may straddle
beats. A pad is a zero nibble, which a decoder skips.

A sync beat is a whole beat with ``m_axis_tlast`` high and ``m_axis_tdata``
equal to 0x4 (type 0x4 in nibble 0, all other bits zero). Every other beat has
``m_axis_tlast`` low. The packer writes a sync beat:

- after every core reset, and after every trace reset, before any packet,
- at every capture start, ahead of every packet still waiting in the queues
  and the tree,
- once the number of beats written since the last sync beat reaches or exceeds
  ``SYNC_INTERVAL`` (4096 after reset, 0 turns periodic sync beats off). The
  packets that the root has already taken are written first, the last beat
  padded. The root holds fewer than 32 nibbles after each beat it writes and
  takes at most 160 nibbles in a cycle, so at most 191 nibbles are waiting and
  at most ``SYNC_INTERVAL`` + 6 beats stand between two sync beats.

The root finds the interval at the end of the beat that reaches it and takes
nothing more until the sync beat. It takes its next group in the sync beat's
own cycle, because the accumulator is empty then and the group follows the
sync beat. A periodic sync beat therefore costs the root at most the beats it
still holds (five full beats and a padded one), and one padded beat when it
holds less than a beat.

The rated load holds with ``SYNC_INTERVAL`` at 64 or more. Between two
periodic sync beats the link carries at least ``SYNC_INTERVAL`` beats of
packets, the last one padded, and the sync beat. At 64 the padded nibbles and
the sync beat take at most 63 of every 2,080 nibbles (3.0%), and the rated
load takes 93.75% of the link, so 3.2% is left over. At 30 or less they
would take more than the 6.25% that the rated load leaves. The reset value of
4096 costs 0.05% of the link.

A partly filled beat is padded with zero nibbles and written before a sync
beat, after 16 core cycles in which the root takes no group, and at the end of
a flush. A decoder discards a partial packet when a sync beat arrives and
starts a new packet at nibble 0 of the next beat. Warps keep their decoder
state across a sync beat.

Overflow and resync
-------------------

Each SM has a packet queue of ``QUEUE_DEPTH`` entries (2 in release 2.0,
accepted 2 to 8). An entry holds up to 40 nibbles: one packet, or several
packets back to back. An arriving packet joins the last written entry when
all of the following hold, and otherwise it needs an entry of its own:

- the queue holds two entries or more, so that the last entry is not the
  head,
- no overflow marker is waiting,
- the entry and the packet together are 40 nibbles or less,
- for a full packet, the output FIFO holds fewer than 64 beats and the queue
  keeps a free entry.

The choice rests on the queue's count at the start of the cycle and never on
whether the tree takes the head in that cycle, so it adds nothing to the
tree's ready path. The head can leave in the same cycle, and the entry that
the packet joined becomes the head. A packet that needs an entry of its own
is dropped only at its queue:

- when the queue has no free entry, counting an entry that the tree takes in
  the same cycle as free,
- when an overflow marker is waiting and the queue has fewer than two free
  entries,
- when it is a full packet of an event and the output FIFO holds 64 beats or
  more, or the queue has fewer than two free entries (three while an overflow
  marker is waiting). Such a full packet is called refused, also when it
  meets one of the two conditions above. The flush walk's packets are never
  refused,
- when it is a delta or atom packet of a warp whose earlier packet was
  dropped after this packet's event read the warp's ``synced`` bit (the packet
  was computed against state that the decoder never received).

A dropped packet adds one to the SM's ``SMn_DROPS`` counter and, unless it is
a refused full packet, to the SM's dropped count that the next overflow
marker carries. A refused full packet needs no marker, because its warp is
unsynced and its next packet is a full one, and a marker for each refusal
would take the link bandwidth that the resync needs. A decoder therefore
treats every full packet as a point where the warp's history may have a gap. It also clears its warp's ``synced`` bit, unless it was
dropped for the last reason above. Such a packet was already lost with the
earlier one, and the warp may meanwhile have been synced again by a newer full
packet. A dropped full packet leaves its warp unsynced. A warp that sends in
every cycle therefore loses at most the packets in flight behind the first
drop and then resyncs with one full packet.

``STATUS.DROPPED`` (added in release 1.1) gives bit 4+n as the OR of the 48 bits of
``SMn_DROPS``, so debug software learns in one read whether any SM has lost
packets since the counters were last cleared, where it read eight words
before. The flag holds no state. It clears exactly as the counter does, by a
core reset or ``COUNTER_CLEAR``, and a cfg reset alone leaves it. A counter
that wraps to exactly zero after 2^48 drops reads 0 in the flag. The read is a
core to cfg path of the same kind as a counter read.

While the dropped count is not zero, an overflow marker is waiting. It is
written as soon as at least two entries are free, together with the packet
that arrives in that cycle (the marker first) or alone. It is never written
while the link is down. Packets of one SM stay in order, and the marker stands
between the last packet before the drops and the first one after them.

Full packets are admitted only while the output FIFO holds fewer than 64
beats and the queue keeps a free entry after them. A full packet that filled
the queue, or a root stalled by a burst of full packets, would cost a synced
warp its next delta, and the resync would feed itself. Delta packets of synced
warps therefore keep their bandwidth while the unsynced warps resynchronize,
and the set of unsynced warps shrinks whenever the packets average less than
the link. A rule that waits for an empty queue would leave some warps
unsynced for good. Syncing all 256 warps takes 256 full packets of 112
bits. At the rated load the link leaves 6.4 bits per core cycle for them, so
a capture started at the rated load stops dropping within about 4,500 core
cycles, and sooner at a lighter load.

Packing tree
------------

The packet queues of SM0 and SM1 feed node 01, those of SM2 and SM3 feed node
23, and both nodes feed the root. A node takes up to one entry from each
input per cycle and passes them on as one group of up to 80 nibbles, in
round-robin order when both inputs have an entry. The root takes both groups
in one cycle when its accumulator has room, appends them, and writes at most
one beat per core cycle into the output FIFO. The order of packets of one SM
is kept, and the order of packets of different SMs is free.

At the rated load each SM sends one packet of 24 bits (six nibbles) per core
cycle, and a queue gains a packet in every cycle in which the root takes
nothing. The root takes a group whenever its fill is below 32 nibbles, or
below 64 while the FIFO has room, and takes nothing otherwise:

- after it takes a group its fill is at most 31 + 160 = 191 nibbles, and it
  falls below 64 after at most four beats,
- at a periodic sync beat it writes at most five full beats and a padded one
  and takes its next group with the sync beat (see Stream and beats),
- at the sync beat of a capture start it also writes what it holds first.

The longest stall of a root that the link keeps up with is therefore six
cycles. A queue that holds only its head when a stall begins puts the first
packet of the stall into a new entry and appends the next ones to it, and
every later entry is filled the same way. The ``QUEUE_DEPTH`` - 1 entries
behind the head hold six packets of 24 bits each (36 of 40 nibbles), so at
depth 2 they take the six packets of the longest stall. When the root takes
again it takes a whole entry, so the queue drains faster than it fills. The
tree can move up to one entry of six such packets per queue per cycle, 24
packets per cycle against the four that arrive, and the root's beat is the
narrower point: 32 nibbles per cycle, 1.33 times the rated load's 24, and the
link's 25.6 nibbles per cycle on average, 1.07 times. The FIFO's 128 beats
take up the link's shortfall against the root. The rated load's throughput is
therefore the same at every accepted depth.

Release 1.1, with one packet per entry, lost an entry in every root stall for
good, since a queue then gains a packet in each cycle that the root idles and
drains only through drops.

Output FIFO and AXI4-Stream master
----------------------------------

The output FIFO holds 128 beats in two 128x64 two-clock macros (bits 63:0 and
127:64) and a 128-bit flag array for ``m_axis_tlast``. It is written in the
core domain and read in the trace domain. Its 8-bit Gray pointers cross
through two-flop synchronizers, and read data is qualified by the synchronized
write pointer. The AXI4-Stream master reads ahead and keeps a skid register,
so it offers one beat per trace cycle while ``m_axis_tready`` is high. A beat
once offered stays valid and unchanged until it is accepted.

Capture, filters and flush
--------------------------

The capture runs while ``CTRL.ENABLE`` is 1. A capture start (``ENABLE`` from
0 to 1) clears every ``synced`` and age vector and writes a sync beat. Events
of a stopped capture are rejected and change nothing.

An event passes the filters when its SM is enabled in ``SM_ENABLE``, its warp
is enabled in ``WARP_MASK``, and, while ``CTRL.ADDR_FILTER`` is 1, its ``pc``
lies within ``ADDR_LOW`` and ``ADDR_HIGH`` inclusive. The core domain uses a
copy of these settings that follows the registers with a delay of two core
cycles. An event and a register write that meet in one cycle may therefore
see the old or the new setting, and the order is free for the two cycles
after the write's response.

A flush (``CTRL.FLUSH``) stops the capture and walks the 64 warps of each SM.
Once the capture is stopped every read slot of the state macros is free. For
every synced warp with pending atoms the walk sends an atom packet with the
current timestamp, clears the atoms in the state word and sets ``last_ts`` to
that timestamp. The walk skips unsynced warps and leaves ``synced`` as it is.
It issues a read only when the SM's queue has room for that packet and for
every walk packet still in the pipeline, so a flush never drops a packet while
the link is up. When every lane's walk is done and the queues, nodes and root
are empty, the root pads and writes the last beat and ``STATUS.FLUSH_DONE`` is
set. With atoms pending in most warps, a flush takes about 235 core cycles at
a queue depth of 2 (about 130 at 4 and 80 at 8) when the stream is not
stalled, because the walk issues a read only for a free entry. A capture start
written during a walk takes effect one or two core cycles after the last
lane's walk ends. Which of the two is free, and every walk packet of an SM is
queued ahead of that SM's first event packet of the new capture.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - lanes, queues, tree, FIFO write side, counters, state macros
   * - ``cfg_clk``
     - 2.0 ns
     - AXI4-Lite slave and registers, synchronous 2:1 with ``core_clk``
   * - ``trace_clk``
     - 1.25 ns
     - FIFO read side and AXI4-Stream master, asynchronous
   * - ``scan_clk``
     - 10 ns
     - every flip-flop in scan shift

Paths between ``cfg_clk`` and ``core_clk`` are single-cycle paths of the core
clock with no exception. A cfg-domain pulse reaches the core domain as a
toggle. The only signals that cross into or out of the trace domain through
synchronizers are the FIFO pointers and the reset handshake levels, each
through two flip-flops and bounded at 1.0 ns. The FIFO's data, in the macros
and in the TLAST flag array, is read only behind the synchronized write
pointer.

In mode ``func``, ``scan_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1, ``scan_clk`` clocks every flip-flop through a clock mux at each
functional clock root, and the sixteen chains shift from ``scan_in`` to
``scan_out``. Every flip-flop is a scan flip-flop except the synchronizer
stages. Each chain stays within one functional clock domain. Clock gates take
``scan_en`` on their test enable.

Resets
------

Each domain has its own active-low reset, synchronized in its domain and used
as a synchronous reset. No port accepts a transfer while the logic behind it is
in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Lanes, ``synced`` and age vectors, queues, tree, counters and the FIFO
       write side are cleared. ``smN_ev_ready`` is low and
       ``STATUS.CAPTURING`` reads 0 during the reset. The FIFO is emptied from
       both sides by a handshake with the trace side. The beat already offered
       on the stream stays valid until accepted, and the next beat is a sync
       beat. The registers keep their values, so a running capture goes on
       from the first cycle after the reset, with full packets. A flush walk
       ends, and ``STATUS.FLUSH_BUSY`` and ``FLUSH_DONE`` are cleared.
   * - ``trace_rst_n``
     - The FIFO read side and the stream master are cleared and
       ``m_axis_tvalid`` is low. The core side sees the link go down through
       a synchronizer. It discards the packets in the queues, nodes and root,
       holds every ``synced`` vector clear, and drops and counts the packets
       that arrive until the link is back. It then writes a sync beat, and the
       overflow markers follow. Every packet dropped while the link is down,
       full packets included, counts in the next overflow marker. A flush walk
       goes on and skips the warps that it reads while the link is down,
       since none is synced. Its packets that meet the link down are dropped
       and counted, and ``STATUS.FLUSH_DONE`` is set once the link is back and
       the queues, nodes and root are empty.
   * - ``cfg_rst_n``
     - The registers return to their reset values, which stop the capture.
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low
       during the reset. The core domain is not reset. The next capture start
       clears every ``synced`` vector. ``STATUS.FLUSH_DONE`` is cleared and
       held clear through the first core cycle after the reset. A flush walk
       goes on and sets ``FLUSH_DONE`` if it ends later.

After either a core or a trace reset the link is down until the FIFO
handshake completes. A warp whose full packet was built while the link was
down may send one more full packet once it is back.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

A pointer that jumps to zero changes several Gray bits at once, and a short
reset can fall between two edges of the other clock. The FIFO is therefore
emptied by a four-phase handshake in which neither pointer moves while the
other side can sample it. The request is a flip-flop whose reset value is
active, so even a one-cycle reset is held until served.

1. The side that was reset (or the core side, on seeing the trace side's
   request) raises the core-side request. The core side stops writing.
2. The trace side stops reading new beats (the offered beat stays), clears
   its read pointer and acknowledges.
3. The core side clears its write pointer, waits two core cycles and lowers
   the request.
4. The trace side lowers the acknowledge. The core side, on seeing it, writes
   a sync beat and resumes.

Size and timing
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - link
     - 102.4 bits per core cycle
     - 128 bits at 800 MHz
   * - rated load
     - 96 bits per core cycle
     - four events of 24 bits
   * - smallest packets
     - 20 and 24 bits
     - type, warp, one delta nibble, one or two address nibbles
   * - queue entry
     - 166 bits
     - 160 bits of packet and a 6-bit length
   * - output FIFO
     - 128 beats
     - 1.25 us of the link
   * - state read to update
     - about 600 ps
     - 840 ps of logic per cycle, minus 240 ps of macro read with its 10%
       derate

The port budgets are listed in the integration notes. The floorplan and the
clock trees are derived below.

Floorplan
---------

The block sits under its column of four SMs. Each SM's event port enters on
the bottom edge under that SM's lane, the stream leaves on the right edge and
the AXI4-Lite slave is reached from the left edge. The outline, the ten macros
and the pins are fixed, and the logic is placed freely between them. Measured
figures in this section and the next come from the final layout and its
sign-off run (run record Final sign-off) unless another run is named.

Outline
~~~~~~~

The core must hold the synthesized cells, the growth from the scan swap, the
taps and the macros at 54% utilization. The scan swap replaces 11,931
flip-flops by scan flip-flops before placement, and its area is counted ahead.
The macro areas are those of their LEF outlines (8.36 by 28.0 um for the
64x64 macro, 8.36 by 33.6 um for the 128x64 macro).

.. list-table:: Area at 54% utilization
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after synthesis (48,878 cells)
     - 7,328.7
   * - scan swap of 11,931 flip-flops
     - 869.8
   * - taps and endcaps (estimate)
     - 95.6
   * - eight 64x64 and two 128x64 macros
     - 2,434.4
   * - sum
     - 10,728.5
   * - core needed at 54%
     - 19,866.7

The die is H tall and 1.6H wide, with a margin m of 2.16 um on every side,
so the core area is (1.6H - 2m)(H - 2m). Setting this to
19,866.7 um2 gives H = 114.94 um. The core height is rounded to a whole number
of row pairs (0.54 um), which gives 410 rows or 110.700 um. The die is then
115.020 um tall and 184.032 um wide, and the core is 179.712 um wide, or 3,328
sites of 0.054 um. The margin is the smallest common multiple of the row
height (0.27 um) and the M4 track pitch (0.048 um), so a macro placed at a
multiple of 2.16 um has its M4 pins on tracks.

The first placement run derived the same outline from 7,313, 870, 96 and
2,434 um2, and the outline was fixed at RTL freeze. Its die area is held as a
sign-off goal.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 179.712 x 110.700 um (19,894.1 um2), 410 rows of 3,328 sites
   * - die
     - 184.032 x 115.020 um (21,167.4 um2), aspect 1.600
   * - utilization after taps, with the scan swap, before placement
     - 53.9%
   * - utilization routed, with clock trees, hold and repair cells
     - 57.5%

Macros
~~~~~~

A lane reads and writes its two state macros in P1 to P3, between its port
registers at the bottom edge and its encoder above. Each lane's state pair
therefore stands directly above that lane's event pins, in a row from
y = 12.96 um to 40.96 um. The band below the row (10.8 um, 40 rows) holds the
port registers. The four lanes share the core width equally (44.928 um each),
and neighbouring lanes keep 1 um between their macros, because the macros' M1
to M3 obstructions reach their edges and break the spacing rule when the
macros abut (run record First routed layouts).

All signal pins of the macro lie on one long edge. The left macro of each pair
is mirrored (MY), so the two macros face each other across a channel that
holds the lane's P1 to P3 registers and the state update. A channel needs at
least 14 um of rows so that every row gets taps, plus the 2 um halo of each
macro, which makes the smallest channel 18 um. The lanes leave 27.1 um
(lanes 1 and 2) and 27.7 um (lanes 0 and 3).

The output FIFO's two macros form a second face-to-face pair in the
upper-right corner, with a 20.5 um channel for the FIFO control and the
pointer synchronizers. The write side faces the packing tree, which fills the
upper part of the core, and the read side lies next to the stream registers
and pins on the right edge below the pair. The trace domain (300 flip-flops
and the two read ports) therefore stays within that corner, and its tree is
the shortest of the four (157.6 ps at SS). Stacking the pair along the right
edge was rejected in the design review (first review, R8), because it would
take about 71 um of the 72 um above lane 3's state pair, where the stream pins
and registers stand.

.. list-table:: Macro placement (lower-left corner in um, halo 2 um)
   :header-rows: 1

   * - Macro
     - x
     - y
     - Orientation
   * - ``u_laneN.u_state.u_sram_lo`` (bits 63:0), N = 0 to 3
     - 2.160, 47.628, 92.556, 137.484
     - 12.960
     - MY
   * - ``u_laneN.u_state.u_sram_hi`` (bits 127:64), N = 0 to 3
     - 38.178, 83.106, 128.034, 173.502
     - 12.960
     - R0
   * - ``u_out_fifo.u_sram_lo`` (bits 63:0)
     - 144.612
     - 77.760
     - MY
   * - ``u_out_fifo.u_sram_hi`` (bits 127:64)
     - 173.502
     - 77.760
     - R0

Each macro brings about 200 signal pins to its inner edge. A strip 3 um wide
in front of that edge, starting 0.5 um beyond the halo to clear the endcaps,
is held to 50% placement density so that the router can reach the pins. The
strips serve placement alone and are removed before filler placement, because
rows left without fill cut n-wells off their taps (run record First full
sign-off).

Pins
~~~~

Pins are placed on M5 on the bottom edge and on M4 on the left and right
edges. ``core_clk`` and ``core_rst_n`` are placed at the lower-left corner.
Every other pin is at least two tracks from the next and 3 um clear of the
corners. Each group is held to its own stretch of edge, and the order within
a stretch is left to the pin placer. The top edge has no pins.
``sm_timestamp`` feeds all four lanes and enters at the middle of the bottom
edge.

.. list-table:: Pin order (um along the edge, from the lower-left corner)
   :header-rows: 1

   * - Edge
     - Stretch
     - Pins
   * - bottom
     - 2.65, 3.66
     - ``core_clk``, ``core_rst_n``
   * - bottom
     - 4.7 to 46.6
     - SM0 event port (134 pins), under lane 0
   * - bottom
     - 47.6 to 88.5
     - SM1 event port, under lane 1
   * - bottom
     - 89.0 to 95.0
     - ``sm_timestamp`` (20 pins)
   * - bottom
     - 95.5 to 136.4
     - SM2 event port, under lane 2
   * - bottom
     - 137.4 to 181.0
     - SM3 event port, under lane 3
   * - right
     - 42.0 to 76.8
     - ``m_axis_*``, ``trace_clk`` (at 42.0), ``trace_rst_n`` (133 pins),
       between the state row and the FIFO
   * - left
     - 3.0 to 41.0
     - ``scan_*`` (35 pins), ``scan_clk`` at 40.9
   * - left
     - 42.0 to 112.0
     - ``s_axil_*``, ``cfg_clk`` (at 42.0), ``cfg_rst_n`` (108 pins)

Power grid
~~~~~~~~~~

VDD and VSS form one mesh. Rails on M1 and M2 follow the rows, M5 and M6
straps cross the standard-cell area, and M7 straps run over the whole core as
the block's supply pins. Over each macro, within its halo, M5 straps at the
2.16 um grid step cross the macro's M4 supply rails and tie them to M6 and
M7. The V6 cuts are set to a pitch of 0.078 um, because cuts at the grid
generator's default pitch break the V6 spacing rule.

.. list-table:: Power grid (um, pitch between straps of one net)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
   * - M1, M2 rails
     - along the rows
     - 0.018
     -
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7, supply pins
     - vertical
     - 0.544
     - 0.096
     - 10.8
   * - M5 over the macros
     - vertical
     - 0.12
     - 0.072
     - 2.16

The 5.4 um pitch is 20 rows, and the 10.8 um pitch of M7 gives 17 straps of
each net across the core, which are the 17 supply pins of that net.

Sign-off computes the static drop at the power of the workload run at TT
(91.0 mW at 0.7 V, an estimate), with each net fed over its 17 M7 pins. The
macros draw 66.9 mW of it, from their typical Liberty views plus the stated
1.2 mW per 64x64 macro and 1.6 mW per 128x64 macro. The limit of 2% is 14 mV,
and both worst points lie in the middle of the state row.

.. list-table:: Static IR drop (estimate, typical-only macro views)
   :header-rows: 1

   * - Net
     - Drop
     - Worst point
   * - VDD
     - 1.204% (8.43 mV)
     - ``u_lane0.u_state.u_sram_hi`` at (42.4, 26.9) um
   * - VSS
     - 1.191% (8.34 mV)
     - ``u_lane1.u_state.u_sram_lo`` at (51.8, 26.9) um

Clocking
--------

Each functional clock enters at its pin and passes a root buffer (BUFx16f)
and the clock mux that selects ``scan_clk`` in shift mode. The mux is an AO22
cell with an inverted select, since the kit has no mux cell. Each clock then
drives a tree of its own. The core root mux is placed at the ``core_clk`` pin
in the lower-left corner. ``scan_clk`` reaches the three muxes through a small
tree of its own, which the tree builder balances against the depth of the
tree behind each mux.

.. list-table:: Clock trees (tree builder's report)
   :header-rows: 1

   * - Clock
     - Pin
     - Sinks
     - Tree buffers
     - Levels
   * - ``core_clk``
     - bottom, x = 2.65 um
     - 11,187
     - 414
     - 7 to 8
   * - ``cfg_clk``
     - left, y = 42.0 um
     - 488
     - 18, and 5 delay buffers
     - 4
   * - ``trace_clk``
     - right, y = 42.0 um
     - 300
     - 10
     - 5
   * - ``scan_clk``
     - left, y = 40.9 um
     - 3 root muxes
     - 8
     - 2 to 6

.. list-table:: Tree settings
   :header-rows: 1

   * - Setting
     - Value
   * - buffers
     - BUFx4, BUFx6f, BUFx8, BUFx12f and BUFx16f, all SLVT
   * - root buffer
     - BUFx16f (SLVT), with a non-default rule on the root net
   * - builder's skew target
     - 40 ps
   * - slew at the registers
     - 60 ps
   * - clock routing
     - M4 to M7
   * - trunk
     - every clock net spanning 40 um or more, kept on M6 and M7 (56 nets)
   * - macro clock pins
     - one BUFx12f (SLVT) per macro and clock, 12 in all
   * - cfg delay
     - BUFx4 (SLVT) stages before the cfg mux

While the tree is built, clock wires are estimated with the resistance of M5,
about a third of the kit's default clock estimate, since clock nets route on
M4 and above. Each queue and encoder clock gate stands in place of a tree
buffer rather than adding a level below the leaves.

A macro clock pin loads its net like a hundred registers (25 fF). Left to the
tree builder, the macros would get a tree of their own and be clocked well
before their registers. They are therefore taken off the clock nets before
the tree is built. Afterwards each gets a BUFx12f at its pins, driven from the
nearest tree buffer one level above the register leaves, so that the macros
arrive within the spread of their registers. The two clock pins of a state
macro share one buffer. The FIFO macros have one on ``wclk`` and one on
``rclk``.

Paths between ``cfg_clk`` and ``core_clk`` are single-cycle paths of the core
clock (see Clocks and modes), and the two clocks enter at separate pins with
no common tree. The cfg tree is therefore delayed until its mean arrival
matches the core tree's, so that these paths see only the spread within each
tree. The delay stands between the ``cfg_clk`` root buffer and the cfg mux,
so that ``scan_clk`` keeps its balance in shift mode. The flow adds one BUFx4
stage at a time until the cfg mean arrival at SS, from placement parasitics,
is no more than 10 ps below the core mean. The final layout took five stages
(123.8 ps to 226.4 ps against 233.3 ps). At sign-off the cfg mean arrival
differs from the core mean by +1.1, -1.6 and -3.9 ps at SS, TT and FF,
against the 30 ps allowed in the integration notes (Clocks).

Insertion and skew
~~~~~~~~~~~~~~~~~~

The insertion delay of the core tree was planned by segment at SS, before the
5% derate. The table compares the plan with the latest ``core_clk`` branch in
sign-off's worst setup path at SS (the launch clock of a path into lane 2's
encoder), which includes the late derate. The tree builder made no separate
trunk. The four levels above the leaves each span 40 um or more and are
routed on M6 and M7, and the trunk and tree segments are compared together.

.. list-table:: ``core_clk`` insertion at SS (ps)
   :header-rows: 1

   * - Segment
     - Planned
     - Measured
   * - pin, root buffer and mux
     - 40
     - 46.9
   * - trunk and tree
     - 155 (45 and 110)
     - 141.9 (four levels)
   * - leaf buffer and wire
     - 95
     - 51.5
   * - total
     - 290, about 305 with the derate
     - 240.3, derate included

The limits are 350 ps of insertion and 80 ps of skew for every clock at every
corner, and the plan allowed about 305 ps and 50 ps for ``core_clk`` at SS.
Insertion below is the latest arrival at a register or macro clock pin and
skew the spread of arrivals, on rising edges, with the early and late derates
applied and no common path removed. The derates alone spread a tree of about
240 ps by about 20 ps, which brings the core skew at SS just over the 50 ps
planned. The figures come from the project's clock check on the extracted
final layout.

.. list-table:: Clock insertion and skew (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 244.0, skew 51.8
     - 186.2, skew 37.8
     - 158.7, skew 34.0
   * - ``cfg_clk``
     - 239.1, skew 35.5
     - 181.7, skew 26.9
     - 151.0, skew 22.7
   * - ``trace_clk``
     - 157.6, skew 30.4
     - 122.8, skew 23.5
     - 104.8, skew 20.0
   * - ``scan_clk`` (shift)
     - 273.8, skew 58.4
     - 209.1, skew 43.6
     - 174.9, skew 36.4

Hold buffers
~~~~~~~~~~~~

Hold is repaired after the clock tree, after global routing and again on
extracted parasitics, mostly with HB delay cells (5,491 of the 5,591 cells).
The delay cells are barred from every other step. The first two repairs pad
only the endpoints whose hold slack is under a margin of 12 ps. The margin was
raised from 5 ps after the first routed layouts, where sign-off's extraction
read FF hold up to 5 ps worse than the flow's estimate. The hold report
classes a buffer by its loads first (a macro pin, a scan input), then by its
source (a port), and otherwise by the clocks of the shortest path through it
at FF.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Planned cells
     - Cells
     - Area (um2)
   * - cross-domain (cfg to core)
     - 1,500
     - 128
     - 10.5
   * - macro pins (estimate)
     - 1,600
     - 594
     - 47.7
   * - port inputs
     - 1,200
     - 1,064
     - 85.4
   * - scan shift
     - 1,000
     - 3,583
     - 214.5
   * - other
     - 1,000
     - 222
     - 18.4
   * - total
     - 6,300 (about 380 um2)
     - 5,591
     - 376.6

The budget is 8% of the standard-cell area. The plan put it at about 620 um2
of about 7,800 um2. The final layout has 8,915.8 um2 of standard cells, which
makes the budget 713.3 um2, and the hold cells take 376.6 um2 (4.22%). The
classes differ from the plan for these reasons.

- The plan counted about 50 ps (four or five HB1 cells) for each cfg-to-core
  endpoint, as if the two trees had nothing in common. The delayed cfg tree
  brings the two mean arrivals within 4 ps, so these endpoints see only the
  spread within each tree, and few cross-domain cells were needed.
- The macros' typical view asks for 50 ps of hold at every corner, which
  makes the macro-pin class an estimate. Write data, write address and
  enables come straight from registers in the channel. Nearly all of these
  cells sit on write-data pins, about one cell per pin and mostly HB2 or HB3,
  where the plan counted about two cells per pin. The read addresses pass the
  mux between the port registers and the flush walk and arrive late enough
  without padding.
- Port inputs come close to the plan. An input may change at the mean clock
  arrival (minimum input delay 0), so the input buffer and the padding must
  cover the register's hold time, the 10 ps uncertainty and the few ps by
  which the port register's clock is late.
- A scan path is a flip-flop's output wired straight to the next one's scan
  input, and the scan inputs are timed in both modes. Neighbours in a chain
  sit close together, and their clock arrivals at FF differ by at most 7.5 ps
  in sign-off's timing. Such a path still has only about 15 ps of hold slack
  at FF, close to the 12 ps margin. About 3,560 of the 11,931 scan inputs
  took a cell, mostly a single HB1.
- Other paths within one domain nearly always pass enough logic, and the core
  tree's spread at FF (34.0 ps) is below the 50 ps planned.

Scan chains
~~~~~~~~~~~

The sixteen chains are divided among the domains so that the longest chain
is as short as it can be. Each domain gets one chain, and each further chain
goes to the domain whose chains are then longest. Chains are stitched after
global placement. A domain's flip-flops are sorted by x and cut into equal
vertical stripes, one per chain, and each stripe is walked as a serpentine
through horizontal bands 2.7 um (10 rows) tall, so that neighbours in a chain
sit close together. ``scan_in[k]`` starts chain k and ``scan_out[k]`` ends
it.
In mode ``func`` each chain's scan ports are timed as ports of the chain's own
domain.

.. list-table:: Scan chains (stitching of the final layout)
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops each
   * - 0
     - ``trace_clk``
     - 280
   * - 1 to 14
     - ``core_clk``
     - 797 (odd chains) or 798 (even chains)
   * - 15
     - ``cfg_clk``
     - 486

The 44 synchronizer stages (the reset synchronizers, the Gray pointers and
the FIFO handshake) keep plain flip-flops and stay off the chains. A scan
flip-flop would put its input mux between the two stages and hang the next
scan input on the first stage's output, and both cut the time that the first
stage has to settle.

Release 1.1 ECO
---------------

This section describes how release 1.1 was built. It is rebuilt from its tag,
and release 2.0 carries ``STATUS.DROPPED`` in its RTL. Release 1.1 adds ``STATUS.DROPPED`` (see Overflow and resync) to the routed
1.0 layout as a functional ECO. The 1.0 RTL, bench, constraints and layout
scripts stay as they are, and make still builds the 1.0 database from them.
The RTL, reference model and bench change only as patches in ``eco/``,
which make applies to a copy. The copy is synthesized with the 1.0 settings,
and that netlist is the reference of the ECO's equivalence check.

The layout change is a gate-level patch written by hand, because a fresh
synthesis names its gates differently and its read cone would replace far
more than the change. The script finds the drop counters, the read-data
flip-flops and the read select by their register names. The kit's scan
flip-flops have only an inverted output, so each SM's flag is a NAND over
an AND tree that finds the counter at zero.

.. list-table:: ECO gates
   :header-rows: 1

   * - Function
     - Gates
     - Inputs
   * - counter at zero, per SM
     - 12 AND4, then 3 AND4
     - the inverted outputs of the 48 bits of ``SMn_DROPS``
   * - flag, per SM
     - NAND3
     - the three AND4 outputs
   * - read data, per SM
     - AO21 into the D input of read data bit 4+n
     - the flag and the select, ORed with the old D input
   * - ``STATUS`` select
     - AND4, AND5, NOR3, AND3
     - the read word (2), the held read and the cfg reset

The patch adds 72 gates and removes none. 280 nets change: the 192 counter
outputs, the 12 select inputs and the 4 old D inputs gain a sink, and 72
nets are new. Every 1.0 cell is locked while each new gate is placed at the
centre of its inputs (the AO21 at its flip-flop) and legalized. Fillers are
cleared only within 3 um and three rows of a new gate, and only the changed
nets are routed again, followed by fill and the GDS. The counters sit beside
the register block at the left edge, so the new wires are short. The new
paths run from ``core_clk`` to ``cfg_clk``, timed as one core cycle like the
counter reads. The scan chains, clock trees and every 1.0 cell keep their
places.

Release 2.0
-----------

Release 2.0 is implemented again from RTL, and the RTL freeze is lifted for
this change alone. Its reason is the rated load with every event a packet,
which release 1.1 does not hold. With one packet per entry a queue loses an
entry in every cycle in which the root takes nothing, and the root idled three
cycles at every periodic sync beat. The bench's ``overflow`` run failed on
1.1 at 20 of 30 seeds beyond sign-off's, and the rated window with periodic
sync beats drops packets on 1.1 at every accepted depth (run record Trace of
the rated load on 1.1).

Release 2.0 changes the queue and the root as described in Overflow and
resync, Packing tree and Stream and beats. ``STATUS.DROPPED`` moves from the
1.1 patch into the RTL unchanged. The outline, pin script and order, macro
places and power grid are those of 1.1, so the abstract seen by the chip is
the same.

The queue depth was set again to the accepted depth whose synthesis comes
nearest 50,000 instances and whose utilization at the frozen outline stays
within a point of 54%. Each run synthesized the release 2.0 RTL with the
functional constraints and ``QUEUE_DEPTH`` set in the environment, and the
utilization is the floorplan stage's figure after taps with the scan swap.

.. list-table:: Queue depth of release 2.0
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Registers
     - Area (um2)
     - Utilization at the floorplan
   * - 2
     - 51,528
     - 10,683
     - 9,682.7
     - 53.28%
   * - 3
     - 53,569
     - 11,347
     - 10,053.9
     - 55.39%
   * - 4
     - 56,172
     - 12,011
     - 10,453.5
     - 57.64%
   * - 5
     - 58,361
     - 12,675
     - 10,821.0
     - 59.73%

Depth 2 is chosen. A step of one entry in all four queues costs 2,000 to
2,600 cells, against about 1,300 in 1.0, because each entry now has its
append path. Release 1.0 had 48,888 cells and 53.9% at depth 4.


Release 2.1
-----------

Release 2.1 is the 2.0 RTL in the 2.0 layout frame, with its scan chains
ordered along the clock tree. The RTL, both modes' constraints, the outline,
pins, macro places, power grid, and the sixteen chains' ports, domains and
lengths stay those of 2.0, so function and the abstract seen by the chip are
unchanged. Only the netlist's scan connections, hold cells and the repairs
that follow them differ.

In 2.0 the chains are stitched at global placement, before the clock tree
exists, and a hop crosses between leaf nets wherever location puts it. A
scan hop carries no logic, so its FF hold slack before repair is about
17.5 ps within one leaf net, against the 12 ps repair margin. The timer
credits only the clock path that launch and capture share. Below their last
common pin the launch clock is derated early and the capture clock late, so
a hop between sibling leaves loses about 2.5 ps and a hop between branches
further up about 6 ps, and a nominal arrival difference adds to either.
Crossings held 2,227 of 2.0's 2,346 scan-shift hold cells.

The flow therefore orders the chains once the tree is built, in a stage
between the clock tree and its repair:

- The leaf nets of each domain are taken in the tree's order and cut into
  the chains' 2.0 lengths, so that each chain covers neighbouring branches.
  A chain cuts through a leaf net where its length ends.
- Within a chain, the flip-flops of one leaf net are consecutive. The order
  of the leaf parts and the flip-flops that leave and enter each part are
  chosen by the flow's FF hold slack of each hop, computed from the clock
  arrivals, the common-path credit at the last common pin and an offset for
  each launching flip-flop fitted on the placed hops.
- A hop expected to need a cell weighs as much as 20 um of hop wire. A hop
  longer than 5 um is taken only from a flip-flop that keeps 30 ps of SS
  ``func`` setup slack at about 1 ps per micron, because the scan input
  hangs on ``QN``, which also drives the functional loads.
- The first and last flip-flops of each chain are chosen with the port hops'
  own slack, and every chain starts and ends within 4 ps of its domain's
  mean clock arrival.
- The ``scan_in`` buffer's net feeds the new first flip-flop, and the
  ``scan_out`` buffer takes the new last one. No chain crosses a domain, and
  there is no lockup latch.

The hold margin stays at 12 ps and the hold uncertainty at 10 ps, because
sign-off reads up to 10.7 ps less than the flow's placement estimate on
some scan inputs.

.. list-table:: Release 2.1 against 2.0
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - scan-shift hold cells
     - 2,346 (139.9 um2)
     - 91 (5.5 um2)
   * - all hold cells
     - 4,406 (310.8 um2)
     - 2,175 (177.6 um2)
   * - standard-cell area
     - 8,735.5 um2
     - 8,607.1 um2
   * - routed utilization
     - 56.61%
     - 55.97%
   * - total wire length
     - 347,536 um
     - 349,978 um
   * - setup at SS in ``func``
     - +43.8 ps
     - +41.6 ps

Release 2.2
-----------

Release 2.2 is the 2.1 RTL and layout with corrected macro simulation models
and a testbench whose trace clock takes every phase against core_clk. The
RTL, constraints, netlist and layout are those of 2.1.

The project's models of both macros return an unknown word for a read and a
write of one address at the same simulation time, on either clock. The design
never uses such a read: the state stage forwards the word written on the
read's own edge (P4) and on the next (P3), and the FIFO reads an entry only
behind the synchronized write pointer and writes it again only behind the
synchronized read pointer. Up to 2.1 the models compared edge times rounded
to whole ns, so at a core period below 1 ns two state macro edges one period
apart could count as one, and the lane then used a read
that the model had made unknown. The models now compare exact times. The
fault lay in the simulation alone, and the silicon and netlists of every
release are unaffected.

The testbench's trace clock runs 0.25 ps a cycle off 1.25 core periods from a
start phase drawn from the seed, so that every run visits every 1 ps offset
of a trace rising edge from a core rising edge, exact coincidence included,
and fails if it does not. The project regression runs every testbench run at
the mission's 1.0 ns and at 0.909 ns.

Release 2.3
-----------

Release 2.3 adds a speed grade for the GPU's faster part, whose cluster spine
runs at 1.1 GHz. One routed layout is signed off at both grades, in the
outline, pins, macro places and power grid of 2.2, so the chip sees the same
abstract.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mission grade (ps)
     - Fast grade (ps)
   * - ``core_clk``
     - 1,000
     - 909
   * - ``cfg_clk`` (core_clk / 2, edge-aligned)
     - 2,000
     - 1,818
   * - ``trace_clk`` (asynchronous)
     - 1,250
     - 1,136
   * - ``scan_clk``
     - 10,000
     - 10,000

The ratio of trace_clk to core_clk stays 0.8, so the link carries the same
102.4 bits per core cycle and every throughput figure holds cycle for cycle.
Every other target holds at both grades in the same absolute figures:
uncertainties, derates, port budgets, hold at every corner, clock trees, hold
buffers, SLVT share and IR drop. The port budgets stay absolute because the
SMs, the trace fabric and the control bus give them in time.

The functional constraints take the grade from ``WTE_GRADE``. The bound on
the Gray pointers, the reset indications, the last flags and the raw resets
is 0.8 ns at both grades: the pointer bits must reach their synchronizer
within one fast core period of each other, and since the bound ignores clock
latency it leaves room for 80 ps of clock spread and 30 ps of jitter
(909 - 80 - 30, rounded down).

The RTL is that of 2.2. At the fast period two paths of the 2.2 netlist,
which was synthesized for 1,000 ps, miss as ripple chains: a 48-bit
counter's carry and the filter's 45-bit address range compare. Synthesized
for 909 ps with a margin, the same RTL builds both fast enough, and no path
of the fast grade calls for a change of the RTL.

The layout closes at the fast grade, whose periods are the shorter, and the
mission grade is judged on the same database. Synthesis times paths with a
late cell derate of 1.10, 5% over the layout's, as room for what placement
and the clock tree take. Without it, synthesis at 909 ps met its own
estimate while the range compare missed by 64 ps at placement.

Release 2.4
-----------

Release 2.4 is the 2.3 design with spare cells in its base layers, so that a
late change to the function can be made in the metal and via masks alone,
with gates that already stand within a short wire of any logic. The RTL,
constraints, outline, pins, macro places and power grid are those of 2.3,
both grades are signed off as in 2.3, and the chip sees the same abstract.

Spares stand in islands of 13 cells on two neighbouring rows, 2.7 um wide:

.. list-table::
   :header-rows: 1

   * - Row
     - Cells (all LVT)
   * - lower
     - SDFHx1, XOR2x1, AOI22x1, TIELOx1
   * - upper
     - OAI22x1, BUFx4, two NAND2x1, two NOR2x1, two INVx1, TIEHIx1

An island takes 1.458 um2. The mix covers what a late change in this block is
made of (a decode or enable term, a compare or parity bit, an inversion, a
register bit, a buffer for a long wire) and is not shaped for any one change.
The spare register is SDFHx1, the design's own register after the scan swap,
which has no reset because the design resets synchronously. A register added
by an ECO takes its reset through a NAND2 or NOR2 of its island. The xp cells
are barred by the flow, so every logic cell is x1.

Every logic input, and the register's D, SI and SE, is tied to the island's
tie-low, and every output is left open, so no spare switches. The tie-high
stands as a constant for an ECO. Each spare register's clock joins the root
mux output of its island's clock domain before the tree is built, so the tree
builder balances it as a sink and the timer finds no unclocked register. An
island takes the domain of most registers within a pitch of it, and the cfg
and trace domains first take the two islands with the most of their
registers around them, since the core domain holds most registers nearly
everywhere. Spare registers stay outside the scan chains, and their faults
are not counted, since they hold no function.

Islands stand on a lattice over the core, with a pitch of about 14 um, which
leaves no standard cell more than about 10 um in a straight line from an
island. The lattice outside the channels between the macros has 13 columns
and 8 rows (13.824 x 13.838 um). A square holds an island when at least 40% of
it is allowed area, which is the core less the macros, their 2 um halos, the
pin strips in front of the macro pins and the channels. That area is
13,118 um2 and gives 71 islands. At half, the strip under the FIFO macros was
left 11.6 um from an island. Each lane's channel between its state macros,
where the state stage lives, and the FIFO channel have lattices of their own
at the same pitch, and every square of them holds an island: 2 x 2 in each
lane channel (501 um2 allowed each) and 1 x 2 in the FIFO channel (363 um2).
That makes 89 islands, 1,157 cells and 129.8 um2, which is 1.5% of the
standard-cell area and 0.65% of the core. Utilization rises by about two
thirds of a point, inside the accepted band.

The spare stage runs after global placement and before the chains are
stitched, and saves its own database. Each island stands at the centre of
the allowed part of its square, snapped to the nearest free legal sites, and
is fixed, so detailed placement moves the logic around it. Logic spares and
ties are dont_touch. Spare registers are not, because a dont_touch register
stops the tree builder, so every later stage is checked to keep every spare
with its master, place and ties. Scan stitching, the chain order, repair and
the hold report leave spares out by name. The final netlist holds the spares
and the synthesized netlist does not.

Release 2.4.1
-------------

Release 2.4.1 is laid out again from RTL that takes and counts the event of
the first core cycle after a core reset and leaves every refused full packet
out of the overflow markers, as Resets and Overflow and resync state. The
flow, constraints, outline, pins, macro places, power grid and spare islands
are those of 2.4, both grades are signed off as in 2.4, and the chip sees the
same abstract. The change was not made in metal on the 2.4 database, because
the whole flow from RTL takes less than an hour with sign-off and leaves
every spare free for a later change.
