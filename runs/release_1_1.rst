Release 1.1 candidate: runs R5 and R6
=====================================

R5 and R6 are clean builds of the flow that fixes the faults of a clean rebuild of commit ae9695e (records "Antenna: a top net along a lane's edge", "Hold repair at the pin", "Self-test flags: paths set by the floorplan", "The lane's margin in flat timing" and "Hand-off views read back"). Each ran ``make -j 2 signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder. Neither is the release: R5 failed one sign-off item, and R6 needed its top's sign-off run again. Release 1.1 needs two clean builds of one commit, and those are still to be run.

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

- Two clean builds of one commit, each with one ``make -j 2 signoff`` and then ``make handoff-check`` and ``signoff run --release`` at both levels, at a commit that includes the sign-off order of cd78252.
- The top's route stage keeps little setup margin on the global routes: +0.006 ns in R5 (``u_drain.lanes_open`` to ``drain_ready``, whose buffer tree runs up the lane row to the band and down again) and +0.082 ns in R6, against the 0.2 ns it aims for. The extracted figures after the ECO stage were +0.170 and +0.199 ns.
