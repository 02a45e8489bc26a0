The 2.3 layout at both grades
=============================

The layout of 2.3 closes at the fast grade (core_clk 909 ps) and is judged
at the mission grade on the same database. It keeps the outline, pins, macro
places and power grid of 2.2, and goes through the 2.2 flow with the scan
chain order stage. Run 020 found that the 2.2 layout misses the fast grade by
49.4 ps, in logic depth alone: a counter's ripple carry and the address range
compare.

Synthesis at the fast period
----------------------------

Synthesis of the 2.2 RTL for 909 ps met its own estimate, but the range
compare still missed by 64 ps at placement. The synthesizer keeps no margin
for what placement and the clock tree take, so synthesis now applies a late
cell derate of 1.10, 5% over the layout's 1.05. Log-depth RTL for both
classes was built as well: the counters' carries from a prefix tree of ANDs,
and the range compares as trees of two-bit merges of (greater, equal) pairs.
Placed at the fast grade (ideal clocks, placement estimate):

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - TNS (ps)
     - Cell area (um2)
     - What fails
   * - 2.2 netlist, synthesized for 1,000 ps
     - -129
     - -2,033
     - 8,392.0
     - range compare, state stage, counters
   * - 2.2 RTL for 909 ps
     - -64
     - -193
     - 8,378.4
     - range compare
   * - log-depth RTL for 909 ps
     - +24
     - 0
     - 8,493.3
     -
   * - log-depth RTL for 909 ps, derate 1.10
     - +30
     - 0
     - 8,495.1
     -
   * - 2.2 RTL for 909 ps, derate 1.10
     - -6
     - -108
     - 8,371.3
     - state stage after the macro read (74 endpoints)

With the derate the 2.2 RTL leaves only state-stage paths, which repair after
the clock tree closes, and the counters and range compare have more than
30 ps to spare. In synthesis's own estimate the prefix-tree counter was
slower than the adder that synthesis builds for the 2.2 RTL (+10.8 against
+43.6 ps), because synthesis remapped the tree into a shorter OR chain.

Three layouts
-------------

Each was routed through the whole flow.

.. list-table:: fast grade, SS ``func``; the flow's slack after routing, sign-off's where it ran
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - SLVT
     - Hold buffers
     - Utilization
   * - A: log-depth counters and compares
     - +49.5 (sign-off +51.0, mission +142.0)
     - 0.75%
     - 2,205
     - 56.50%
   * - B: 2.2 counters, tree compares
     - +95.9
     - 0.87%
     - 2,271
     - 56.24%
   * - C: 2.2 RTL
     - +36.7 (sign-off in the table below)
     - 1.33%
     - 2,124
     - 55.85%

All three close. The RTL freeze is lifted only for a change that a
fast-grade path calls for, and with the synthesis margin none does, so 2.3
keeps the 2.2 RTL (layout C). It also has the smallest area, the fewest hold
buffers and the lowest utilization. The log-depth RTL of layout A was
committed and then withdrawn (commits cf818f7 and 4fc32ab). Its sign-off run
found a weakness worth keeping in view: 5 of the 30 mutants drawn over all
modules survived inside the new trees (4 in the counters' carries, 1 in a
range compare), since the top-level testbench neither counts past a few
thousand nor decides a range at every bit. The range compare now has its
own unit testbench (``make filter-range``), which decides both bounds at
each of the 45 bit positions and fails on five faults of one bit or bit
group (``make filter-range-cases``).

Scan order and hold margin at 909 ps
------------------------------------

The scan chain order stage keeps its setup weighting: a hop longer than 5 um
costs its flop 1 ps of SS ``func`` setup per um and is taken only where the
flop keeps 30 ps. After the tree and before the order the worst functional
path was the state stage at -35.3 ps, and after the order -35.8 ps, so the
order cost the functional paths nothing. The one new miss after the order is
the port hop of chain 14 to ``scan_out[14]`` (-136.8 ps against the 500 ps
output budget in ``func``), which repair buffers. The scan-shift hold
buffers fell from 91 to 67 (9 on ``scan_in`` hops), inside the bound of 284
derived for 2.1. The hold repair margin stays 12 ps.

