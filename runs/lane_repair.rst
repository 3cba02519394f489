Lane timing repair at placement
===============================

With the carry trees kept (L3), the lane missed by 0.96 ns and 95 endpoints failed. We added ``repair_timing`` to the placement stage. Its first trial made the worst path worse, -1.53 ns, while TNS fell to -9.0 ns. The new worst path runs from one ARX stage to the next through 50 ``rebuffer`` cells in series on a single net:

.. code-block:: text

   1.722 ^ _19605_/Y (sg13g2_xnor2_1)
   1.952 ^ rebuffer5491/X (sg13g2_buf_1)
   ...
   8.136 ^ rebuffer5441/X (sg13g2_buf_1)
   -1.534 slack (VIOLATED)

The placement stage now removes every rebuffer cell that drives only another rebuffer (67 of 127 here) and runs a second repair that sizes without buffering.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - WNS (ns)
     - TNS (ns)
   * - L3
     - ``repair_design`` only
     - -0.96
     - -19.2
   * - L3 + trial
     - ``repair_timing``
     - -1.53
     - -9.0
   * - L5
     - ``repair_timing``, chains removed, sizing pass
     - -0.22
     - -6.9

The remaining paths end in the ARX stages (two additions and a rotate-xor each), the issue budget of the queue slots and the accumulate add. They are within the trial bound of -0.38 ns and go to the RTL. The placed utilization is 51.0% of the free rows against 47.8% at the start.
