Closing run R2
==============

R2 is the closing run of commit 7a31587: in a clean clone with an empty build folder, one command, ``make -j 2 signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``, built both levels to GDS with their ECO stages, wrote the hand-off views, ran ``signoff run --record`` at both levels and then ``make checks``. It started at 22:59 and ended at 00:14 (1 h 15 min). Both levels give SIGNOFF PASS, and every project check passes except flat timing, which misses setup by 0.062 ns on one endpoint. ``make`` ends with exit status 2 for that miss.

A first attempt at commit ad5c5c8, begun the same way at 22:19, stopped in the lane's ECO stage: its detailed route had left setup at -0.067 ns (extracted), and the stage's setup repair stopped on the routed database (``RSZ-0074 Failed to build tree from global routes ... found route to 1 pins, expected 2``), the first time the stage had a setup miss to repair at the lane. The lane's placement database of that attempt is byte for byte the one of F8 (same inputs, 8 threads), its clock-tree and route logs match F8's line for line except for times, but its detailed route diverged from F8's (15,860 against 15,915 vertical wires at track assignment), and F8 had left +0.017 ns. Commit 7a31587 makes the stage repair setup by sizing and pin swaps only, with a margin of 0.06 ns; on the attempt's routed lane it reached +0.041 ns before the patch was routed and -0.019 ns extracted after it. R2 was then started afresh from an empty build folder.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures (wall clock, 8 threads)
   * - Lane, synthesis to GDS and views
     - 22:59 to 23:25; global route setup -0.372 ns (estimate), detailed route 801 s (417 trunk nets in 38 s), extracted setup -0.066 ns and hold -0.014 ns after it; ECO stage 5 hold buffers, 3 cells sized up, 5 pin swaps, 28 nets routed again (125 s), extracted setup +0.054 ns, hold +0.022 ns
   * - Top, synthesis to GDS and views
     - to 23:46, after the lane's views; the flags' and4 moved 495 um and the run flag's nor2b 3,741 um at placement (3 buffers taken out each); route stage setup +0.076 ns, hold +0.056 ns; detailed route 465 s (206 trunk nets in 19 s); ECO stage 125 hold buffers and 2 data registers sized up for slew (``desc_wdata[101]``, ``desc_wdata[104]``), 260 nets routed again (377 s), extracted setup +0.093 ns, hold +0.094 ns (slow) and +0.062 ns (fast)
   * - Lane sign-off
     - beside the top's build; DRC 930 s, the longest check
   * - Top sign-off
     - after the top's views; DRC 814 s
   * - ``make checks``
     - insertion delay, four-state check (16 s), flat timing, scan shift (lane 85 s, top 594 s), rule check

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
   * - Setup slack, every mode, slow corner
     - +0.112 ns
     - +0.175 ns
   * - Hold slack, every mode
     - +0.052 ns (fast corner)
     - +0.016 ns (slow corner; fast +0.046 ns)
   * - Port skew, ``core_clk`` (limit 0.5 ns)
     - 0.157 ns
     - 0.149 ns
   * - Worst register clock slew, typical (limit 150 ps)
     - 98.6 ps
     - 62.2 ps
   * - Static drop, ``VDD`` (share)
     - 0.160% (1.5%)
     - 0.467% (1.0%)
   * - Power, workload, typical
     - 31.64 mW
     - 136.01 mW, lanes included
   * - Cell area
     - 409,682 um2
     - 178,519 um2
   * - Wire
     - 1,351,129 um
     - 1,358,639 um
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
     - PASS: 0 failed (16 s)
   * - Scan shift
     - PASS: lane 4 of 4 chains (85 s), top 20 of 20 chains with the lanes' netlist linked in (594 s)
   * - Rule check
     - PASS: clock 0, padding 0, reserved 0 at both levels (417 and 206 clock trunk nets)
   * - Clock insertion delay
     - PASS: 0.824 to 3.577 ns over 10,912 register clock pins, limit 5.1 ns
   * - Flat timing
     - FAIL: setup -0.062 ns on 1 endpoint (func and bist, slow corner); every other run passes: func and bist fast setup +2.010 ns, shift setup +6.221 ns (slow) and +7.006 ns (fast), hold +0.119 ns (slow) and +0.018 ns (fast) in every mode

