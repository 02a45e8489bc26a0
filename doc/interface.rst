Interface specification
=======================

This document gives what is seen at the ports and registers of ``wte``. The
packet format, the encoding rules and the reset effects are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock (1.0 ns, or 909 ps at the fast grade) and its active-low reset
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1
     -
     - AXI4-Lite clock (2.0 ns, or 1,818 ps, edge-aligned with ``core_clk``) and reset
   * - ``trace_clk``, ``trace_rst_n``
     - in
     - 1
     -
     - AXI4-Stream clock (1.25 ns, or 1,136 ps, asynchronous) and reset
   * - ``smN_ev_valid``
     - in
     - 1
     - core
     - event valid, N = 0 to 3
   * - ``smN_ev_ready``
     - out
     - 1
     - core
     - high whenever the core domain is out of reset
   * - ``smN_ev_warp``
     - in
     - 6
     - core
     - warp within the SM
   * - ``smN_ev_pc``
     - in
     - 45
     - core
     - branch address
   * - ``smN_ev_mask``
     - in
     - 32
     - core
     - active mask after the branch
   * - ``smN_ev_kind``
     - in
     - 3
     - core
     - branch kind
   * - ``smN_ev_taken``
     - in
     - 1
     - core
     - taken flag
   * - ``smN_ev_target``
     - in
     - 45
     - core
     - branch target
   * - ``sm_timestamp``
     - in
     - 20
     - core
     - shared timestamp, sampled with every event and in every cycle
   * - ``m_axis_tdata``
     - out
     - 128
     - trace
     - stream beat
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - trace
     - beat valid, sync beat
   * - ``m_axis_tready``
     - in
     - 1
     - trace
     - beat accepted
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,
       ``s_axil_r*``
     -
     -
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock (10 ns)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - both 1 in scan shift, both 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan
     - chain inputs and outputs

Event port
----------

An event is taken at every rising edge of ``core_clk`` at which
``smN_ev_valid`` and ``smN_ev_ready`` are high. ``smN_ev_ready`` is low while
the core domain is in reset and high otherwise, including the first cycle
after the reset ends. It does not depend on ``smN_ev_valid``, on the capture or
on the trace link.

AXI4-Stream master
------------------

``m_axis_tvalid`` rises only with a beat to send, and ``m_axis_tdata`` and
``m_axis_tlast`` stay unchanged until the beat is taken (``m_axis_tready``
high). ``m_axis_tvalid`` is low while the trace domain is in reset and in the
first trace cycle after it. A core reset alone does not withdraw an offered
beat.

AXI4-Lite slave
---------------

The slave takes one write and one read at a time. A write is taken when its
address and data have both arrived, in any order. ``s_axil_bvalid`` follows
one or more cycles later and stays high until ``s_axil_bready``. A read returns
``s_axil_rvalid`` one or more cycles after its address and stays until
``s_axil_rready``. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``
are low while the cfg domain is in reset.

