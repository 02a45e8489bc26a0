The 2.2 layout at the fast grade
================================

Release 2.3 adds a speed grade with core_clk at 909 ps, cfg_clk at 1,818 ps
and trace_clk at 1,136 ps. Before any change, the 2.2 routed layout was timed
with the fast-grade constraints, and the 2.2 netlist was placed with them.
Each clock loses its own share of the period: 91 ps on core paths and on the
2:1 paths between core_clk and cfg_clk, 114 ps on trace paths, and 182 ps on
cfg paths, whose port budgets stay absolute.

Constraints
-----------

``constraints/wte_func.sdc`` takes the grade from ``WTE_GRADE`` (``mission``
or ``fast``) and stops when it is unset. Only the three functional periods
follow it. The Gray pointers, the reset indications, the last flags and the
raw resets take one bound of 0.8 ns at both grades, the fast core period less
80 ps of clock spread and 30 ps of jitter. ``signoff/wte.toml`` sets the
mission grade and ``signoff/wte_fast.toml`` the fast one, with its own design
file (``design_fast.json``) so that the testbench, workload and power run at
the fast clocks. Both pass the lock.

The testbench at the fast clocks
--------------------------------

With the fast design file, the sign-off command's bench item ran the 2.2 RTL
and testbench at a core period of 0.909 ns: 18 of 18 items passed, 12 runs,
with 4.0 events per cycle, no drops, 23.6 bits a packet, 1.0 beat per trace
cycle and 44 sync beats, cycle for cycle the figures at 1.0 ns. Every run
visited all 909 phase offsets of trace_clk against core_clk.

The routed layout
-----------------

``signoff run signoff/wte_fast.toml --only timing`` on the 2.2 layout::

   FAIL  slack        35 of 36 items passed, 857 s
         fail setup/func/SS: -0.049397 ns (at least 0), u_counters.packets_q[0][1]$_SDFF_PP0_/QN
         to u_counters.packets_q[0][47]$_SDFF_PP0_/D; 104 of 22075 endpoints miss, by 1.65 ns in all

The same run with ``signoff/wte.toml`` passes all 36 slack items with the
0.8 ns bounds. ``flow/path_groups.tcl`` groups the failing endpoints by the
unit of start and end, on the sign-off extraction, at SS in the functional
mode. Its worst slack is 1.4 ps off sign-off's. The mission column gives each
group's worst slack at 1,000 ps from the same extraction.

.. list-table:: 2.2 routed layout, fast grade, SS ``func``, core_clk to core_clk
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - WNS, mission (ps)
     - Class
   * - u_counters
     - u_counters
     - 42
     - -50.8
     - -963.0
     - +40.2
     - logic depth: 48-bit increment, 24 OR gates of carry
   * - u_lane*.u_port
     - u_counters
     - 7
     - -41.3
     - -175.7
     - +49.7
     - logic depth: the event counters' carry
   * - u_root
     - u_counters
     - 4
     - -35.4
     - -107.6
     - +55.6
     - logic depth: the beat counter's carry
   * - u_queue*
     - u_counters
     - 3
     - -32.3
     - -82.7
     - +58.7
     - logic depth: the packet counters' carry
   * - u_lane*.u_state
     - u_lane*.u_state
     - 34
     - -31.2
     - -195.8
     - +59.8
     - logic depth after the state macro read (240 ps), time delta adder
   * - u_csr
     - u_lane*.u_state
     - 1
     - -30.4
     - -30.4
     - +60.6
     - logic depth: 45-bit address range compare, 24 gates
   * - u_lane*.u_port
     - u_lane*.u_state
     - 3
     - -26.2
     - -49.6
     - +64.8
     - logic depth: the same compare from the event's PC
   * - u_lane*.u_state
     - u_lane*.u_encoder
     - 7
     - -21.1
     - -88.9
     - +69.9
     - logic depth: address delta adder, 24 stages
   * - u_queue*
     - u_node01
     - 5
     - -6.9
     - -20.7
     - +84.1
     - logic depth, 17 stages, sizing
   * - u_out_fifo
     - u_queue*
     - 1
     - -5.0
     - -5.0
     - +86.0
     - logic depth, 23 stages, sizing
   * - u_csr
     - u_queue*
     - 1
     - -2.9
     - -2.9
     - +88.1
     - logic depth, 22 stages, sizing