The flat miss
-------------

.. code-block:: text

   Startpoint: u_reset.u_core_sync.stages[1]$_DFF_PN0_
   Endpoint: scan_out[0] (output port clocked by core_clk)
      3.403   clock network delay (propagated)
      0.470    3.874 ^ u_reset.u_core_sync.stages[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
      ...      20 buffers (wire5142 .. wire5132, output2152)
      0.001    6.810 ^ scan_out[0] (out)
     10.498 ^ u_lane1/slot_skip[75]$_DFF_P_/CLK   (reference, 3.223 ns)
     -3.750    6.748   output external delay
     -0.062   slack (VIOLATED)

The path is scan chain 0's output in func mode. The chain's last flop is the second stage of the core reset synchronizer, which stands beside ``core_rst_n`` on the west edge at (368, 1527) um, and ``scan_out[0]`` is on the south edge at (1676, 0) um: 2.8 mm of buffered wire, 2.9 ns. The top's own timing passes it (sign-off setup +0.175 ns at its worst endpoint), since its budget counts from the mean of the top's registers; linked flat, the same constraints count from the mean over the lanes' registers too (reference ``u_lane1/slot_skip[75]`` at 3.223 ns), about 0.09 ns earlier, as for the input paths' hold in R1. The chain ordering (the stitch's nearest-first walk from ``scan_in[0]`` through the west stripe of the band, with a synchronizer's two stages kept together) left the synchronizer last. In T15 the same check read +0.046 ns at its worst setup path on the flow's own extraction.

Not fixed in R2. The fix at the cause is in the scan stitch: end each chain on the segment nearest its ``scan_out`` pin, or give the output paths at the top the same lead as the input paths' hold in every stage that repairs setup. Both need a run that is not made here. The miss stands in ``signoff/pending``.

Hand-off views
--------------

``make handoff`` wrote the views of both levels from R2's final databases into ``build/handoff/`` (lane at 23:25, top at 23:46), each timing view in a session of its own corner. They are built, never committed.

A third attempt: R3
-------------------

R3 tried the fix at the cause of R2's flat miss: the same flow with one change in the top's floorplan, ``scan_out[0]`` fixed at the west end of the south edge (x 4.32 um), beside the chains' inputs and under chain 0's stripe of band flops, where the pin placer had left it at x 1,675.6 um. At placement chain 0 then ended 1.66 mm from its pin instead of 2.83 mm, with 10.5 mm of added wire instead of 11.9 mm (a placement trial against R2's views). It ran as R2 did, from an empty build folder in a clean clone, from 00:21.

- The lane came out as in the first closing attempt: -0.067 ns after detailed route, -0.019 ns extracted after its ECO stage, and SIGNOFF PASS with setup +0.116 ns and hold +0.054 ns (its figures were not entered in the committed records).
- The top's placement repair took the self-test fail flag's path (``u_bist.table_fail_q`` in the band to ``bist_fail`` beside its pin on the south edge, 2.8 mm) from -1.453 ns to +0.078 ns, the route stage left -0.296 ns, and after detailed route the extracted setup was -0.774 ns there (and -0.074 ns at ``bist_done``). The self-test pins had moved by 3 um at most. The ECO stage's sizing could not mend it, and its legalization then stopped on the padding rule (``DPL-0011 Padding check failed (2)``, ``DPL-0033``), so the run ended without a top GDS.

The change was not kept. R3 shows two more weaknesses, listed in the README: the self-test flags' 2.8 mm paths from the band to the south edge depend on the placement repair and vary by more than 0.7 ns between runs, and the ECO stage's legalization can fail the padding rule.
