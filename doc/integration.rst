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
     - Period (mission, fast grade)
     - Relation
     - Insertion and skew at every corner
   * - ``core_clk``
     - 1.0 ns, 909 ps
     - enters at the lower-left corner from the cluster spine
     - at most 350 ps, skew at most 80 ps
   * - ``cfg_clk``
     - 2.0 ns, 1,818 ps
     - same source as ``core_clk``, 2:1, rising edges aligned at the pins
     - balanced to the core tree's mean insertion within 30 ps
   * - ``trace_clk``
     - 1.25 ns, 1,136 ps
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
domain and the others, bounded at 0.8 ns at both grades (1.0 ns up to
release 2.2).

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

Spare cells
-----------

The base layers hold 89 islands of spare cells for a later metal-only change,
on a lattice of about 14 um over the standard-cell area, with four islands in
each lane's channel between its state macros and two in the FIFO channel.
Each island is named ``spare_NN`` and holds, on two rows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Masters
   * - ``spare_NN_nand2_0``, ``spare_NN_nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
   * - ``spare_NN_nor2_0``, ``spare_NN_nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
   * - ``spare_NN_inv_0``, ``spare_NN_inv_1``
     - ``INVx1_ASAP7_75t_L``
   * - ``spare_NN_xor2``, ``spare_NN_aoi22``, ``spare_NN_oai22``
     - ``XOR2x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
   * - ``spare_NN_buf``
     - ``BUFx4_ASAP7_75t_L``
   * - ``spare_NN_flop``
     - ``SDFHx1_ASAP7_75t_L``
   * - ``spare_NN_tielo``, ``spare_NN_tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``

