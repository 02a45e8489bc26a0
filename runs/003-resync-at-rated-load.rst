Resync at the rated load
========================

The ``overflow`` bench run starts a capture at the rated load (four SMs, one
event per cycle each, about 24 bits per packet once synced) with every warp
unsynced, and stalls TREADY for 2 us at full load. Drops must stop within a
bound derived from the link's margin, 256 full packets of 112 bits at 6.4
bits per core cycle, or 4,480 cycles (5,600 with the bench's polling).

.. list-table::
   :header-rows: 1

   * - Commit
     - Full-packet rule
     - Capture start
     - After the 2 us stall
   * - 97ab1c1
     - admitted into an empty queue while the FIFO holds fewer than 64 beats
     - 1 to 4 warps never sync, drops never stop
     - same
   * - 3307ce7
     - FIFO room alone, a marker for each refusal
     - 12,394 full packets dropped against 3,203 decoded, drops go on
     - drops go on
   * - decd24e
     - FIFO room alone, no marker for a refusal
     - 3,660 deltas and 10,241 full packets lost, drops stop after 5,705
       cycles
     - 8,283 deltas lost
   * - 4c96850
     - FIFO room, and a free entry left after the full packet
     - 294 deltas and 633 full packets lost, drops stop after 1,277 cycles
     - drops stop after 785 cycles

Cause. At this load every event sends a packet and the tree takes at most one
per cycle from each queue, so a queue drains only through drops. An empty
queue therefore never comes, which kept some warps out for good under the
first rule. A marker for every refused full packet cost as much of the link
as a delta, so the resync never gained bandwidth. Probes on the queues showed
the last cause: full packets admitted while the FIFO had room arrived four at
a time, stalled the root 175 to 207 cycles in 500, and every stall left one
more entry in every queue. Full queues then dropped deltas of synced warps,
whose full packets stalled the root again.

Fix. A refused full packet is counted in ``SMn_DROPS`` but sends no marker,
since its warp's next packet is a full one. A full packet is admitted only
while the FIFO holds fewer than 64 beats and the queue keeps a free entry
after it (two while a marker waits). A further variant that packs several
short packets into one entry lost no delta at all and stopped after 539
cycles, at the cost of a 160-bit shifter per queue. It was not taken, since
the simpler rule meets the bound.