Every group lost exactly the core clock's 91 ps. No path from or to a port
misses: the nearest are ``m_axis_tready`` into the stream master and the
output FIFO, at +179 and +204 ps. No cfg path and no trace path comes within
400 ps of failing, so the 182 ps and 114 ps losses cost nothing here. No
group is dominated by wire: each worst path is 17 to 27 gates deep, on nets
of one to seven loads. The counter path, in short::

   u_counters.packets_q[0][1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   79.8   312.9
   _070223_/Y (OR3x1_ASAP7_75t_SL)                                   40.8   353.7
   ... 22 more OR2 to OR5 gates ...
   _084357_/Y (AO33x2_ASAP7_75t_L)                                   31.8  1126.7
   data required 1076.0, slack -50.8

The crossing bounds hold with room at both grades (the bound does not change
with the grade):

.. list-table:: worst path to each bound, 2.2 layout, SS
   :header-rows: 1

   * - Paths
     - Slack against 0.8 ns (ps)
     - Worst path
   * - Gray pointers
     - 640.3
     - ``u_out_fifo.rd_gray[2]`` to ``u_sync_rd_gray.sync_stage1[2]``
   * - reset indications
     - 634.6
     - ``u_out_fifo.trace_ack`` to ``u_sync_ack.sync_stage1``
   * - raw resets
     - 423.7
     - ``core_rst_n`` to ``u_core_rst_sync.sync_stage1``
   * - last flags
     - 403.1
     - ``u_out_fifo.last_flags[38]`` to ``u_out_fifo.macro_last``

Placement of the 2.2 netlist
----------------------------

The 2.2 netlist, synthesized at 1,000 ps, placed with the fast constraints
(ideal clocks, placement estimate) misses by 129 ps over 75 endpoints (TNS
-2.03 ns). The same netlist placed at the mission grade had missed by 32 ps.

.. list-table:: 2.2 netlist placed at the fast grade
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - u_csr
     - u_lane*.u_state
     - 3
     - -129.1
     - -327.5
   * - u_lane*.u_port
     - u_lane*.u_state
     - 1
     - -54.4
     - -54.4
   * - u_lane*.u_state
     - u_lane*.u_state
     - 61
     - -31.8
     - -1,577.8
   * - u_lane*.u_state
     - u_lane*.u_encoder
     - 1
     - -19.1
     - -19.1
   * - u_queue*
     - u_counters
     - 2
     - -15.4
     - -21.9
   * - u_counters
     - u_counters
     - 5
     - -10.5
     - -24.8
   * - u_queue*
     - u_node23
     - 2
     - -6.0
     - -7.2

The worst is the address range compare, a chain of 26 OA, AO and inverter cells from
``u_csr.addr_low[0]`` to ``u_lane0.u_state.p1_pass`` (973 ps of arrival
against 844 ps required).

What fixes each class
---------------------

Both leading classes are logic depth: a 48-bit counter's carry and a 45-bit
magnitude compare, each built by synthesis as a ripple chain of about 24
gates at 30 to 45 ps each, because the netlist was synthesized for 1,000 ps.
No class is wire or port budget, so no placement guidance is needed.

Synthesis of the 2.2 RTL for 909 ps took the placed miss from -129 to -64
ps (TNS -0.19 ns), leaving only the range compare (four endpoints, 24 gates
from ``u_csr.addr_high[2]``), although synthesis's own estimate met the
period. With a late cell derate of 1.10 in synthesis, 5% over the layout's,
the same RTL places with only state-stage paths at -5.7 ps, and the counters
and the range compare have more than 30 ps to spare. Log-depth RTL for both
(a prefix tree of ANDs for the carries, trees of two-bit merges for the
compares) was built and laid out as well and then withdrawn, since with the
margin no fast-grade path calls for it (run 021).