Clock trees (``make check-clocks``)::

   clock: ss_func   cfg_clk   insertion  206.8 to  243.6 ps, skew  36.7 ps
   clock: ss_func   core_clk  insertion  187.5 to  241.8 ps, skew  54.3 ps
   clock: ss_func   trace_clk insertion  114.6 to  144.9 ps, skew  30.2 ps
   clock: ss_shift  scan_clk  insertion  211.5 to  269.5 ps, skew  58.0 ps
   check_clocks: every clock within 350.0 ps of insertion and 80.0 ps of skew

Hold buffers by class (``make hold-report``)::

   hold: cross-domain        135       10.9
   hold: macro pins          604       48.5
   hold: port inputs        1080       86.3
   hold: scan shift           67        4.1
   hold: other               238       19.4
   hold: total              2124      169.3
   hold: 1.97% of 8584.1 um2 of standard cells, budget 8.0%

Sign-off at both grades
-----------------------

``signoff run --record`` with each configuration on layout C (RTL of commit
4fc32ab, record written at commit 63a2ffb)::

   SIGNOFF PASS wte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wte_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Mission grade (``wte``)
     - Fast grade (``wte_fast``)
   * - setup, worst (func, SS)
     - +133.6 ps
     - +42.6 ps
   * - hold, worst
     - +8.0 ps (shift, FF), +8.4 ps (func, FF)
     - the same
   * - crossing bound
     - 0.8 ns
     - 0.8 ns, goal at most 0.8
   * - periods
     - 1.0, 2.0, 1.25 ns
     - 0.909, 1.818, 1.136 ns, goals met
   * - power at TT, workload run (estimate)
     - 91.39 mW, leakage 1.370 mW
     - 99.10 mW, leakage 1.370 mW
   * - static IR drop (estimate)
     - 1.204% (8.43 mV)
     - 1.301% (9.11 mV)
   * - bench
     - 12 runs at 1.0 ns, 4.0 events per cycle, 0 drops, 23.6 bits
     - 12 runs at 0.909 ns, the same figures cycle for cycle
   * - coverage, mutants
     - 98.7% and 95.0%, 96.7% and 95.0%
     - the same

The extraction and the layout figures are the same in both runs: cell area
8,584.1 um2, 58,203 placed cells, utilization 55.85%, wire 359,418 um, clock
latency at most 243.6 ps and port skew 10.9 ps. The fast run's bench, gate
simulation, workload and power ran at the fast clocks (``bench_core_period_ps``
909, ``bench_trace_period_ps`` 1136).

With the fast configuration set to the mission grade, the sign-off command
fails the locked goals, as it must::

   fail period_ns: 1 (at most 0.9091)
   fail period_cfg_clk_ns: 2 (at most 1.8182)
   fail period_trace_clk_ns: 1.25 (at most 1.1364)

The worst path to each crossing bound, the same at both grades:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack against 0.8 ns (ps)
   * - Gray pointers
     - 641.6 (``rd_gray[3]``)
   * - reset indications
     - 639.7 (``trace_ack``)
   * - raw resets
     - 416.6 (``cfg_rst_n``)
   * - last flags
     - 451.6 (``last_flags[4]`` to ``macro_last``)

No endpoint fails at either grade. The groups within 60 ps at the fast grade,
on the sign-off extraction (``flow/path_groups.tcl``), are the ones that failed
on 2.2, now with room:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints within 60 ps
     - WNS (ps)
   * - u_counters
     - u_counters
     - 4
     - +42.6
   * - u_lane*.u_port
     - u_counters
     - 3
     - +48.3
   * - u_lane*.u_state
     - u_lane*.u_encoder
     - 3
     - +48.8
   * - u_csr
     - u_lane*.u_state
     - 2
     - +50.7
   * - u_lane*.u_state
     - u_lane*.u_state
     - 2
     - +57.9

The power of the fast run uses the macros' stated power as the command
applies it. With the stated macro power (12.8 mW) scaled by 1.1 as well, the
total would be about 100.4 mW, and by proportion the static drop about 1.32%,
an estimate.
