Top to GDS and sign-off
=======================

The top was placed, given its clock tree and routed against the abstract and timing views of the routed lane (F4). Two faults showed at placement and in the first sign-off run, and were fixed before run T4.

- Placed at the default density of 0.7, the 32-bit key adder ahead of the descriptor bus register lay with consecutive stages 200 um apart, and placement ended at -3.67 ns. At a density of 0.3 the same run ended at -0.06 ns.
- The clock tree stage took out the buffers behind each bank clock gate, as it does in the lane. At the top one gate clocks both descriptor halves 0.8 mm apart, and alone it gave their clock pins a slew of 1.5 ns and hold misses of -0.32 ns at the slow corner (run T3). A gate that clocks more than one macro now keeps its buffers.

Run T4 (flow of commit cb00202) routed with no violation after one round of antenna repair. Its full ``signoff run`` passed lock, design, size, structure, equivalence, RTL, gate-level simulation, bench, coverage, mutants, crossings, placement, grid, antenna, routing, parasitics, corners, constraints, exceptions, SDC, macros, power, IR and LVS::

   FAIL  slack        61 of 63 items passed, 178 s
   FAIL  electrical   25 of 28 items passed, 176 s
   FAIL  clocks       22 of 24 items passed, 233 s
   PASS  lvs          12 of 12 items passed, 1081 s

Its DRC over the merged GDS with four lanes had not ended after more than an hour, and the session's time ran out, so the top has no DRC, levels or record result. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -0.216 ns at one endpoint, slow corner, ``func`` and ``bist``
     - the descriptor gate is tapped 0.5 ns early for the tables' read data, which shortens its enable path from ``u_fetch.pending_word``
   * - electrical
     - slew 0.716 ns at the population table's ``A_DIN[22]``, 2.574 ns at the descriptor gate's enable
     - long nets in the band left without a buffer after the route-stage repair
   * - clocks
     - port registers up to 0.626 ns after the mean (limit 0.5 ns), 5 of 201
     - the drain front end sits in the south strip, the far end of the top's tree

The project's own checks on T4 and F5: timing across the hierarchy missed by 0.404 ns of setup and 0.024 ns of hold, on paths between the top and the lanes. The clock insertion delay was 0.88 to 3.49 ns over 10,910 register clock pins, within 5.1 ns. The rule check found 255 top clock trunk stretches below Metal4 and 2 wires on reserved tracks. The scan shift passed all 20 chains of the routed top with the routed lane linked in (1,020 s), and the four-state reset simulation passed.
