Lane floorplan for routing
==========================

Run R1 showed that the lane could not route with one accumulate datapath for all four banks. Every bank's read and write data had to reach that datapath, and the banks block Metal1 to Metal4 while Metal5 runs across them, so every such net had to pass the 37 um column east of the banks. These runs changed the RTL and the floorplan to keep each pair's data inside the strip that its banks face. All are on the RTL with one datapath per pair of banks (``pcg_accumulate_pair``), 18,777 cells without buffers and ties, 2,469 flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Tree WNS / hold (ns)
     - Global route overflow
   * - L6
     - pair datapaths, lane 789.12 x 1,338.12 um, strips of 12 rows
     - -0.92
     - not run
     - not run
   * - L7
     - lane 1,387.26 um tall, long wires buffered by length (250 um)
     - -0.05
     - -0.09 / +0.02
     - 6,294 (R2)
   * - L8
     - pair cells fenced into their strips (exclusive regions)
     - stopped
     - not run
     - not run
   * - L9
     - strips of 16 rows, pair registers and clock gates anchored in their strip for global placement
     - +0.03
     - -0.35 / +0.02
     - 3,211 (R3)
   * - L10
     - banks upright (R90, MXR90), each strip open to the logic at its north end
     - -0.21
     - -0.62 / +0.04
     - 38,039 (R4)
   * - L11
     - as L10, with the ties on the bank pins anchored beside their pins
     - -0.28
     - -0.91 / +0.04
     - 15,432 (R5)

L6 placed each pair's adder along its banks' 700 um of data pins, and the repair that removes chained rebuffers left weak gates driving the long carry wires (``o21ai_1`` into 0.085 pF, 0.70 ns). Buffering by wire length in L7 brought placement to -0.05 ns. R2 then overflowed on nets whose cells the placer had put in the wrong strip or above the top bank: the placer sees distance only, and the shortest path from a strip to the logic crosses a bank.

L8 stopped in global placement::

   [INFO GPL-0017] Fixed instances area:       394472.333 um^2
   [INFO GPL-0019] Utilization:                    -3.947 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts every fixed cell of the lane, the banks too, against each region, so a fence in a strip has no room. L9 instead sets each pair's registers and clock gates in its strip's rows before global placement, beside the data pins of their bit, and frees them again after it. The pair logic then follows, and placement met timing. R3 still overflowed, over the banks, on nets that join the two strips (the op stream, the read address, the clear walk, the self-test commands and buffers that repair put on them). Global routing does not take the 1.4 mm detour through the column for those nets.

L10 and L11 stood the banks upright so that both strips open on the logic to the north and no net has to cross a bank. The placer then put the ties of one pair's bit-mask pins in the other strip (R4), and with the ties anchored, shared logic and repair buffers still landed between the strips, so nets crossed the banks sideways on Metal5 and Metal4 (R5). Timing was worse too, so the floorplan of L9 stays.

What remains is to keep the nets that join the strips on the column: a buffer in the column at each strip's height for every net that leaves a strip, or an op stream registered once per pair at the column end. Detailed routing, antenna repair, GDS and the rule check on a routed lane were not reached.
