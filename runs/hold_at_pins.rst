Hold repair at the pin
======================

The flow repaired hold with ``repair_timing -hold``, which puts one delay cell at the driver of a net for all the loads that miss. Where that net also starts long paths, the cell slows them too:

- In R4 the ECO stage put ``hold6853`` (``sg13g2_dlygate4sd3_1``, 0.66 ns) on ``spike_valid`` at its pin, for the spike input register's hold. The same net starts the top's longest input path, across the die to ``drain_idle`` on the east edge, whose extracted slack fell from +0.230 to +0.017 ns. It read +0.052 ns at sign-off, R4's worst setup at the top.
- In a clean rebuild of ae9695e the route stage put ``hold6896`` (0.706 ns) at the root of the self-test data broadcast, and the path to lane 3's ``bist_data`` missed setup by 0.308 ns after detailed route until the ECO stage repaired it.

Fix
---

``repair_hold_at_pins`` (``flow/lib.tcl``) replaces ``repair_timing -hold`` in the route stage and the ECO stage. For each pin below the hold margin at the slow or fast corner it inserts one delay cell beside the pin, driving that pin alone (``insert_buffer -load_pins``), so no other load of the net sees it. The cell is the smallest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` whose fast delay at 20 fF (0.09, 0.13, 0.17 and 0.30 ns) covers the miss, and no larger than the pin's setup slack allows at 2.3 times that delay, the ratio of the slow to the fast delay of these cells. Rounds repeat until no pin misses, for up to six rounds. Output ports, and pins for which no cell fits, are left to ``repair_timing -hold``, and the stage log names them.

On R4's routed top with its extracted parasitics (the ECO stage's inputs), the procedure repaired all 126 pins below 0.07 ns in three rounds (126, 58 and 13 cells, 197 in all, 1 s), and left setup at +0.230 ns, where ``repair_timing`` had left it at +0.017 ns. The cost is more cells than one per net: 197 against the 120 that ``repair_timing`` placed in R4.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Delay cells, route stage
     - Delay cells, ECO stage
     - Setup after the ECO stage, extracted (ns)
     - Hold after the ECO stage, extracted, fast (ns)
   * - R4 (``repair_timing -hold``)
     - ``nufenen_pcg``
     - not counted
     - 120
     - +0.017
     - +0.072
   * - T20
     - ``nufenen_pcg``
     - 512
     - 323
     - +0.103
     - +0.069
   * - R5
     - ``nufenen_pcg``
     - 678
     - 463
     - +0.170
     - +0.068
   * - T20
     - ``pcg_lane``
     - 22
     - 6
     - -0.075 (the ECO stage's pin swaps, since removed)
     - +0.022
   * - R5
     - ``pcg_lane``
     - 22
     - 7
     - +0.062
     - +0.020

In R5's routed top every one of the 1,141 hold cells drives exactly one pin, and none hangs on ``spike_valid``. The top pays for it in cells, since pins on one net no longer share a cell.
