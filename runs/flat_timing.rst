Flat timing: the drain's ready sample and the input paths' hold
================================================================

Timing across the hierarchy (``make flat-timing``, the top linked with its four lanes from both levels' final netlists and parasitics, one session a mode and corner) missed in the release run R1 (flow of 340f3f6) while both levels passed sign-off:

- setup -0.115 ns on 2 endpoints at ``u_drain.lanes_open``, the register that samples the four lanes' ``drain_ready`` flags, in func and bist at the slow corner;
- hold -0.060 ns on 29 to 31 input-port paths into top registers at the fast corner in every mode, ``drain_addr[0]`` to ``lane_drain_addr[0]`` the worst.

This record has the diagnosis, the three fixes and the trials that decided them. The machine of R1 was replaced before this work, so every trial starts from an empty build folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - F8
     - the lane from an empty build folder with the flow of 2904908 (the lane's flow of R1), 8 threads, to its final database and views; its ECO stage adds 4 hold buffers and changes 5 cells as in R1, extracted setup +0.046 ns, hold +0.020 ns
   * - T13
     - the top against F8's views with the first placement fix only, 8 threads, to detailed route; its ECO stage stopped (ODB-0359). A placement probe against F8's clock-tree database came before it.
   * - T14
     - the top with both placement fixes, the ECO stage's lock moved after the repairs and the input lead, to its final database
   * - T15
     - T14's detailed route again through the ECO stage with the reset pins' hold added, to its final database

The flat timing figures of T14 and T15 come from ``scripts/flat_timing.tcl`` run on the levels' final netlists with the flow's own extraction (``8_eco_slow.spef``, ``8_eco_fast.spef``) in place of sign-off's, since a trial has no sign-off run. They are a trial's figures, not the check's.

The ready sample (setup)
------------------------

``lanes_open <= &lane_drain_ready`` (drain front). The placement stage sets the register on the south row below the middle of the lanes' ready pins (x 1,814.9 um), after global placement. Traced in the placement probe, the path to its D pin before any change:

.. code-block:: text

   u_drain.lanes_open$_DFF_PN0_  sg13g2_sdfrbpq_2  (1814.9,    3.8)
   wire2530 .. wire2534          sg13g2_buf_4      (1724.6 .. 1354.1,   75.6)
   wire2535 .. wire2538          sg13g2_buf_4      (1261.4 ..  983.5, 1500.7)
   wire2600 .. wire2603          sg13g2_buf_4      ( 905.8 .. 1103.0, 1500.7)
   wire2604 .. wire2606          sg13g2_buf_4      (1164.5 .. 1298.4,   75.6)
   place1678                     sg13g2_buf_4      (1385.3,   71.8)
   driver _4285_                 sg13g2_and4_1     (1398.2,   71.8)

Cause: the timing-driven global placement had put the and4 between the lanes' pins and the register's first place in the band above the west lane. The register moved, the gate did not, and the wire repair that follows buffered the gate's net from the gate's place by way of the band: 17 buffers up over lane 1 and back.

Fix 1 (commit fa681b5): the gate that drives the sample's D pin is set beside the register, and the buffers strung on its nets, each with one load, are taken out before the wire repair. In the probe the and4 moved 495 um, 3 buffers were taken out, the register's D is driven by the and4 directly, and each of the and4's inputs comes from a lane's pin over the south strip.

T13 then missed setup after detailed route by 0.060 ns one register further, at ``drain_ready`` (``drain_ready <= lanes_open & !bist_run``): the sample's output ran through 19 buffers to the band's west end, where the nor2b ``_4283_`` stood at (469, 1584) beside ``bist_run`` (460, 1618), and 3.27 ns back to the drain_ready register at (2714, 57), with two hops of 0.51 and 0.40 pF across the lanes. The same cause: the gate stayed where the sample's first place had drawn it. Other loads of the sample: the drain idle path +0.437 ns, ``lanes_ready`` +3.45 ns.

Fix 2 (commit fa681b5): the gate that drives the drain_ready register goes beside that register the same way. In T14 it moved 3,770 um with 3 buffers taken out; the run flag's path, now the long one, has the whole cycle less its own clock-to-output.

ECO stage: a locked buffer
--------------------------

T13's ECO stage repaired 76 hold endpoints and then, repairing the setup miss, stopped with ``ODB-0359 Attempt to change the origin of LOCKED instance wire5295``. The stage had locked every placed cell before the repairs so that only new and resized cells would be legalized; setup repair moves buffers it did not make.

Fix (commit 75ad7d1): the cells are locked after the repairs, only those whose master and place are unchanged, and the nets of moved cells are routed again with the rest. In T14 the stage repaired T14's 3 setup endpoints (``bist_data`` to ``u_lane3/bist_data`` and its two siblings, -0.132 ns, behind a 0.703 ns hold delay cell that the route stage had put at the root of the flag's fanout tree) by resizing 3 cells, to +0.091 ns.

The input paths' hold
---------------------

The top's port budgets count from the mean clock arrival at its registers (sign-off's ``at_mean_arrival``). Linked flat, the same constraints take the mean over the lanes' registers too, which stands about 0.09 ns earlier, so the outside launches earlier and every input path's hold reads about 0.09 ns worse (R1: -0.060 ns flat, +0.028 ns at the top's sign-off). The top's ECO stage already kept 0.07 ns of hold margin on every path.

Fix 3 (commit ad5c5c8): the top's ECO stage sets ``input_hold_lead`` to 0.12 ns before it reads the constraints, and the constraints then put every input's ``-min`` delay 0.12 ns before the mean, so that hold repair gives the input paths that much more. Sign-off, the hand-off views and every other stage read the constraints with the variable unset, unchanged.

T14 with the lead: 100 hold buffers, extracted setup +0.086 ns, hold +0.071 ns (fast) after the stage; flat timing passed func and bist (setup +0.046 ns, hold +0.017 ns on a lane's own path, ``clear_row[5]`` to a bank) but missed shift at the fast corner by 0.025 ns on 2 endpoints: the removal checks of the core reset synchronizer's two stages, from ``core_rst_n`` (clock 1.279 ns at the die-wide mean, 1.478 ns at the synchronizer). The func constraints have no hold check on the reset pins, so the func-mode ECO stage had not seen them; in shift mode the pins are timed as inputs.

The same branch of the constraints now times the reset pins' hold at the synchronizers in func mode as shift mode does, with the lead, when the variable is set. T15 (T14's detailed route again through the ECO stage): 107 hold endpoints, 102 hold buffers, 106 cells new or resized, 213 nets routed again, detailed route 156 s; extracted setup +0.086 ns, hold +0.120 ns (slow) and +0.071 ns (fast).

.. list-table:: Flat timing of T15 (flow's extraction)
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - func
     - +0.046
     - +0.017
   * - bist
     - +0.046
     - +0.017
   * - shift
     - +5.805
     - +0.017

Every run of the six passes, 0 endpoints below zero; the worst hold, +0.017 ns, is inside a lane, whose own sign-off reads its paths on sign-off's extraction. The closing run has the check's own figures.

In the closing run
------------------

The closing run R2 (commit 7a31587, record "Closing run R2") ran the check on sign-off's netlists and parasitics. Both of R1's misses are gone: ``u_drain.lanes_open`` has +4.160 ns of setup and ``drain_ready`` +1.826 ns (func, slow corner), and hold passes in every mode, +0.119 ns (slow) and +0.018 ns (fast). One new endpoint misses: setup -0.062 ns at ``scan_out[0]`` in func and bist, the output of scan chain 0, whose last flop is the core reset synchronizer's second stage on the west edge, 2.8 mm from the pin. Its budget, like the input paths' hold, loses about 0.09 ns when it counts from the die-wide mean. That record has the path and the fix it needs. A third attempt, R3, fixed that pin under the chain's flops and lost the top's own setup elsewhere (same record); it was not kept.
