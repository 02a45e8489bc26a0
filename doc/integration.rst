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

Hand-off files
--------------

``make handoff`` writes the files below from the routed layout into
``build/wte/handoff`` (``HANDOFF_DIR``). Every timing file is written in a
layout session of its own with one corner loaded, because with several
corners loaded a timing view takes the slow corner's clock-to-output at the
fast one.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and use
     - Made by
   * - ``wte.odb``
     - routed database, in the layout tool's own format
     - ``make handoff``, run 009 (release 1.0)
   * - ``wte.def``
     - routed layout as DEF, for tools that read the kit's LEF files
     - ``make handoff``, run 009 (release 1.0)
   * - ``wte.gds``
     - merged layout with the cells' GDS, for the chip's stream-out. The
       two SRAM masters are empty cells, because the kit has no layout for
       them.
     - ``make handoff``, run 009 (release 1.0)
   * - ``wte.lef``
     - abstract for placement and routing at the chip level, with the pins
       and a blockage on every occupied layer
     - ``make handoff``, run 009 (release 1.0)
   * - ``wte.v``
     - routed netlist with the clock trees, scan chains and hold buffers
     - ``make handoff``, run 009 (release 1.0)
   * - ``wte.ss.spef``, ``wte.tt.spef``, ``wte.ff.spef``
     - parasitics of the routed layout at each corner
     - ``make handoff``, run 009 (release 1.0)
   * - ``wte_func.ss.sdc`` and the like, for ``func`` and ``shift`` at
       ``ss``, ``tt`` and ``ff``
     - constraints of one mode at one corner, standing alone, for timing the
       block from its netlist and SPEF
     - ``make handoff``, run 009 (release 1.0)
   * - ``wte_func.ss.lib`` and the like, for ``func`` and ``shift`` at
       ``ss``, ``tt`` and ``ff``
     - timing view of one mode at one corner, cell ``wte`` in library
       ``wte_func_ss`` and so on
     - ``make handoff``, run 009 (release 1.0)

The kit has one set of extraction rules, so the three SPEF files carry the
same values. They come from the layout tool's extraction, which is not the
one that sign-off uses. Timed in the layout tool at ``ss``, they give 6.9 ps
less setup slack and 1.9 ps more hold slack than the sign-off extraction
(run 008).

Constraints
~~~~~~~~~~~

The project's own constraints count each port budget from the mean clock
arrival at the registers, and they find that reference when they are read,
through procedures of the sign-off command that exist on the build machine
only. The hand-off constraints hold the result. Each input and output delay
names the clock pin of the register whose arrival lies nearest the mean
(``-reference_pin``), and every other constraint is written out as the timer
holds it, port by port.
The register differs from corner to corner, so there is one file for each
mode and corner. Times are in ps and capacitances in fF, as in the kit's
Liberty. The reasons for the exceptions stand in the project's constraints.

``make handoff`` times the routed layout at each corner with the project's
constraints and with the hand-off constraints, on the hand-off SPEF, and
fails unless the setup and hold slack of every endpoint is the same. On other
parasitics the nearest register can be another one. It then shares another
part of the clock tree with each port register, so the common-path credit of
a port path changes. With the sign-off extraction this moved single port
paths by up to 7.5 ps and the worst slack by up to 1.0 ps (run 008).

In ``shift``, ``scan_en`` holds every clock gate open, and the reference
register of a shift file can sit behind a gate, as it does at all three
corners in runs 008 and 009. A timer that passes no clock edge
through a gate whose enable is held at 1 (OpenSTA does so) leaves those
registers without a clock, and the port budgets that refer to them are then
lost. Such a timer must be set to pass the clock through open gates before
it reads the shift constraints.

Timing views
~~~~~~~~~~~~

The views are written from the hand-off constraints without the port
drivers, because a view would otherwise count the driver into every arc. The
``shift`` views also leave ``scan_en`` free, so that they carry its setup and
hold against ``scan_clk``. ``scan_mode`` is a constant in both modes and has
no arcs. Every port is registered next to its pin, so no port arc passes an
SRAM macro, and the views do not rest on the macros' typical-only timing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Arcs at the ports
   * - ``func``
     - setup and hold of every data input and raw reset against its own
       clock, and clock-to-output of every output. ``scan_in`` and
       ``scan_out`` are timed against the clock of their chain's domain.
   * - ``shift``
     - setup and hold of every input against ``scan_clk``, ``scan_en``
       included, and clock-to-output of every output from ``scan_clk``

A view holds no path exceptions. The raw resets therefore keep a hold check
and a single-cycle setup check, where the constraints give them a 1.0 ns
bound and no hold check, so the view is tighter than the block at those
pins.

Checks
~~~~~~

``make handoff`` ends with a check of the folder. It fails if a file is
missing or empty, if a constraints file reads another file, the environment
or a path of the build machine, or lacks its clocks or its register-based
port budgets, and if a timing view does not read back with the arcs in the
table above. ``make handoff-cases`` shows that the check fails on a missing
view, on the project's own constraints and on a functional view in place of
a shift view.
