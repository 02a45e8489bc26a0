Integration notes
=================

``wte`` is one flat block with four clocks, two modes and ten SRAM macros. This
document gives what the chip needs to know to place it under the SM column,
clock it, reset it and read its stream.

Outline and pins
----------------

The outline is a rectangle 1.6 times as wide as tall, sized so that standard
cells, taps and macros fill 54% of the core, with 2 um between core and die.
Signals route on M1 to M7. The supply pins are the M7 straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Order
   * - bottom
     - ``smN_ev_*``, ``sm_timestamp``, ``core_clk``, ``core_rst_n``
     - SM0 to SM3 from left to right, each under its own lane, ``core_clk``
       at the lower-left corner
   * - right
     - ``m_axis_*``, ``trace_clk``, ``trace_rst_n``
     - below the output FIFO
   * - left
     - ``s_axil_*``, ``cfg_clk``, ``cfg_rst_n``
     - above the scan ports
   * - left, low
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     -

Every input and output is registered next to its pin. Inputs expect a
``BUFx2_ASAP7_75t_R`` driver (clocks ``BUFx4_ASAP7_75t_R``), and outputs drive
4 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Insertion and skew at every corner
   * - ``core_clk``
     - 1.0 ns
     - enters at the lower-left corner from the cluster spine
     - at most 350 ps, skew at most 80 ps
   * - ``cfg_clk``
     - 2.0 ns
     - same source as ``core_clk``, 2:1, rising edges aligned at the pins
     - balanced to the core tree's mean insertion within 30 ps
   * - ``trace_clk``
     - 1.25 ns
     - asynchronous to both
     - at most 350 ps, skew at most 80 ps
   * - ``scan_clk``
     - 10 ns
     - reaches all three roots through the clock muxes in shift
     - skew at most 80 ps over all flip-flops

Port budgets count from the mean clock arrival at the registers. The chip
must deliver ``core_clk`` and ``cfg_clk`` edge-aligned at the pins, because
every path between them is timed as a single-cycle path of the core clock.
Only the FIFO's Gray pointers and the reset handshake cross between the trace
domain and the others, bounded at 1.0 ns.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``smN_*``, ``sm_timestamp``
     - 0 to 500 ps of ``core_clk``
     - 0 to 500 ps
   * - ``m_axis_tready``
     - 0 to 550 ps of ``trace_clk``
     -
   * - ``m_axis_*``
     -
     - 0 to 500 ps
   * - ``s_axil_*``
     - 0 to 900 ps of ``cfg_clk``
     - 0 to 800 ps
   * - every port in shift
     - 0 to 5 ns of ``scan_clk``
     - 0 to 5 ns

Resets
------

Each domain has its own active-low reset, which may be asserted and released
at any time and independently. Each is synchronized inside the block by two
flip-flops, so it must be held for at least two cycles of its own clock to be
seen, and its effect begins two cycles after assertion. At power-up all three
resets must be asserted together until every clock has run at least two
cycles. The effect of each reset alone is given in the specification.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``cfg_clk``, ``trace_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every flip-flop

There are sixteen scan chains, each within one functional clock domain.
Synchronizer stages are not on the chains.

Reading the stream
------------------

A decoder takes the beats in order and reads each as 32 nibbles, nibble 0 in
``tdata[3:0]``. It starts at a beat with ``tlast`` high (a sync beat), which
holds nothing but the sync type, and parses packets from nibble 0 of the next
beat, skipping zero nibbles. A packet may continue into the next beat. At a
sync beat it discards any partial packet. Each warp's history starts with a
full packet, and a delta packet applies to the warp's state as left by its
previous packet. An overflow marker tells how many packets of its SM were
lost. The warps whose packets were lost restart with a full packet.

IR drop
-------

The block is flat, so its static IR-drop limit of 2% per rail is its own.
When it is placed under a chip grid, the chip's drop down to the M7 pins adds
to it, and the chip's budget must leave room for both.
