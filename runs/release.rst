Release 1.0
===========

The release run R1 built both levels to GDS with their ECO stages, wrote the hand-off views, ran ``signoff run --record`` at both levels and then ``make checks``, in a clean clone with an empty build folder, 8 threads for the flow and 6 for sign-off (``make -j 2 signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``). Both levels give SIGNOFF PASS.

How the run went
----------------

The run did not go through at one commit. It started at 16:04 on commit 044738f with the build folder empty, and the top stopped in its detailed route stage at 17:00 (DRT-0155, a trunk guide on TopMetal1, see the record "Top clock tree: the read data gate", run T12). It went on in the same build folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Files changed
     - Stages it ran
   * - 044738f
     - (start, empty build folder)
     - lane synthesis to global route; top synthesis
   * - 4eeeba3
     - ``flow/retime.tcl`` (taken in before any stage that reads it)
     - none by itself
   * - 71e8ee5
     - ``flow/droute.tcl``, ``flow/retime.tcl``
     - lane detailed route, ECO, final, GDS and views; top floorplan to detailed route; lane sign-off
   * - 383897c, 340f3f6
     - ``flow/eco.tcl`` (taken in while the top was in detailed route)
     - top ECO, final, GDS and views; top sign-off; checks

Every stage of the signed-off databases read the files of commit 340f3f6, except the lane's ECO stage, which read ``flow/eco.tcl`` of 71e8ee5. The later change acts only on pins over their slew limit, and the lane's extracted route has none: 340f3f6's stage run on a copy of the lane's route printed ``eco: 0 pins over their slew limit`` and made the same 4 hold buffers and 5 changes, and its rerun in the build folder (below) gave the same netlist. The top's ECO stamp holds an older hash, and its floorplan to grid databases were written again after its placement (below), so a later ``make`` in that folder redoes the top from its placement. A run of ``make signoff`` from an empty folder at one commit, end to end, was not made.

The same stale stamps tripped the checks. ``make checks`` ran the insertion delay, four-state and flat timing checks, and then, for the scan shift check's prerequisites, redid the lane's ECO stage, final database and views at 340f3f6 and began the top again from its floorplan, because the lane's views were new. That make was stopped in the top's placement, before any database that sign-off or the checks read was written again: the top's final database, netlist and GDS are those of the sign-off run, and the lane's new netlist is byte for byte the one that was signed off and handed off (``cmp``), which also shows that 340f3f6's ECO stage leaves the lane as it was. The top's floorplan, scan and grid databases and its scan chain file were written again by the same stages from the same inputs. The scan shift and rule checks were then run by their own commands from ``make checks``.

Time per level, wall clock from the logs, 8 threads: lane synthesis to global route 7 minutes (first part, which took 56 minutes in all to the stop); in the second part, from 17:16, the lane's detailed route to its views 34 minutes (detailed route 1,282 s, trunk nets 55 s), the top from floorplan to GDS 23 minutes (detailed route 744 s, trunk nets 26 s) and its views 2 minutes, the lane's sign-off 27 minutes beside the top's build, the top's sign-off 34 minutes, the insertion delay, four-state and flat timing checks 10 minutes, and the scan shift 20 minutes (lane and top side by side) and the rule check 1 minute.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcg_lane``
     - ``nufenen_pcg``
   * - Verdict
     - SIGNOFF PASS (29 passed, 5 not applicable)
     - SIGNOFF PASS (30 passed, 4 not applicable)
   * - ``signoff run --release``
     - SIGNOFF PASS (30 passed, 4 not applicable)
     - SIGNOFF PASS (31 passed, 3 not applicable)
   * - Setup slack, every mode, slow corner
     - +0.103 ns
     - +0.069 ns
   * - Hold slack, every mode, fast corner
     - +0.052 ns
     - +0.028 ns
   * - Port skew, ``core_clk``, slow corner (limit 0.5 ns)
     - 0.152 ns
     - 0.372 ns (``drain_idle``)
   * - Worst register clock slew, typical (limit 150 ps)
     - 95.2 ps
     - 120.6 ps (``u_drain.lanes_open``)
   * - Static drop, ``VDD`` (share)
     - 0.160% (1.5%)
     - 0.466% (1.0%)
   * - Power, workload, typical
     - 31.64 mW
     - 136.10 mW, lanes included
   * - Cell area
     - 409,675 um2
     - 178,775 um2
   * - Wire
     - 1,351,006 um
     - 1,374,114 um
   * - DRC, router violations
     - 0, 0
     - 0, 0 (extra rules left out)
   * - Synthesized cells (without buffers and ties)
     - 21,759 (18,777)
     - 3,836 (2,652)
   * - Mutants killed
     - 90.0%
     - 86.7%

Project checks (``make checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation
     - PASS: 363 RTL and 364 netlist items, 0 failed (38 s)
   * - Scan shift
     - PASS: lane 4 of 4 chains (241 s), top 20 of 20 chains with the lanes' netlist linked in (1,194 s)
   * - Rule check
     - 0 clock, 0 padding and 0 reserved-track faults at both levels (417 and 210 clock trunk nets)
   * - Timing across the hierarchy
     - FAIL: setup -0.115 ns on 2 endpoints (func and bist, slow corner) at ``u_drain.lanes_open``; hold -0.060 ns on 29 to 31 endpoints (every mode, fast corner) on input-port paths into top registers, ``drain_addr[0]`` to ``lane_drain_addr[0]`` the worst; every other mode and corner passes
   * - Clock insertion delay
     - 0.820 to 3.721 ns over 10,912 register clock pins, latest at ``drain_idle`` (limit 5.1 ns)

Hand-off views
--------------

``make handoff`` wrote these files under ``build/handoff/`` (sizes in bytes). They are built, never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``pcg_lane/pcg_lane.gds``
     - 33,742,968
   * - ``pcg_lane/pcg_lane.lef``
     - 93,471
   * - ``pcg_lane/pcg_lane.spef``
     - 27,786,654
   * - ``pcg_lane/pcg_lane.v``
     - 5,854,953
   * - ``pcg_lane/pcg_lane_bist.sdc``
     - 75,992
   * - ``pcg_lane/pcg_lane_fast.lib``
     - 122,533
   * - ``pcg_lane/pcg_lane_func.sdc``
     - 75,992
   * - ``pcg_lane/pcg_lane_power.v``
     - 8,642,927
   * - ``pcg_lane/pcg_lane_shift.sdc``
     - 75,993
   * - ``pcg_lane/pcg_lane_slow.lib``
     - 122,533
   * - ``pcg_lane/pcg_lane_typ.lib``
     - 122,531
   * - ``nufenen_pcg/nufenen_pcg.gds``
     - 76,092,420
   * - ``nufenen_pcg/nufenen_pcg.lef``
     - 374,089
   * - ``nufenen_pcg/nufenen_pcg.spef``
     - 18,101,539
   * - ``nufenen_pcg/nufenen_pcg.v``
     - 15,175,749
   * - ``nufenen_pcg/nufenen_pcg_bist.sdc``
     - 119,720
   * - ``nufenen_pcg/nufenen_pcg_fast.lib``
     - 257,854
   * - ``nufenen_pcg/nufenen_pcg_func.sdc``
     - 119,720
   * - ``nufenen_pcg/nufenen_pcg_power.v``
     - 25,317,096
   * - ``nufenen_pcg/nufenen_pcg_shift.sdc``
     - 120,089
   * - ``nufenen_pcg/nufenen_pcg_slow.lib``
     - 257,851
   * - ``nufenen_pcg/nufenen_pcg_typ.lib``
     - 257,843
