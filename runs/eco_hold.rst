Hold margins and the ECO stage
==============================

Run T7 missed hold by 0.036 ns at the fast corner on five scan hops of the band, and flat timing by 0.066 ns on fifteen. The route stage had repaired hold with a margin of 0.04 ns on the global routes' estimates, which was smaller than the gap between those estimates and the extracted timing. We measured the gap at both levels and added an ECO stage between detailed route and the final database.

The gap
-------

For every register data and scan input, hold slack at the end of the route stage (global routes, ``estimate_parasitics -global_routing``) was compared with hold slack on the routed database extracted by ``flow/extract.tcl`` (the kit's extraction rules, slow and fast corners at 1.12 and 0.88 of the nominal capacitance). Positive means the estimate was optimistic.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Gap, median / 90% / max
     - Endpoints within 0.1 ns of a miss once extracted
     - Their gap, median / 90% / max
   * - ``pcg_lane`` (F5 route, route margin 0.04 ns)
     - 5,112
     - 0.016 / 0.055 / 0.140 ns
     - 178
     - 0.017 / 0.039 / 0.081 ns
   * - ``nufenen_pcg`` (T10 route, route margin 0.08 ns)
     - 2,074
     - 0.015 / 0.075 / 0.556 ns
     - 95
     - 0.042 / 0.093 / 0.140 ns

The top's route stage now keeps 0.08 ns of hold margin, and the T7 figures (0.076 ns or more at the missing hops) agree. The largest gaps lie on long nets whose repeaters the extraction times faster than the estimate. No margin covers every endpoint, so the misses left by any margin are repaired on the extracted parasitics. The lane keeps the 0.04 ns with which F5 was signed off, since a new margin would route the signed-off lane again, and its ECO stage repairs the four endpoints beyond it.

The ECO stage
-------------

``make`` runs it at both levels after detailed route (``flow/extract.tcl``, ``flow/eco.tcl``, ``flow/extract.tcl``), and ``make signoff`` reaches it through the GDS. It reads the extracted corners, repairs hold and then setup where they miss by a margin of 0.02 ns, locks every unchanged cell while the new and resized ones are legalized, destroys the wires of every net whose pins changed or whose cells moved, routes them incrementally, repairs antennas, and extracts and reports again.

The extraction runs in a session of its own. In the first version, extracted in the same session as the repair, the detailed route stopped with 28 errors such as::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(137.8, 14.77) end=(138.24, 15.28), layer Metal2 on net net5505

on nets at the banks' pin edges. The wires decode as orthogonal from the routed database, and the router had read them back without fault in the route stage's own antenna round, so the extractor's reordering of the wires is taken as the cause. With the extraction apart, the router read every wire.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, setup / hold (extracted)
     - Cells added
     - Nets routed again
     - After, setup / hold (extracted)
     - Sign-off, setup / hold
   * - F6 (``pcg_lane``, F5's route)
     - -0.003 / -0.008 ns
     - 4 hold buffers, 2 cells resized
     - 13 (detailed route 171 s)
     - +0.034 / +0.025 ns
     - +0.090 / +0.053 ns (SIGNOFF PASS)
   * - T10 (``nufenen_pcg``)
     - +0.023 / -0.024 ns (2 endpoints)
     - 5 hold buffers
     - 10 (detailed route 371 s)
     - +0.023 / +0.021 ns
     - see "Top against the corrected lane views"

The stage's own timing reads more pessimistic than sign-off's on the lane (setup +0.034 against +0.090 ns on the same wiring), so it repairs a little more than sign-off would ask. We have not found the cause of that difference.
