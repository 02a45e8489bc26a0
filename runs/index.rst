Runs
====

Each row is one run of the flow. Slack is the worst at SS in mode ``func``
(setup) and the worst over every corner and mode (hold), from sign-off's
extraction where sign-off ran and from the flow's own estimate otherwise.
Area is the standard-cell area without fill. The records below the table
give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC markers
     - Area (um2)
   * - queue depth trials
     - 97ab1c1
     - synthesis, depths 2 to 8
     - 3 to 26 spare (estimate)
     - 0
     -
     -
     -
     - 9,110 to 10,949 with macros
   * - first placement
     - df49ebc
     - placement
     - +25 (ideal clocks)
     - 0
     -
     - 0
     -
     - 8,408
   * - 4
     - e4af54d (netlist of 16:52)
     - routed, sign-off timing groups
     - +31
     - 0
     - -1.8 (shift, FF)
     - 0
     - 0 router
     - 8,937
   * - 5
     - e4af54d (netlist of 16:52)
     - routed, sign-off timing groups
     - +31.0
     - 0
     - +7.8 (shift, FF)
     - 0
     - 0 router
     - 8,937
   * - 6
     - 4e7f77f
     - full sign-off, FAIL (LVS wells, record)
     - +52.7
     - 0
     - +6.5 (shift, FF)
     - 0
     - 0 judged
     - 8,916
   * - final
     - layout 95c6f28, bench 475247f
     - full sign-off, PASS
     - +52.7
     - 0
     - +6.5 (shift, FF)
     - 0
     - 0 judged
     - 8,916

   * - 7, release bars
     - 68139fe (release), 8a8cba7 (record); layout 95c6f28
     - full sign-off with ``--release`` and with ``--record``, PASS
     - +52.7
     - 0
     - +6.5 (shift, FF)
     - 0
     - 0 judged (46 windows a run, nine seeds, 165 windows)
     - 8,916
   * - 8, hand-off
     - a48b1c5; layout 95c6f28
     - hand-off views of both modes, timed against the project's constraints
     - +45.6 (hand-off SPEF, equal for both constraint sets)
     - 0
     - +8.6 (FF, hand-off SPEF)
     -
     -
     - 8,916
   * - 9, release 1.0
     - 391374e, clean checkout
     - ``make release``: RTL to GDS, sign-off ``--release`` PASS, own checks,
       hand-off
     - +52.7
     - 0
     - +6.5 (shift, FF)
     - 0
     - 0 judged
     - 8,916
   * - 10, ECO of release 1.1
     - 5df3426
     - ECO on the routed 1.0 layout, sign-off of ``wte_eco1`` with
       ``--record`` PASS, own checks, hand-off
     - +52.7
     - 0
     - +6.2 (shift, FF)
     - 0
     - 0 judged
     - 8,923
   * - 11, release 1.1
     - 9039a68, clean checkout
     - ``make release``: 1.0 from RTL to GDS, the ECO, sign-off
       ``--release`` PASS on ``wte`` and ``wte_eco1``, own checks, hand-off
     - +52.7
     - 0
     - +6.2 (shift, FF)
     - 0
     - 0 judged
     - 8,923
   * - 12, rated load on 1.1
     - 99e273f (tag ``v1.1`` in a copy)
     - bench traces of ``overflow`` and of the rated window, no layout
     -
     -
     -
     -
     -
     -

   * - 13, layout of release 2.0
     - 6e53d77 (layout scripts e4cf30e)
     - RTL to GDS in the 1.1 outline, sign-off with ``--record`` PASS,
       own checks, hand-off, abstract against 1.1's
     - +43.8
     - 0
     - +6.7 (shift, FF)
     - 0
     - 0 judged
     - 8,736

   * - 14, release 2.0
     - 79eb458, clean checkout
     - ``make release``: RTL to GDS, sign-off ``--release`` PASS, own
       checks with their bad inputs, hand-off
     - +43.8
     - 0
     - +6.7 (shift, FF)
     - 0
     - 0 judged
     - 8,736

   * - 15, scan-shift hold trace on 2.0
     - 1113316 (on the layout of run 014)
     - trace of every scan hop of the 2.0 layout, flow against sign-off
       on the scan inputs
     -
     -
     -
     -
     -
     -

   * - 16, layout of release 2.1
     - a242fec (trace and pictures 1113316)
     - chain order after the clock tree, RTL to GDS, sign-off with
       ``--record`` PASS, own checks, hand-off, abstract against 2.0's
     - +41.6
     - 0
     - +9.0 (shift, FF)
     - 0
     - 0 judged
     - 8,607

   * - 17, release 2.1
     - 729272c, clean checkout
     - ``make release``: RTL to GDS, sign-off ``--release`` PASS, own
       checks with their bad inputs, hand-off
     - +41.6
     - 0
     - +9.0 (shift, FF)
     - 0
     - 0 judged
     - 8,607

   * - 18, trace of the bench failures at other clock phases
     - caae6c2
     - testbench runs of 2.1 at 18 core periods, models and testbench
       corrected, ``make regress`` at 1.0 and 0.909 ns (2,340 of 2,340)
     -
     -
     -
     -
     -
     -

   * - 19, release 2.2
     - 303ae19, clean checkout
     - ``make release``: RTL to GDS (the 2.1 layout), sign-off ``--release``
       PASS, own checks with their bad inputs, hand-off
     - +41.6
     - 0
     - +9.0 (shift, FF)
     - 0
     - 0 judged
     - 8,607

   * - 20, the 2.2 layout at the fast grade
     - 2.2 layout and netlist
     - sign-off slack of the 2.2 layout at 909 ps, path groups, placement
       of the 2.2 netlist at 909 ps
     - -49.4 at 909 ps (placed: -129)
     - -1,650
     - +9.0 (shift, FF)
     - 0
     -
     - 8,607

   * - 21, the 2.3 layout at both grades
     - 4fc32ab (RTL), 63a2ffb (record)
     - three layouts to GDS at 909 ps, sign-off ``--record`` with both
       configurations, PASS
     - +42.6 at 909 ps, +133.6 at 1,000 ps
     - 0
     - +8.0 (shift, FF)
     - 0
     - 0 judged
     - 8,584

   * - 22, release 2.3
     - a4e67df, clean checkout
     - ``make release``: RTL to GDS, sign-off ``--release`` PASS with both
       configurations, own checks with their bad inputs, hand-off at both
       grades
     - +42.6 at 909 ps, +133.6 at 1,000 ps
     - 0
     - +8.0 (shift, FF)
     - 0
     - 0 judged
     - 8,584

   * - 23, layout of release 2.4
     - bf15577
     - spare islands after global placement, three layouts to GDS at
       909 ps, sign-off ``--release`` with both configurations, PASS
     - +36.7 at 909 ps, +127.7 at 1,000 ps
     - 0
     - +7.1 (shift, FF)
     - 0
     - 0 judged
     - 8,721.6 with 129.8 of spares
   * - 24, release 2.4
     - e8b4204, clean checkout
     - ``make release``: RTL to GDS, sign-off ``--release`` PASS with both
       configurations, own checks with their bad inputs, hand-off at both
       grades, 28 DRC seeds
     - +36.7 at 909 ps, +127.7 at 1,000 ps
     - 0
     - +7.1 (shift, FF)
     - 0
     - 0 judged
     - 8,721.6
   * - 25, layout of release 2.4.1
     - 07a126f
     - the mended RTL to GDS at 909 ps, sign-off ``--record`` with both
       configurations, PASS, regression, 8 DRC seeds
     - +68.5 at 909 ps, +159.5 at 1,000 ps
     - 0
     - +6.8 (shift, FF)
     - 0
     - 0 judged
     - 8,731.5 with 129.8 of spares
   * - 26, release 2.4.1
     - 9302019, clean checkout
     - ``make release``: RTL to GDS, sign-off ``--release`` PASS with
       both configurations, own checks with their bad inputs, hand-off at both
       grades
     - +68.5 at 909 ps, +159.5 at 1,000 ps
     - 0
     - +6.8 (shift, FF)
     - 0
     - 0 judged
     - 8,731.5

Records
-------

.. toctree::
   :maxdepth: 1

   001-queue-depth
   002-first-placement
   003-resync-at-rated-load
   004-first-route
   005-first-signoff
   006-final-signoff
   007-release-bars
   008-handoff-views
   009-release-1.0
   010-eco-drop-flags
   011-release-1.1
   012-rated-load-on-1.1
   013-release-2.0-layout
   014-release-2.0
   015-scan-hold-trace
   016-release-2.1-layout
   017-release-2.1
   018-trace-crossing-phases
   019-release-2.2
   020-fast-grade-first-step
   021-release-2.3-layout
   022-release-2.3
   023-release-2.4-layout
   024-release-2.4
   025-release-2.4.1-layout
   026-release-2.4.1
