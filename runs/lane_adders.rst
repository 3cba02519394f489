Lane adders after synthesis
===========================

The first placed lane (L1) missed the period by 1.66 ns. Its worst paths ran through 32-bit additions that had been mapped as ripple chains: about 20 alternating ``nor2``/``inv`` pairs from ``lane_id`` into the first key injection of the step issuer, and a chain of ``nand2``/``nand3`` cells through the accumulate adder. The RTL adders are mapped to Kogge-Stone carry trees by the generic pass, so the trees had been folded back before the timed mapping saw them.

Changing the timed ABC target from 7.5 ns to 5.0, 2.5 and 1.0 ns left the netlist unchanged, cell for cell, so the timed mapping was bound by the structure it received. Dropping ``dc2`` and ``dch`` from the timed script (L2) took the worst path to -1.08 ns but raised TNS. Running the generic ``synth`` pass without its own ABC step (L3) kept the carry trees and halved TNS at the same cell count.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Cells without buffers and ties
     - WNS (ns)
     - TNS (ns)
   * - L1
     - generic ABC, timed ``dc2; balance; dch; map`` (Q = 8)
     - 18,361
     - -1.66
     - -44.6
   * - L2
     - generic ABC, timed ``balance; map`` (Q = 6)
     - 16,918
     - -1.08
     - -52.3
   * - L3
     - no generic ABC, timed ``dc2; balance; dch; map`` (Q = 6)
     - 16,612
     - -0.96
     - -19.2
   * - L4
     - no generic ABC, timed ``balance; map`` (Q = 6)
     - 21,557
     - -0.92
     - -19.9

We kept L3. L4 gains 40 ps for 30% more cells. A trial of ``repair_timing`` on the L2 database cut TNS from -52.3 to -25.7 ns but left the worst path, which ends in the step issuer, where an adder sits behind the round-robin grant. The remaining paths of L3, by endpoint group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ns)
     - Cause
   * - ``issue_op_x1``, ``issue_op_x0``
     - -0.96, -0.33
     - counter words formed by an adder behind the grant select
   * - queue ``eligible``, ``budget``
     - -0.50, -0.37
     - subtract and compare chain of the issue budget
   * - ARX stages, ``random_u0/u1``
     - -0.49
     - two additions and a rotate-xor per stage
   * - ``u_accumulate.last_data``
     - -0.28
     - forwarding mux ahead of the 32-bit add

These go to the RTL. Nothing here was routed, so no overflow or DRC figure exists for these runs.
