Lane first pass to GDS and sign-off
===================================

Run F1 took the lane of L12 on to GDS although its global route overflows, to see every fault that sign-off finds. The global route was allowed to end with congestion (``make ... ALLOW_CONGESTION=1``), antenna repair was skipped, and detailed routing stopped after three rounds (``DROUTE_ITERATIONS=3``). The flow was that of commit 2532f41. The full ``signoff run`` then took 21 minutes on 12 threads.

Detailed routing went from 10,431 violations in its first round to 1,796 and then 1,526::

   [INFO DRT-0199]   Number of violations = 1526.
   route: detailed route took 689 s

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - routing
     - 4 of 13 items, 1,386 Metal4 shorts among the router's markers, 150 shorts in the wire trace
     - signal wires pushed over the banks and into the supply via stacks by the congested global route
   * - drc
     - 3 of 9 items: M2.b 39, M4.b 39, M4.e 21, M5.b 13, V4.b 9, NW.b1 134
     - the same congestion, and well spacing between filler and cells
   * - lvs
     - 8 of 10 items: 16 shorts, one wire on a bank's inner Metal2
     - the same congestion
   * - antenna
     - 23 nets, ratio up to 222 against 200
     - antenna repair skipped
   * - slack
     - setup -2.00 ns (222 of 5,183 endpoints), hold -0.08 ns (5 endpoints)
     - detours of the nets between the strips
   * - electrical
     - slew up to 85 ns at the flops' SCE pins, 5 pins over 300 fF
     - ``scan_en`` is held by case analysis in the flow, so repair never buffers its tree
   * - clocks
     - skew 0.70 ns, port register 0.55 ns off the mean, leaf slew 0.63 ns
     - clock nets of the lower strip detour around the banks
   * - constrained
     - 344 endpoints unconstrained in each mode
     - the banks' self-test address and data pins have no constraint
   * - structure, equiv, rtl, gatesim
     - 8 undriven self-test clock pins, the self-test fails on the final netlist
     - the clock tree stage removed the buffers ahead of the bank clocks and left the self-test clock buffers on the removed nets
   * - placement, macros, grid, parasitics, corners, crossings, coverage, exceptions, sdc, power, ir, size, bench, mutants
     - pass
     -

Figures from F1: cell area 379,380 um2, utilization 70.4% by sign-off's count (banks included), wire 1,164 mm, power 29.5 mW in the workload, static IR drop 0.23% (2.7 mV) with ideal supplies at the TopMetal1 pins, clock latency 1.88 ns.

The clock tree stage now moves every load of a removed buffer's net to the gate, so the self-test clocks stay driven. Run F2 repeated F1 with that fix (commit 4a095a7) and the same routing settings. Structure, equivalence, RTL, gate-level simulation and constrained then passed, since the unconstrained endpoints had been the pins behind the undriven clocks. The rest stayed open with figures close to F1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - F2
   * - Router markers after three rounds (router / sign-off's check)
     - 1,526 / 1,703
     - 1,596 / 1,790
   * - DRC markers
     - 255
     - 282
   * - Setup / hold after routing (ns)
     - -2.00 / -0.08
     - -1.95 / -0.06
   * - Shorts in the wire trace / in LVS
     - 150 / 16
     - 140 / 9
   * - Antenna nets
     - 23
     - 25
   * - Rule check: clock stubs / reserved tracks
     - 620 / 42
     - 631 / 46

F2 is the run that ``runs/signoff.csv`` records. The project's rule check on the F1 database found 620 stretches of clock trunk below Metal4 (pin access stubs on Metal2 and Metal3), 42 wires on reserved Metal4 tracks and no padding fault. The scan shift simulation passed all four chains of the F1 netlist (618, 617, 617 and 617 flops) in 137 s.
