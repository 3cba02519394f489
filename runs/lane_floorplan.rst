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
   * - L12
     - L9 with the index stage's op registers left out of the anchors
     - +0.03
     - -0.09 / +0.04
     - 2,654 (R6)
   * - L13
     - L12 with a buffer in the column for every net that leaves a strip
     - -1.64
     - -1.28 / +0.04
     - 45,739 (R7)
   * - L14
     - L11 with the op registers left out of the anchors
     - -0.38
     - -1.82 / +0.04
     - 19,142 (R8)
   * - L15
     - L12 with the pair registers that take outside signals, and the registers that feed both pairs, anchored in the column
     - -0.10
     - -0.29 / +0.03
     - 2,562 (R9)

L6 placed each pair's adder along its banks' 700 um of data pins, and the repair that removes chained rebuffers left weak gates driving the long carry wires (``o21ai_1`` into 0.085 pF, 0.70 ns). Buffering by wire length in L7 brought placement to -0.05 ns. R2 then overflowed on nets whose cells the placer had put in the wrong strip or above the top bank: the placer sees distance only, and the shortest path from a strip to the logic crosses a bank.

L8 stopped in global placement::

   [INFO GPL-0017] Fixed instances area:       394472.333 um^2
   [INFO GPL-0019] Utilization:                    -3.947 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts every fixed cell of the lane, the banks too, against each region, so a fence in a strip has no room. L9 instead sets each pair's registers and clock gates in its strip's rows before global placement, beside the data pins of their bit, and frees them again after it. The pair logic then follows, and placement met timing. R3 still overflowed, over the banks, on nets that join the two strips (the op stream, the read address, the clear walk, the self-test commands and buffers that repair put on them). Global routing does not take the 1.4 mm detour through the column for those nets.

L10 and L11 stood the banks upright so that both strips open on the logic to the north and no net has to cross a bank. The placer then put the ties of one pair's bit-mask pins in the other strip (R4), and with the ties anchored, shared logic and repair buffers still landed between the strips, so nets crossed the banks sideways on Metal5 and Metal4 (R5). Timing was worse too, so the floorplan of L9 stays.

In L9 the index stage's op registers, which yosys names after the pair's input ``op_word`` and so on, were anchored in the upper strip as if they were the pair's own. The lower pair's op stream then started in the upper strip. L12 leaves them free and is the best lane so far: 2,654 edges of overflow, of which the nets between the upper strip and the logic (71) and between the two strips (125) are the cause::

   Metal2   62953   38231   60.73%   1 /  2 /  721
   Metal4  113325   45818   40.43%   1 /  2 / 1342
   Total   477805  161580   33.82%  10 /  7 / 2654

L13 split every such net with a buffer in the column at the strip's height (318 at placement, 262 more in the clock tree stage). The detours cost 1.7 ns of slack, the repair after them added new crossing nets, and the column itself then overflowed (45,739 edges). L14 tried the upright banks again with the op registers free, and still overflowed on 19,142 edges with -1.82 ns after the tree. Both were dropped. L15 moved the registers whose wires leave a strip into the column, which gained little (2,562 edges) for 0.2 ns of slack: the buffer trees that repair builds on shared nets (the self-test background, the compare strobes, the read address) still put buffers in one strip that drive the other. The lane stays at L12.

What remains is to keep the nets that join the strips on the column with fewer and shorter detours: an op stream, read address and self-test command registered once per pair at the strip's east end, the drained word selected in the column, and global routing told of the detour instead of splitting nets by hand. Detailed routing, antenna repair, GDS and the rule check on a routed lane were not reached.
