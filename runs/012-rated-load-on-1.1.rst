Trace of the rated load on 1.1
==============================

The bench run ``overflow`` of release 1.1 passed at sign-off's seed and
failed at most other seeds with "drops in a window that must have none".
This run traced it on a copy of release 1.1 (tag ``v1.1`` with its RTL and
bench patches applied; ``QUEUE_DEPTH`` 4, ``SYNC_INTERVAL`` 4096, 16 warps
per SM as the bench drives them). A probe top around the bench read the
queues, nodes, root and FIFO level by hierarchy every cycle and printed
them, without changing the bench or the design. It was built with Verilator
and run at seed 5 and seeds 100 to 129. The bench printed the same verdicts
with and without the probe, and in every failing seed the probe's drops in
the window equal the bench's count exactly.

Finding
-------

The reading of the architecture plan is confirmed. At the rated load the
queues move only when the root idles: in all 73 windows without a sync beat
the root never idled, nothing was dropped and each queue's count stayed
constant for all 1,582 cycles. Every failing seed has exactly one periodic
sync beat inside the failing window, and no window of a passing seed holds
one (31 of 31 seeds). Seed 5 and 10 of seeds 100 to 129 pass, 20 fail.

The probe corrects four details of the reading.

- One sync beat is enough. The queues already stood at 3 or 4 of 4 entries
  before the first periodic sync beat, left there by the resync after the
  capture start and after the 2 us stall, and the run holds only one
  periodic sync beat before its windows end.
- Most drops in a failing window are not the sync beat's own. The three
  idle cycles (interval, pad beat, sync beat) drop 3 to 16 packets over the
  four SMs. Each drop unsyncs a warp, whose next packet is a 28-nibble full
  packet. Full packets are refused while a queue has fewer than two free
  entries, which is the largest cause in 16 of the 20 failing windows, and
  groups of them lift the root's fill to 64 nibbles or more, which idles the
  root again (up to 257 cycles in a window). The cascade adds 1 to 1,446
  drops over 19 to 1,213 cycles. In the windows with more than 600 drops the
  packets average 27 to 32 bits. The FIFO never held more than 66 beats in
  a window.
- The sync stall of 1.1 can be longer than three cycles. Seed 104 reached
  the interval with 131 nibbles in the accumulator and idled six cycles,
  and the stall can reach seven.
- Passing seeds drop as much at their sync beat, outside the windows. A
  seed passes when the bench's settle after the stall ends after an almost
  fixed sync cycle (about 7,230 to 7,450), not because the design behaves
  otherwise.

Seed 116 at its sync beat shows the mechanism (cycle, root: T takes a group,
I interval, P pad beat, Y sync beat, G fill of 64 or more; fill; FIFO
beats; beat count and beat written; then per SM the queue count, what the
packet met, its length and the synced warps of 16)::

    C 7302 T 53 25 11 4095b 3a:6/16 3a:6/16 3a:6/16 4a:5/16
    C 7303 I 45 25 11 4096b 3a:6/16 3a:5/16 3a:6/16 4F:5/16
    C 7304 P 13 25 11 4097P 4F:6/16 4F:6/16 4F:6/16 4F:5/15
    C 7305 Y 0 25 11 4098Y 4F:6/15 4F:5/15 4F:6/15 4F:5/14
    C 7306 T 0 25 11 0- 4W:5/14 4W:6/14 4W:6/14 4W:6/13
    C 7307 T 22 25 11 0- 3a*6/13 3a*6/13 3a*6/13 3a*6/12
    C 7330 T 29 23 11 17- 3a:6/15 3a:6/15 3A:28/15 3A:28/14
    C 7331 G 75 22 11 17b 3a:6/15 3a:6/15 3r:28/15 3a:6/15
    C 7332 T 43 23 11 18b 4a:6/15 4a:6/15 3a:6/15 4a:6/15

.. list-table:: ``overflow`` on 1.1 by seed (window after the stall unless named; sync
   beat in core cycles from the window's start; drops F queue full, W marker waiting,
   Rq full packet refused for queue room, Rf refused for FIFO room, S stale delta)
   :header-rows: 1

   * - Seed
     - Verdict
     - Sync beat
     - Drops in window
     - By cause
     - Root idle in window
   * - 5
     - PASS
     - +2312
     - 0
     -
     - 0
   * - 100
     - FAIL (after the capture start)
     - +1528
     - 44
     - F21 W12 Rq11
     - I1 P1 Y1 G9
   * - 101
     - FAIL
     - +439
     - 165
     - F39 W44 Rq75 S7
     - I1 P1 Y1 G29
   * - 103
     - FAIL
     - +1472
     - 22
     - F6 W6 Rq9 S1
     - I1 Y1 G3
   * - 104
     - PASS
     - -917
     - 0
     -
     - 0
   * - 107
     - FAIL
     - +386
     - 1,162
     - F276 W361 Rq389 Rf96 S40
     - I1 P1 Y1 G218
   * - 113
     - PASS
     - -1402
     - 0
     -
     - 0
   * - 116
     - FAIL
     - +124
     - 1,459
     - F314 W386 Rq363 Rf346 S50
     - I1 P1 Y1 G257
   * - 124
     - PASS
     - +2247 (outside)
     - 0
     -
     - 0
   * - 126
     - FAIL
     - +927
     - 4
     - F2 W1 Rq1
     - I1 P1 Y1

The other seeds follow the same pattern: the 20 failing seeds hold their
sync beat between 103 and 1,528 cycles into the window, with 4 to 1,459
drops, and the 11 passing seeds hold it before the window or after it.

The rated window on 1.1
-----------------------

The strengthened sustained window of the ``workload`` run (64 warps per SM,
one indirect event per SM per cycle, ``SYNC_INTERVAL`` 64, 3,876 cycles)
was run on the 1.1 RTL built at three queue depths, at seed 1.

.. list-table:: Sustained window on 1.1
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Events per cycle
     - Drops
     - Lost packets
     - Markers
     - Bits per packet
     - Sync beats
   * - 2
     - 4.000
     - 6,039
     - 5,559
     - 886
     - 37.54
     - 47
   * - 4 (1.1's)
     - 4.000
     - 4,366
     - 4,092
     - 676
     - 33.14
     - 47
   * - 8
     - 4.000
     - 3,525
     - 3,296
     - 569
     - 31.29
     - 47

Every depth drops thousands of packets, so 1.1 does not hold the rated load,
and a deeper queue only postpones the loss. With ``make regress`` run on
the 1.1 RTL (three seeds), 27 of 117 runs failed, all in ``workload``, the
window at the reset interval and ``overflow``, at every depth.

Release 2.0
-----------

The fix follows from the finding: a queue must pass more than one packet per
cycle once the root has idled, and the root should idle less at a sync beat.
Release 2.0 packs short packets into the entries behind the head and lets
the root take a group in the sync beat's cycle (specification, Packing tree).
On the 2.0 RTL the same window gives 4.000 events per cycle, no drop, 23.6
bits per packet and 44 sync beats at depths 2, 4 and 8, and ``overflow``
passes at seed 5 and seeds 13 to 42 at all three depths (``make regress``,
1,170 of 1,170 runs, run 013).

Not run: the probe ran the bench's own settings alone, at depth 4; depths 2
and 8 were run only through the bench's verdicts. Each drop was given one
cause in a fixed order, so a stale packet that also met a full queue counts
as stale.