A read and a write may be taken in the same cycle. When they address the same
register, the read returns the value before the write. A write applies
``s_axil_wstrb`` byte by byte to read-write fields, and a W1 field acts only
when its byte is strobed. An address that is not listed below answers DECERR
(``2'b11``) on reads and writes and changes nothing, with read data zero.
Writes to read-only registers are ignored and answer OKAY. The two low address
bits are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x5754_4501
     - block identifier
   * - 0x004
     - ``CTRL``
     - 0
     - RW
     - 0
     - ``ENABLE``: capture running
   * -
     -
     - 1
     - W1
     - 0
     - ``FLUSH``: writing 1 clears ``ENABLE`` (whatever bit 0 of that write
       holds) and starts a flush. Reads 0.
   * -
     -
     - 2
     - RW
     - 0
     - ``ADDR_FILTER``: apply the address range
   * - 0x008
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``CAPTURING``: the lanes accept events. Reads 0 while the core domain
       is in reset.
   * -
     -
     - 1
     - RO
     - 0
     - ``FLUSH_BUSY``: a flush walk is running
   * -
     -
     - 2
     - RO
     - 0
     - ``FLUSH_DONE``: set when a flush has written its last beat, cleared by
       the next flush or capture start
   * -
     -
     - 3
     - RO
     - 0
     - ``LINK_UP``: the FIFO handshake is complete and the trace side is out
       of reset
   * -
     -
     - 7:4
     - RO
     - 0
     - ``DROPPED``, added in release 1.1: bit 4+n reads 1 while
       ``SMn_DROPS`` is not zero
   * - 0x00C
     - ``SM_ENABLE``
     - 3:0
     - RW
     - 0xF
     - trace SM n when bit n is 1
   * - 0x010
     - ``WARP_MASK_LO``
     - 31:0
     - RW
     - 0xFFFF_FFFF
     - trace warp n (0 to 31) of every SM when bit n is 1
   * - 0x014
     - ``WARP_MASK_HI``
     - 31:0
     - RW
     - 0xFFFF_FFFF
     - warps 32 to 63
   * - 0x018
     - ``ADDR_LOW_LO``
     - 31:0
     - RW
     - 0
     - lowest traced ``pc``, bits 31:0
   * - 0x01C
     - ``ADDR_LOW_HI``
     - 12:0
     - RW
     - 0
     - bits 44:32
   * - 0x020
     - ``ADDR_HIGH_LO``
     - 31:0
     - RW
     - 0xFFFF_FFFF
     - highest traced ``pc``, bits 31:0
   * - 0x024
     - ``ADDR_HIGH_HI``
     - 12:0
     - RW
     - 0x1FFF
     - bits 44:32
   * - 0x028
     - ``SYNC_INTERVAL``
     - 15:0
     - RW
     - 0x1000
     - beats between periodic sync beats, 0 for none. The rated load
       holds at 64 or more.
   * - 0x02C
     - ``COUNTER_CLEAR``
     - 0
     - W1
     - 0
     - writing 1 clears every counter. Reads 0.
   * - 0x040, 0x044
     - ``BEATS_LO``, ``BEATS_HI``
     - 31:0, 15:0
     - RO
     - 0
     - beats written into the output FIFO, sync and padded beats included
   * - 0x100 + 0x20 n
     - ``SMn_EVENTS_LO``, ``_HI`` (+4)
     - 31:0, 15:0
     - RO
     - 0
     - events taken at SM n's port while the capture runs
   * - 0x108 + 0x20 n
     - ``SMn_PACKETS_LO``, ``_HI`` (+4)
     - 31:0, 15:0
     - RO
     - 0
     - packets written into SM n's queue, markers not included. A packet
       that joins an entry counts as one.
   * - 0x110 + 0x20 n
     - ``SMn_DROPS_LO``, ``_HI`` (+4)
     - 31:0, 15:0
     - RO
     - 0
     - packets dropped at SM n's queue

Unused bits read 0. The counters are 48 bits wide, wrap at 2^48, belong to the
core domain and are cleared by a core reset and by ``COUNTER_CLEAR``, but not
by a cfg reset. Reading a counter's ``_LO`` word copies bits 47:32 of the same
counter into a holding register, and reading its ``_HI`` word returns that
register, so a read of ``_LO`` and then ``_HI`` gives one consistent value of a
running counter.

``DROPPED`` is the OR of the 48 bits of each SM's drop counter and holds no
state of its own. It clears exactly as the counter does, by a core reset or by
``COUNTER_CLEAR``, and a cfg or trace reset alone leaves it. A counter that
wraps to exactly zero after 2^48 drops reads 0 in ``DROPPED``. In release 1.0
bits 7:4 of ``STATUS`` read 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an event and a filter write in one cycle
     - the core copy of the settings follows the register within two core
       cycles after the write takes effect. Events in those two cycles may
       see either setting. Events after them see the new one. The filter
       settings that one write changes reach the lanes together, so no event
       sees a mix of old and new ones. A cfg reset acts as a write of every
       reset value.
   * - an event and a write of ``CTRL.ENABLE`` (a ``FLUSH`` write included)
     - events in the three core cycles after the write takes effect may see
       the capture running or stopped. Later events see the new state.
   * - an AXI4-Lite read and write in one cycle
     - both are served. A read of the written register returns the old value.
   * - a counter read while it counts
     - ``_LO`` returns the value at the read. ``_HI`` returns bits 47:32 as
       they were at the last ``_LO`` read of that counter.
   * - ``COUNTER_CLEAR`` while a counter counts
     - the counter is zero after the clear, and counts from the next cycle
   * - a flush during traffic
     - the capture stops, events are rejected, the walk sends the pending
       atoms of every synced warp, and no walk packet is dropped while the
       link is up
   * - a drop other than a refused full packet while an overflow marker waits
     - the dropped count grows by one, and one marker carries the total
   * - a capture start during a flush
     - ``ENABLE`` reads 1 at once. The capture starts one or two core cycles
       after the last lane's walk has ended, and which of the two is free.
       A decoder may rely only on the order: every walk packet of an SM is
       in its queue before the capture starts, so it is written ahead of that
       SM's first event packet of the new capture, and the sync beat of the
       capture start may come before or after any walk packet still waiting.
   * - a flush while the capture is stopped and nothing is pending
     - the walk runs, sends nothing, and ``FLUSH_DONE`` is set
   * - a ``STATUS`` read whose address is taken after the response to a
       ``FLUSH`` write
     - shows ``FLUSH_BUSY`` or that flush's ``FLUSH_DONE``, unless a capture
       start or a core or cfg reset has come between
   * - a write or read to an unmapped address
     - DECERR, nothing changes, read data 0
   * - a ``STATUS`` read in the cycle of a drop
     - ``DROPPED`` gives the drop counter as it stands at the clock edge that
       loads the read data, as a ``_LO`` read does. A drop counted at that
       edge shows from the next read.
   * - a ``STATUS`` read and ``COUNTER_CLEAR``
     - a read whose address is taken at or before the edge that raises
       ``BVALID`` for the clear returns the flags from before the clear. A
       read whose address is taken after that edge returns the cleared flags,
       0 for every SM with no drop since.
   * - a ``STATUS`` read in the first cycle after a core reset ends
     - ``DROPPED`` reads 0, because the reset has cleared every counter
   * - a ``STATUS`` read in the first cycle after a cfg reset ends
     - no read is taken in that cycle, because ``ARREADY`` is low. The first
       read returns ``DROPPED`` of the counters, which the cfg reset has not
       cleared.
   * - a ``STATUS`` read in the first cycle after a trace reset ends
     - the trace reset neither sets nor clears ``DROPPED``. Packets dropped
       while it lasted count, and show as any drop does.
