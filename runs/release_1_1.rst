Release 1.1: clean builds R5 to R8
==================================

R5 to R8 are clean builds of the flow that fixes the faults of a clean rebuild of commit ae9695e (records "Antenna: a top net along a lane's edge", "Hold repair at the pin", "Self-test flags: paths set by the floorplan", "The lane's margin in flat timing" and "Hand-off views read back"). Each ran ``make -j 2 signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder. R7 and R8 built the same commit, 9efbffa, one after the other. R7 passed everything; R8's top failed sign-off on port skew. Release 1.1 is therefore not made: it needs two clean builds of one commit that both pass.

R7 and R8, commit 9efbffa
-------------------------

.. list-table::
   :header-rows: 1

   * - Step (wall clock, 8 threads)
     - R7
     - R8
   * - Lane, synthesis to GDS and views
     - 11:23 to 11:45
     - 14:01 to 14:17
   * - Top, synthesis to GDS and views
     - to 11:59
     - to 14:32
   * - Lane sign-off
     - 11:50 to 12:04, SIGNOFF PASS (29 passed)
     - 14:22 to 14:35, SIGNOFF PASS (29 passed)
   * - Top sign-off
     - 12:04 to 12:19, SIGNOFF PASS (30 passed)
     - 14:35 to 14:52, **SIGNOFF FAIL** on ``clocks`` (29 passed)
   * - ``make signoff`` in all, exit status
     - 1 h 06 min, 0 (with ``make checks``)
     - 51 min, 2 (stopped at the top's verdict)
   * - ``make checks``, ``make handoff-check``
     - pass; 123 PASS lines, 0 FAIL, exit 0
     - four-state, scan shift, rule check and insertion delay pass; flat timing **fails** (setup -0.029 ns); 123 PASS lines, 0 FAIL, exit 0
   * - ``signoff run --release``
     - lane SIGNOFF PASS (30 passed), top SIGNOFF PASS (31 passed)
     - lane SIGNOFF PASS (30 passed); top not run, since its sign-off had failed

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
     - Spread
   * - Lane sign-off, setup / hold (ns)
     - +0.165 / +0.051
     - +0.134 / +0.054
     - 0.031 / 0.003
   * - Top sign-off, setup / hold (ns)
     - +0.293 / +0.089
     - +0.041 / +0.088
     - 0.252 / 0.001
   * - Lane extracted after the ECO stage, setup / hold (ns)
     - +0.062 / +0.020
     - +0.077 / +0.023
     - 0.015 / 0.003
   * - Top extracted after detailed route, setup / hold (ns)
     - +0.208 / -0.148
     - -0.507 / -0.294
     - 0.715 / 0.146
   * - Top extracted after the ECO stage, setup / hold (ns)
     - +0.204 / +0.070
     - -0.029 / +0.070
     - 0.233 / 0
   * - Top route stage after repair, setup (ns, global routes)
     - +0.005
     - -0.051
     - 0.056
   * - Hold cells, lane / top (route stage + ECO stage)
     - 22 + 7 / 678 + 457
     - 22 + 5 / 626 + 352
     -
   * - Flat timing, setup / hold (ns)
     - +0.062 / +0.020, all six runs
     - **-0.029** / +0.023 (setup missed at the slow corner in func and bist)
     -
   * - Top port skew, ``core_clk``, slow (ns)
     - 0.366 (``u_drain.lanes_open``)
     - **0.824** (``drain_idle``, limit 0.5)
     - 0.458
   * - Lane port skew, ``core_clk``, slow (ns)
     - 0.153
     - 0.152
     - 0.001
   * - Register clock slew, lane / top, typical (ps)
     - 90.1 / 143.1
     - 90.1 / 67.6
     - 0 / 75.5
   * - IR drop, lane / top (VDD)
     - 0.161% / 0.467%
     - 0.160% / 0.466%
     - 0.001 / 0.001 points
   * - Power, lane / top (mW)
     - 31.64 / 136.28
     - 31.64 / 136.37
     - 0 / 0.09
   * - Cell area, lane / top (um2)
     - 409,574 / 183,343
     - 409,554 / 183,271
     - 20 / 72
   * - Rule check, scan shift, four-state, insertion delay (slow)
     - 0 (417 and 209 trunk nets); 24 of 24 chains; pass; 0.826 to 3.715 ns
     - 0 (417 and 214 trunk nets); 24 of 24 chains; pass; 0.823 to 3.671 ns

R8's top failed one sign-off item at two corners and two modes::

   FAIL  clocks       20 of 24 items passed, 378 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.82449 ns (at most 0.5), drain_idle$_DFF_PN0_/CLK at 2.406, mean 3.231; 1 of 198 port registers over
           fail port_skew/func/typ_1p20V_25C/core_clk: 0.51956 ns (at most 0.5), drain_idle$_DFF_PN0_/CLK at 1.56, mean 2.08; 1 of 198 port registers over

(and the same two in the bist mode). R8 also missed flat timing by 0.029 ns, at the slow corner in func and bist, on ``u_drain.lanes_open`` to ``drain_ready``: the path the route stage has left thin in every build (+0.006, +0.082, +0.005 ns at the route stage of R5 to R7, -0.051 in R8), whose buffer tree runs from the south strip up the lane row to the band and down again. In R8 it was -0.507 ns extracted after detailed route and -0.029 ns after the ECO stage, whose sizing found no more; sign-off, on its older cell library (record "The lane's margin in flat timing"), read +0.041 ns, so sign-off's timing check passed. ``u_drain.lanes_open`` to ``drain_idle`` came next (-0.070 ns after detailed route), and the ECO stage left one hold pin there to ``repair_timing``. Both paths end at registers of the drain's ready and idle flags, and both stay in the pending list.

**Why the two builds differ.** R7 and R8 agree file for file up to the lane's placement database. The lane's clock-tree database already differs in bytes while its log is the same line for line, and from detailed routing on the lanes differ in thousands of shapes (the router does not repeat here, as noted since run R2). The top is placed against the lane's timing views, so every top database from placement on differs too. Each run then meets a different clock tree at the top.

**Cause of R8's miss.** The retime stage moves the heads of the south strip's late clock branches to earlier nodes of the tree. In R8 the leaf ``clknet_leaf_60_core_clk_regs`` was 0.818 ns late at a south strip register, and its head ``wire7878`` moved from 2.959 to 2.203 ns. The same branch, through its repeaters, also clocked ``drain_idle``, whose register stands beside the band on the east edge (flow/place.tcl), 1.4 mm above the strip, and was not late. It came 0.82 ns ahead of the mean register. In R7 no moved branch held a register above the strip. The stage judged a branch only by its south strip sinks and moved all of its sinks.

**Fix (after 9efbffa).** Before a head moves, every sink of its branch above the strip moves to the net that fed the head, so that it keeps its arrival; buffers left driving nothing are removed (flow/clock_arrivals.tcl). Trial T21 ran it on R8's own databases.

Trial T21: the fix on R8's databases
------------------------------------

T21 took a copy of R8's build folder and ran the top again from the retime stage at the fix's commit, 8 threads, with the lane's databases and views kept as R8 made them (in that copy the lane's route stamp was given its new content with its old date, so that only the top's stages ran again). The retime stage made the same two moves and kept ``drain_idle``'s register on ``clknet_4_6_0_core_clk_regs``::

   retime: drain_idle$_DFF_PN0_/CLK above the strip stays on clknet_4_6_0_core_clk_regs
   retime: leaf clknet_leaf_60_core_clk_regs 0.818 ns late, its head wire7878 moved from 2.959 to delaynet_33_core_clk at 2.203 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - T21
   * - Top route stage after repair, setup (ns)
     - -0.051
     - +0.140
   * - Top extracted after detailed route, setup / hold (ns)
     - -0.507 / -0.294
     - -0.606 / -0.365
   * - Top extracted after the ECO stage, setup / hold (ns)
     - -0.029 / +0.070
     - -0.045 / +0.070 (``u_drain.lanes_open`` to ``drain_ready``)
   * - Hold cells (route stage + ECO stage)
     - 626 + 352
     - 629 + 360
   * - Top sign-off, setup / hold (ns)
     - +0.041 / +0.088
     - +0.026 / +0.090
   * - Top port skew, ``core_clk``, slow (ns)
     - 0.824, 1 of 198 port registers over (``drain_idle``)
     - 0.535, 8 of 198 over (``lane_drain_addr[6]`` at 2.698 ns, mean 3.233)
   * - Top verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF FAIL: clocks open on the pending list; record failed, since setup +0.026 ns lies more than 0.15 ns from the recorded +0.232 ns

The fix removed ``drain_idle``'s miss, but the south strip's own port registers then came up to 0.535 ns ahead of the mean. At the route stage both R8 and T21 read the strip from 2.98 to 3.64 ns against a mean of 3.37 ns, so the earliest strip registers already stood 0.39 ns ahead before detailed routing, and extraction widened that. ``lane_drain_addr[6]`` hangs on ``clknet_leaf_60_core_clk_regs`` itself, the leaf whose head was moved, through ``wire7878`` and ``max_length7877`` (a timing run on T21's final database and extracted parasitics). The retime stage read that leaf's latest register at 4.125 ns and moved its head 0.756 ns earlier, which should have left it near 3.37 ns; sign-off reads 2.698 ns. So the retime stage's arrivals for this branch, taken on its own trial global route, were about 0.67 ns later than the extracted ones, and the move took the leaf too far. A bound on the move by the branch's earliest register, tried afterwards at the retime stage, did not bind, since at that stage the leaf's registers all read late. The fault lies in the arrivals that the retime stage judges by, and that is not fixed yet. T21 is not a release run.


Hand-off files of R7
--------------------

``make handoff`` wrote these in R7; R8's differ with its layout. They are not a release.

.. list-table::
   :header-rows: 1

   * - File
     - ``pcg_lane`` (bytes)
     - ``nufenen_pcg`` (bytes)
   * - ``LEVEL.gds``
     - 33,762,334
     - 76,629,548
   * - ``LEVEL.lef``
     - 104,603
     - 390,219
   * - ``LEVEL.v``
     - 5,856,461
     - 15,229,705
   * - ``LEVEL_power.v``
     - 8,645,293
     - 25,381,132
   * - ``LEVEL.spef``
     - 27,814,023
     - 18,588,874
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 130,971, 130,969, 130,971
     - 257,191, 257,174, 257,138
   * - ``LEVEL_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - 75,992, 75,992, 75,993
     - 123,606, 123,606, 123,999

View checks (``make handoff-check``, bounds stated in the record "Hand-off views read back"): every timing view arc of both levels at all three corners within 0.0 ps of the timer in R7 and in R8 (bound 20 ps); both abstracts equal their final databases in pins, obstructions, reserved tracks, TopMetal2, keep-out and antenna areas; no warning in any mode's constraints, and each mode's worst slack within its bound of sign-off's, the widest -7.7 ps against 12.7 ps (R7, top, fast setup) and -6.9 ps against 17.5 ps (R8, the same).

R5, commit 2629619
------------------

The lane gave SIGNOFF PASS and the project's checks passed on R5's databases (flat setup +0.062 ns, hold +0.020 ns). The top failed one item::

   FAIL  clocks       21 of 24 items passed, 314 s
           fail slew/func/typ_1p20V_25C: 178.86 ps (at most 150), drain_rvalid$_DFF_PN0_/CLK; 1 of 1001 pins over

The retime stage moves two branch heads of the south strip's tree, and one move left ``drain_rvalid``'s clock pin on the moved head's trunk net, 621 um from its driver. The trial route read that pin under 150 ps at the slow corner, so the stage's own test for loaded pins missed it. Commit 8133055 buffers every south-strip register clock pin on a trunk net more than 300 um from its driver after the moves. On R5's tree database the rule takes exactly that pin. ``make handoff-check`` on R5's views failed two items, the top's fast setup in func and bist, 12.0 ps from sign-off against 5 ps. The hand-off reference register of ``core_clk`` stands 12.6 ps from the one sign-off takes at the fast corner, and the check now widens its bound by that distance (commit cd78252).

R6, commit ee00c1e
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures (wall clock, 8 threads)
   * - Lane, synthesis to GDS and views
     - 07:55 to 08:17; route stage 22 hold cells, extracted setup +0.011 ns after detailed route, ECO stage 5 hold cells and sizing only, extracted setup +0.057 ns, hold +0.018 ns (fast)
   * - Top, synthesis to GDS and views
     - to 08:24; route stage 549 hold cells, setup +0.082 ns; extracted setup -0.130 ns after detailed route, ECO stage 410 hold cells, extracted setup +0.199 ns, hold +0.070 ns (fast); one clock buffer at ``drain_rvalid``
   * - Lane sign-off
     - 08:17 to 08:30, SIGNOFF PASS
   * - Top sign-off
     - from 08:24, SIGNOFF FAIL on ``lvs`` and ``levels`` only
   * - Top sign-off again, same build
     - 09:36 to 09:54, SIGNOFF PASS
   * - ``make checks``, ``make handoff-check``, ``signoff run --release``
     - 09:36 to 10:25 on the same build folder

The top's first sign-off started four minutes before the lane's ended, and its LVS and levels checks found no verdict of the lane's own for the lane's GDS::

   ERROR lvs          12 of 13 items passed, 421 s
           error inside/pcg_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail pcg_lane: no run of its own has judged this GDS; see 'signoff help levels'

R4 and R5 had the same race and won it. ``make signoff`` now runs the top's sign-off after the lane's (commit cd78252). The top's sign-off was then run again on R6's build folder at that commit, whose build inputs equal ee00c1e's, and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
     - R6
   * - Lane sign-off, setup / hold (ns)
     - +0.112 / +0.052
     - +0.165 / +0.051
     - +0.157 / +0.055
   * - Top sign-off, setup / hold (ns)
     - +0.052 / +0.087
     - +0.259 / +0.094 (FAIL on clock slew)
     - +0.232 / +0.097
   * - Flat timing, setup / hold (ns)
     - +0.057 / +0.018
     - +0.062 / +0.020
     - +0.057 / +0.018
   * - Top port skew, ``core_clk`` (ns)
     - 0.184
     - 0.367
     - 0.354
   * - Register clock slew, lane / top (ps)
     - 98.6 / 64.5
     - 90.1 / 178.9
     - 100.2 / 117.1
   * - IR drop, lane / top
     - 0.160% / 0.467%
     - 0.161% / 0.466%
     - 0.160% / 0.466%
   * - Power, lane / top (mW)
     - 31.64 / 135.98
     - 31.64 / 136.24
     - 31.64 / 136.08
   * - Cell area, lane / top (um2)
     - 409,682 / 178,542
     - 409,574 / 183,349
     - 409,568 / 182,311
   * - Rule check (clock, padding, reserved)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Scan shift
     - 24 of 24 chains
     - 24 of 24 chains
     - 24 of 24 chains
   * - Insertion delay, slow (ns)
     - 0.824 to 3.575
     - 0.826 to 3.721
     - 0.823 to 3.685

The four-state check passed in R5 and R6. ``make handoff-check`` passed every item on R6's views (123 lines, exit 0): every timing view arc within 0.0 ps of the timer, every pin, obstruction, reserved track and antenna area of both abstracts, and every mode's worst slacks within the bound of sign-off's. The widest difference was -34.1 ps at the top, where the hand-off reference register stood 34.1 ps from sign-off's at that corner. ``signoff run --release`` gave SIGNOFF PASS at both levels (lane 30 checks passed, top 31).

The top's port skew rose from 0.184 to 0.354 ns against the 0.5 ns limit, and its register clock slew from 64.5 to 117.1 ps. We have not traced either. The top now carries 959 hold cells in R6 (1,141 in R5), each beside its pin.

Hand-off files of R6
--------------------

.. list-table::
   :header-rows: 1

   * - File
     - ``pcg_lane`` (bytes)
     - ``nufenen_pcg`` (bytes)
   * - ``LEVEL.gds``
     - 33,727,528
     - 76,603,894
   * - ``LEVEL.lef``
     - 104,603
     - 390,474
   * - ``LEVEL.v``
     - 5,856,478
     - 15,225,955
   * - ``LEVEL_power.v``
     - 8,645,382
     - 25,378,474
   * - ``LEVEL.spef``
     - 27,768,647
     - 18,573,117
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 130,971, 130,969, 130,971
     - 257,194, 257,171, 257,143
   * - ``LEVEL_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - 76,348, 76,348, 76,349
     - 123,552, 123,552, 123,941

What is left for the release
----------------------------

- The top's clock balance at the south strip. The retime stage now keeps sinks above the strip where they were (after R8), but its arrivals, from its own trial global route, read the moved leaf of T21 about 0.67 ns later than extraction did, so the move left ``lane_drain_addr[6]`` 0.535 ns ahead of the mean. Port skew at the top was 0.354, 0.366, 0.824 and 0.535 ns in R6, R7, R8 and T21 against 0.5 ns.
- ``u_drain.lanes_open`` to ``drain_ready``: the top's route stage leaves it thin in every build (+0.006, +0.082, +0.005 and -0.051 ns at the route stage of R5 to R8), and R8 and T21 ended the ECO stage below zero on it (-0.029 and -0.045 ns on the kit's library; flat timing in R8 -0.029 ns). Its buffer tree runs from the south strip up the lane row to the band and down again; a split of that tree was tried once at placement and not kept.
- Then two clean builds of one commit, each with one ``make -j 2 signoff`` and then ``make handoff-check`` and ``signoff run --release`` at both levels.
