The lane's margin in flat timing
================================

The lane's ARX path from ``u_arx.g_stage[1].slot_q[0]`` to ``u_arx.first_injection[60]`` had +0.112 ns in the lane's sign-off of R4 and +0.057 ns in flat timing of the same run, and a clean rebuild of commit ae9695e on another machine read +0.124 and +0.018 ns. We looked for the time that the top might take from the lane and found two separate things.

Where the 0.1 ns goes
---------------------

We timed the path on R4's lane alone, from the lane's final netlist and sign-off's slow parasitics under the lane's own func constraints, once with each cell Liberty:

.. list-table::
   :header-rows: 1

   * - Timing run
     - Launch clock (ns)
     - Capture clock (ns)
     - Reconvergence (ns)
     - Slack (ns)
   * - Lane alone, the kit's cell Liberty
     - 1.898
     - 1.634
     - 0.117
     - +0.057
   * - Lane alone, the flow platform's cell Liberty
     - 1.872
     - 1.663
     - 0.094
     - +0.239
   * - Flat timing of R4 (kit's Liberty, the top's clock tree in front)
     - 3.331
     - 2.908
     - 0.276
     - +0.057

The lane alone and the flat design agree to the picosecond: in both the launch clock leaves the capture clock 0.147 ns behind after reconvergence, so the top's clock tree takes none of the lane's margin on this path. The gap lies between Liberty files. Sign-off reads the cell library from the flow platform's copy (revision 0.1.3 of the library), while the flow, flat timing and the hand-off checks read the kit's (revision 0.1.4), which is 4 to 8 ps slower a gate on this path and 0.18 ns slower over it. Sign-off's setup figures for both levels therefore rest on the older revision, and flat timing is the stricter of the two. The flow closes both levels against the kit's library.

What the top delivers at the lane's pins
----------------------------------------

The lane was closed with ``sg13g2_buf_4`` driving each input at its pin, which gives transitions of about 0.03 ns there. In flat timing of R4 the top's repeaters and wires gave up to 0.22 ns at the lane's data inputs, 0.35 ns at its clock pin (``u_lane3``) and 1.12 ns at ``core_rst_n`` of lanes 0 and 1, where an ``o21ai_1`` of the reset fan-out drove 73 fF. 545 of the 556 lane inputs saw a slower transition in flat timing than in the lane's own. The slower edges cost the lane's input paths and the reset's recovery, not the internal path above, and hold only gains from them.

We first closed the lane with those transitions, 0.30 ns at every data input and 0.40 ns at ``core_clk`` in place of the driving cell (trial T18). Its first global route then left 12 gcells over capacity by one or two tracks, all in the strip below the 125 north pins, which share 105 um of the edge (Metal4 10, Metal2 2; R4 none). The input buffers had stayed at the pins, where in R4 the tree stage's hold cells on the input paths had pushed them south, and those hold cells were no longer needed. Metal4 adjustments of 0.10 and 0.05 left 8 and 4 gcells over, and 60 congestion iterations 12. Trial T19 then kept that strip to half its area with a partial placement blockage. The route passed, but the tree stage ended at -0.245 ns against R4's -0.095 ns, and the route stage's setup repair stopped with a segmentation fault (exit 139).

The input paths do not need the change. On R4's lane with 0.30 ns at every data input in place of the driving cell, the worst input path keeps +0.31 ns (+0.35 ns with the driving cell), the reset's recovery +1.44 ns (+1.48 ns) and the worst input hold +0.31 ns (+0.22 ns). So the lane keeps its constraints of R4, and its timing views now limit every input to 0.30 ns (``max_transition``). The clock pin was closed with 0.285 ns from its driving cell, and the top delivers 0.12 to 0.25 ns there. The top's repair and sign-off now hold every lane pin to the limit, the reset fan-out and ``scan_en`` included.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane inputs
     - Lane first global route
     - Lane tree stage setup (ns)
   * - R4
     - ``sg13g2_buf_4`` at every input
     - no overflow
     - -0.095
   * - T18
     - 0.30 ns data, 0.40 ns clock
     - 12 gcells over
     - -0.053 (before the route)
   * - T19
     - as T18, pin strip at half density
     - no overflow
     - -0.245, then a crash in setup repair
