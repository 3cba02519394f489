Runs
====

One row per run that decided something. Slack is at the slow corner for setup and the fast corner for hold, with 5% OCV and the specification's uncertainty, from the flow's own reports (estimated parasitics at placement). Area is the standard-cell area after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - L1
     - ``pcg_lane``
     - placement
     - first flow, Q = 8, generic ABC pass and area-recovering timed script
     - -1.66
     - -44.6
     - -0.18
     - not routed
     - not routed
     - 315,172
   * - L2
     - ``pcg_lane``
     - placement
     - Q = 6, timed script without ``dc2`` and ``dch``
     - -1.08
     - -52.3
     - -0.10
     - not routed
     - not routed
     - not recorded
   * - L3
     - ``pcg_lane``
     - placement
     - Q = 6, generic pass without ABC (``synth -noabc``)
     - -0.96
     - -19.2
     - -0.16
     - not routed
     - not routed
     - 316,607
   * - L4
     - ``pcg_lane``
     - placement
     - as L3 with the timed script of L2
     - -0.92
     - -19.9
     - -0.18
     - not routed
     - not routed
     - 360,973
   * - L5
     - ``pcg_lane``
     - placement
     - L3 with timing repair at placement and chained rebuffers removed
     - -0.22
     - -6.9
     - -0.15
     - not routed
     - not routed
     - 317,232
   * - T1
     - ``nufenen_pcg``
     - placement
     - first top, lanes as abstracts of L3, timing repair at placement
     - +0.46
     - 0.0
     - -0.72
     - not routed
     - not routed
     - 96,893
   * - C1
     - ``pcg_lane``
     - clock tree
     - tree on L5, bank clocks 0.5 ns early, setup and hold repair
     - -0.37
     - -11.9
     - +0.03
     - not routed
     - not routed
     - not recorded
   * - R1
     - ``pcg_lane``
     - global route
     - first route of C1
     - not meaningful
     - not meaningful
     - not meaningful
     - 9,722 edges
     - not reached
     - not recorded

Synthesis S2 (``synth -noabc``, Q = 6) gives the cell counts: lane 16,612 without buffers and ties (19,404 with its 2,791 tie cells), top 2,638 (3,823). Hold at placement is with ideal clocks and is not judged before the clock tree.

See ``lane_adders.rst`` for L1 to L4 and ``lane_repair.rst`` for L5 and ``lane_route.rst`` for C1 and R1.
