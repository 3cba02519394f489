Top against the corrected lane views
====================================

T7 was balanced and signed off against lane views that timed the lane's wires without parasitics, 0.76 ns early at ``drain_ready``. Flat timing of T7 with F5 missed setup by 0.787 ns at the drain's idle flag and by 0.186 ns at ``bist_start``. Runs T8 to T10 rebuild the top from the floorplan against views of the signed-off lane written by the corrected ``flow/timing_model.tcl``, one corner a session with the extracted parasitics read back. The lane is F6: F5's route with its ECO stage (4 hold buffers), SIGNOFF PASS at setup +0.090 ns and hold +0.053 ns.

Runs
----

Every run used 8 threads. Slack is at the slow corner on the global routes after the route stage's repair, unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup at the route stage
     - Cause
   * - T8
     - new views, ECO stage, hold margin 0.08 ns, clock pins buffered by load
     - -0.322 ns, ``bist_done`` to its pin
     - the register stood in the band, 1.7 mm from its pin on the south edge, behind 26 buffers and a 1.4 mm unbuffered run down the channel between lanes 1 and 2 (0.716 ns)
   * - T8b
     - the self-test's done, fail and start registers set beside their south pins
     - -0.630 ns, ``bist_fail`` D
     - the table compare's 160-bit reduction and the same wire now lay in one cycle
   * - T9
     - the table compare registered before it sets ``bist_fail`` (RTL)
     - -0.729 ns, ``drain_idle`` D from ``u_lane3/drain_ready``
     - the lane's output leaves 2.72 ns after its clock pin, and the top path ran from the lane's edge through the AND of four lanes in the band to the idle register on the east edge
   * - T10
     - the lanes' ready flags sampled once before the east edge's flags (RTL)
     - -0.131 ns, ``u_bist.start_q`` to ``bist_done``; +0.023 ns once extracted
     - the start sample and the done flag stand at the south pins, and the state logic between them in the band

T8, T8b and T9 were stopped in detailed routing once their route-stage reports were read. The two RTL changes keep the interface document's behaviour: the last table read lands thousands of cycles before the self-test's FINISH state, and a lane's ready flag falls only in reset and when a self-test starts, which closes the drain port through ``bist_run`` in the same cycle. The flags of the east edge now rise three edges after the last lane ends its clear, as the interface document says. The bench passes 15 of 15 runs with both.

T10 routed in 540 s with one round of antenna repair. Its ECO stage found hold at -0.024 ns on two endpoints once extracted (``lane_drain_addr[0]`` and ``u_spike.skid_neuron[1]``), added 5 hold buffers and left setup +0.023 ns and hold +0.021 ns.

Sign-off of T10
---------------

The full ``signoff run`` with ``--record`` (``-j 10``, 25 minutes; the pending rows of T7's hold and clock slew taken out first, since T10 was expected to pass them)::

   PASS  slack        63 of 63 items passed
   FAIL  electrical   19 of 28 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_drain.rdata_clk/X 32 (at most 8)
   FAIL  clocks       22 of 24 items passed
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.68753 ns (at most 0.5), drain_rdata[33]$_DFF_P_/CLK at 2.468, mean 3.155; 128 of 200 port registers over
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL nufenen_pcg (not signed off): 28 passed; failed: clocks, electrical
   figures: setup_slack_ns=0.052125 hold_slack_ns=0.035741 power_mw=135.7 cell_area_um2=1.7457e+05 wire_length_um=1.3513e+06

Both misses are now pending rows. Setup, hold, DRC (main deck, wells and front-end tables), LVS, IR (0.467%) and every other check pass. The drain's read data gate got from the tree builder an H-tree of depth 2 over its 128 registers, which spread 1.1 mm along the south strip under lanes 2 and 3: its root drives the 32 leaf buffers directly, and the registers are clocked at 2.47 ns against the port registers' mean of 3.16 ns. The mean rose by 0.5 ns from T7 (2.65 ns), because the top's tree now balances against the lane's corrected clock latency. The retime stage moves branches that come late, not early ones. The next run needs a tree of proper depth for that gate and a delay on its branch.

Clock slew
----------

The clock pin that slewed 171.5 ps in T7 hung on a 0.33 pF net that ran 1.2 mm past it to a repeater, although it stood within 500 um of its driver, so the rule that buffered register clock pins by distance missed it. The retime stage now reads every register and clock gate clock pin on the trial global route, before any edit, and buffers the pins that slew over 150 ps at the slow corner or whose net carries over 0.25 pF. A first threshold of 0.15 pF buffered seven ordinary leaves of the descriptor bus one by one, and the trial route reads those leaves at 100 to 141 ps where they extract under 50 ps, so the thresholds stand where the ordinary leaves stay clear. In T10 six pins were buffered (``u_drain.u_rdata_gate`` at 0.250 pF and 231 ps the heaviest).

.. list-table::
   :header-rows: 1

   * - Level
     - Worst register clock pin slew at the typical corner (limit 150 ps)
   * - ``pcg_lane`` (F6)
     - 93.3 ps
   * - ``nufenen_pcg`` (T7)
     - 171.5 ps
   * - ``nufenen_pcg`` (T10)
     - 61.0 ps