Every logic input and the register's D, SI and SE are on the island's net
``spare_NN_lo`` from its tie-low, and every output is open. The tie-high's
output is free for a constant. Each spare register is clocked from a leaf of
its island's domain tree with no clock gate on the way: 85 in the core
domain, 2 in the cfg domain and 2 in the trace domain. The spare stage's
record (``4_2_spares.txt`` in the layout's build folder) lists every island
with its region and domain and every cell with its place, and
``make spares-check`` reads a database against it.

A change that uses spares must keep these rules:

- A spare register brought into use joins the nearest scan chain of its own
  clock domain, between two registers of that chain, with its SE on the
  ``scan_en`` tree. A chain never crosses a domain, since shift has no lockup
  latch. The change's record gives the FF hold slack in ``shift`` of the new
  hops.
- A register that needs a reset takes it synchronously through a NAND2 or
  NOR2 of its island. The spare register has no reset pin.
- A spare taken out of its tie must leave no input of its island floating:
  each unused input stays on ``spare_NN_lo``.
- Inserting a spare gate into a path costs delay. The cost at the islands'
  largest reach, and the endpoints whose fast-grade slack is below it, are
  given in the release's run record. A change on such a path must rewire or
  replace a gate rather than insert one, or be signed off at the mission
  grade alone.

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

``make handoff`` writes the files below from a routed layout into a folder of
their own. ``HANDOFF_SOURCE`` names the layout and ``HANDOFF_DIR`` the folder,
by default the routed layout and ``build/wte/handoff``. Release 1.1 was
handed off from the ECO layout by ``make eco-handoff`` at tag ``v1.1``.
Release 2.0 hands off the same abstract as 1.1: the same size, pins, pin
shapes, layers and obstructions (``make abstract-compare``, run 013), and
release 2.1 the same as 2.0 (run 016). Release 2.2 is the 2.1 layout, and
its files were written again from a clean checkout (run 019). Every
timing file is written in
a session of its own with one corner loaded, because with several corners
loaded a timing view takes the slow corner's clock-to-output at the fast one.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and use
     - Made by
   * - ``wte.odb``
     - routed database, in the layout tool's own format
     - run 009 (release 1.0), release 1.1 hand-off, runs 013 and 014
       (release 2.0), run 016 (release 2.1)
   * - ``wte.def``
     - routed layout as DEF, for tools that read the kit's LEF files
     - run 009 (release 1.0), release 1.1 hand-off, runs 013 and 014
       (release 2.0), run 016 (release 2.1)
   * - ``wte.gds``
     - merged layout with the cells' GDS, for the chip's stream-out. The
       two SRAM masters are empty cells, because the kit has no layout for
       them.
     - run 009 (release 1.0), release 1.1 hand-off, runs 013 and 014
       (release 2.0), run 016 (release 2.1)
   * - ``wte.lef``
     - abstract for placement and routing at the chip level, with the pins
       and a blockage on every occupied layer
     - run 009 (release 1.0), release 1.1 hand-off, runs 013 and 014
       (release 2.0), run 016 (release 2.1)
   * - ``wte.v``
     - routed netlist with the clock trees, scan chains and hold buffers
     - run 009 (release 1.0), release 1.1 hand-off, runs 013 and 014
       (release 2.0), run 016 (release 2.1)
   * - ``wte.ss.spef``, ``wte.tt.spef``, ``wte.ff.spef``
     - parasitics of the routed layout at each corner
     - run 009 (release 1.0), release 1.1 hand-off, runs 013 and 014
       (release 2.0), run 016 (release 2.1)
   * - ``wte_mission_func.ss.sdc``, ``wte_fast_func.ss.sdc`` and the like,
       for each grade (``mission``, ``fast``), ``func`` and ``shift`` at
       ``ss``, ``tt`` and ``ff``
     - constraints of one grade and mode at one corner, standing alone, for
       timing the block from its netlist or DEF and its SPEF. Up to release
       2.2 they were named ``wte_func.ss.sdc`` and so on, at the mission grade.
     - release 1.1 hand-off, runs 013 and 014 (release 2.0), run 016
       (release 2.1)
   * - ``wte_mission_func.ss.lib``, ``wte_fast_func.ss.lib`` and the like,
       for each grade, ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
     - timing view of one grade and mode at one corner, cell ``wte`` in
       library ``wte_fast_func_ss`` and so on (``wte_func_ss`` up to 2.2)
     - release 1.1 hand-off, runs 013 and 014 (release 2.0), run 016
       (release 2.1)

From release 2.3 the block is signed off at two speed grades on one layout,
and the chip takes the constraints and views of the grade it runs at. The
``mission`` files time core_clk at 1,000 ps, cfg_clk at 2,000 ps and
trace_clk at 1,250 ps, and the ``fast`` files at 909, 1,818 and 1,136 ps.
Port budgets, uncertainties and bounds are the same in both. The timing views
of the two grades differ only in their library names, because a view's port
arcs do not depend on the clock period, and the hand-off check therefore
reads each grade's clock periods from its constraints. The ``shift`` files
are equal for both grades apart from their names.

The constraints and timing views of run 009 came from earlier rules. Their
port budgets were resolved by the layout tool's timer, the shift files held
``scan_en`` at its port, and the functional views kept arcs at the raw
resets. The files of releases 1.1, 2.0 and 2.1 are made by the rules described
below, and ``make handoff`` at tag ``v1.1`` makes release 1.0's the same
way.

A simulation of the block at the chip level needs models of the two SRAM
macros, which the kit does not provide. The project's models in ``models/``
return an unknown word for a read and a write of one address at the same
time, as the macros may. Use those of release 2.2 or later. Earlier ones
compared edge times rounded to whole ns, so at a core period below 1 ns they
also returned unknown words for reads one edge after a write, and the block
sent wrong packets in simulation only.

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
holds it, port by port. The register differs from corner to corner, so there
is one file for each mode and corner. Times are in ps and capacitances in
fF, as in the kit's Liberty. The reasons for the exceptions stand in the
project's constraints.

The result is taken from OpenSTA, the timer that sign-off uses, on the
hand-off DEF and SPEF. Many registers lie within a fraction of a picosecond
of the mean, and the layout tool's timer picks other ones, so files resolved
there are timed differently by OpenSTA (see the figures below). OpenSTA
reads the project's constraints as sign-off does, on copies of the kit's
sequential libraries in which the clock gates' clock arcs carry no
condition. Read that way by hand on the sign-off command's own ``ss``
parasitics of the 1.0 layout, the shift constraints picked the same
reference register as sign-off and gave its figures to the last digit
(4,519.817 ps setup, 26.182 ps hold).

OpenSTA times a reference pin on the same side of the variation window as
the data path: the late clock arrival for setup and the early one for hold,
with no common-path credit. Some timers take it as a capture clock instead,
with the early arrival for setup, the late one for hold and common-path
credit. Such a timer reads less slack at every output with a reference pin,
by up to 21.5 ps (``scan_out`` at ``ss``) and by 10 to 16 ps at the
``smN_ev_ready`` outputs of the 1.0 layout (run 010). The block's output
margins are large enough for either reading (at least 112 ps of setup and
35 ps of hold in ``func``), but the chip's budget should be checked with
the chip's own timer.

In ``shift`` the project's constraints hold ``scan_en`` at 1 at its port,
which holds every clock gate's test enable at 1 as well. The kit's clock
gates condition their falling clock arc on the enables and leave the rising
arc without a condition, and OpenSTA drops that rising arc while a condition
holds. The registers behind the gates (21 in 1.1, 13 in 2.0) then have no clock, and a port
budget that refers to one of them is lost. The hand-off shift files
therefore hold ``scan_en`` at 1 on the ``SE`` pin of each scan flip-flop
(10,639 in 2.0) and at 0 on the ``SE`` pin of each clock gate, with the gates'
functional enables free. OpenSTA then passes the clock through every gate on
the kit's own Liberty, and the timed paths stay the same, because
``scan_en`` has no input delay in ``shift``.

``make handoff`` times each grade, mode and corner twice in OpenSTA on the
hand-off DEF and SPEF (``make handoff-sta``). The project's constraints are timed as
sign-off reads them, in the session that writes the file, and the hand-off
file is timed alone, on the kit's own Liberty, in a session of its own. The
target fails on a warning while the hand-off files are read, on any
unconstrained endpoint or register without a clock, on a missing report and
on any endpoint whose setup or hold slack differs between the two. At the
fast grade OpenSTA warns, on the project's constraints, that core_clk and
trace_clk have no common period (909 and 1,136 ps). Every path between them is
under a ``set_max_delay`` bound, so the warning moves no slack. The hand-off
files time the same paths without it, and the target lists it as a note. Each mode
and corner has about 22,270 setup and 22,270 hold endpoints in 2.0 (24,850
in 1.1). The ``sta``
program, reading ``wte.v`` in place of the DEF, gave the same slack at every
endpoint with the shift file at ``ss`` (release 1.1 hand-off, by hand). It
warns only that the fill and tap cells in the netlist have no timing model.

.. list-table:: Worst slack in ps, equal for both sets, with no differing or unconstrained endpoint
   :header-rows: 1

   * - Layout
     - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - 1.0
     - func
     - 45.806 / 29.531
     - 235.164 / 17.696
     - 295.712 / 8.599
   * - 1.0
     - shift
     - 4515.153 / 27.011
     - 4637.213 / 15.361
     - 4703.304 / 8.599
   * - 1.1 (ECO)
     - func
     - 45.806 / 29.531
     - 235.183 / 17.696
     - 296.028 / 8.599
   * - 1.1 (ECO)
     - shift
     - 4514.828 / 26.723
     - 4637.574 / 15.746
     - 4703.510 / 8.599
   * - 2.0
     - func
     - 38.834 / 25.168
     - 235.270 / 15.801
     - 289.834 / 8.095
   * - 2.0
     - shift
     - 4547.161 / 25.168
     - 4655.552 / 13.117
     - 4713.969 / 6.445
   * - 2.1
     - func
     - 38.514 / 24.545
     - 236.342 / 17.557
     - 291.079 / 10.586
   * - 2.1
     - shift
     - 4550.373 / 20.553
     - 4662.751 / 16.265
     - 4722.907 / 9.068

The 1.0 rows come from the release 1.1 hand-off rules on the 1.0 layout, and
the 1.1 rows from the release 1.1 hand-off, the 2.0 rows from runs 013
and 014, which gave the same figures, and the 2.1 rows from run 016. ``HANDOFF_STA_SDC`` times other
constraints in place of the hand-off's, with ``{grade}``, ``{mode}`` and
``{corner}`` in the path, and ``HANDOFF_STA_NAME`` keeps their reports apart. Given the files
of the earlier rules on the 1.0 layout, the target failed at every mode and
corner. In ``func`` 1,289 to 1,817 endpoints differed. In ``shift`` OpenSTA
found 7,291 unconstrained endpoints, and 23,653 to 23,666 endpoints
differed. Given the project's own constraints, read on the kit's own
Liberty, it passed in ``func`` and failed in ``shift`` with 6,664
unconstrained endpoints at every corner.

On other parasitics the nearest register can be another one. It then shares
another part of the clock tree with each port register, so the common-path
credit of a port path changes. With the sign-off extraction this moved
single port paths by up to 7.5 ps and the worst slack by up to 1.0 ps
(run 008).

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
     - setup and hold of every data input against its own clock, and
       clock-to-output of every output. ``scan_in`` and ``scan_out`` are
       timed against the clock of their chain's domain. The raw resets have
       no arcs.
   * - ``shift``
     - setup and hold of every input against ``scan_clk``, ``scan_en`` and
       the raw resets included, and clock-to-output of every output from
       ``scan_clk``

Each raw reset reaches only the first stage of its own synchronizer. The
constraints bound that path inside the block to 0.8 ns without clock latency
and check no hold on it, and a view can hold neither, so the functional
views are written with a false path from each raw reset. The chip must time
``core_rst_n``, ``cfg_rst_n`` and ``trace_rst_n`` as asynchronous inputs,
with no setup or hold check against any clock. Any bound on its own reset
wiring up to the pins is the chip's.

Each view is written in a session with its own corner alone. At every one
of the 191 outputs the ``ff`` view's clock-to-output lies below the ``ss``
view's, ``m_axis_tdata[0]`` for example at 141.6 against 234.5 ps in
``func`` and 202.4 against 333.3 ps in ``shift`` (release 1.1 hand-off, the
same on the 1.0 layout).

Checks
~~~~~~

``make handoff`` ends with a check of the folder. It fails if a file is
missing or empty, if a constraints file reads another file, the environment
or a path of the build machine, or lacks its clocks or its register-based
port budgets, if a timing view does not read back with the arcs in the table
above, if a functional view has an arc at a raw reset, and if a fast view's
clock-to-output is not below the slow view's at every output.
``make handoff-cases`` shows that the check fails on a missing view, on the
project's own constraints, on a functional view in place of a shift view, on
a functional view whose ``core_rst_n`` carries the arcs of a data input, and
on a fast view that holds the slow corner's delays.
