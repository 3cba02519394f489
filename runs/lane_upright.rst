Lane with upright banks
=======================

Every earlier lane floorplan kept the banks flat across the lane, with each pair facing an interface strip between its two banks. Global routing then overflowed over the banks in every variant (L9 to L15, F1 and F2): the congestion report of F2 put 2,022 of its 2,594 edges of overflow on vertical edges over the banks, all with a capacity of zero. The banks leave Metal4 only 0.26 um gaps between their supply pins, so no vertical wire crosses them, and nets joining the two strips or a strip and the logic were routed straight through. Global routing does not detour such a net round the banks when the detour lies outside its bounding box. ``global_route -use_cugr`` on the same database still left 917 of overflow.

These runs changed the floorplan so that no net has to pass a bank. All are on synthesis S3 (18,777 cells without buffers and ties, 2,469 flops).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Tree WNS / hold (ns)
     - Global route overflow
   * - L16
     - banks and strips stacked at the west, logic east of the stack and above it (1,342.08 x 816.48 um)
     - +0.00
     - -0.34 / +0.04
     - 4,208
   * - L17
     - banks upright in two columns, each pair stacked in one column (769.92 x 1,417.50 um)
     - -0.16
     - -0.27 / +0.04
     - 4,757
   * - L18
     - L17 with the two banks of each pair facing each other across the logic
     - not recorded
     - -0.36 / +0.03
     - 3,904
   * - L19
     - L18 with each bank tie cell set beside its pin for global placement
     - -0.21
     - -0.36 / +0.04
     - 654
   * - L20
     - L19 with a placement density of 0.6, Metal2 derated by 0.5 in place of 0.65, and a buffer on every port
     - +0.03
     - -0.15 / +0.04
     - 0
   * - L21
     - L20 with the write-port clocks at the flops' mean and chained rebuffers removed after the repair on the global routes
     - +0.03
     - -0.15 / +0.04
     - 0

L16 opened each strip onto the logic to its east, but the logic above the stack and the nets shared by the two strips still crossed banks (2,022 of the overflow was again over the banks). L17 stood the banks upright against the west and east edges with one logic region between them. Its grid failed the placement check before routing::

   [WARNING PSM-0039] Unconnected instance u_accumulate.g_pair\[1\].u_pair.g_bank\[0\].u_sram.u_macro/VDD! at location (664.505um, 355.195um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The rails stop at the bank columns, so the straps over each column and those over the logic formed three grids, each with its own pins. Metal5 links across the lane, each placed where it clears the other net's via stacks, joined them, and the grid check passed.

In L17 and L18 the overflow moved into the logic region, on Metal4 and Metal2, with 2.9 m of global wire against 1.6 m for F2. The placement's half-perimeter sums showed the cause: 250 mm of vertical wire hung on the 640 tie cells of the banks' constant pins (bit masks, the unused port A data and the self-test masks), each placed about 390 um from its pin. Setting every such tie beside its pin before global placement (L19) cut the global wire to 2.25 m and the overflow to 654 edges, all in a band 300 um tall at the middle of the lane where the logic was packed. L20 spread the logic over the whole region and gave Metal2 half of its tracks. Global routing found no overflow::

   Metal2           91921         62799           68.32%             0 /  0 /  0
   Metal4          112199         56131           50.03%             0 /  0 /  0
   Total           509517        187499           36.80%             0 /  0 /  0

Setup on the global routes read -1.00 ns against -0.15 ns after the tree. The route stage now repairs setup and hold on the global routes and routes the changed nets again. In L20 that repair strung 26 rebuffers on the path from a pair's ``match_before`` to its banks' write data (-0.61 ns), and the banks' write ports were clocked 0.72 ns ahead of the flops, as the read ports are. The write data has negative setup at the bank, so the early clock only cost slack. L21 taps the write-port gates at the flops' mean, removes chained rebuffers after the route-stage repair, and ends the global route at -0.22 ns setup and +0.02 ns hold with no overflow and 1.84 m of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - F2 (flat banks)
     - L21 (upright banks)
   * - Global route overflow
     - 2,594
     - 0
   * - Global wire
     - 1.64 m
     - 1.84 m
   * - Setup / hold at global route (ns)
     - -1.95 / -0.06 (routed)
     - -0.22 / +0.02

Sign-off run F3
---------------

F3 took L21 through detailed routing, which ended with no violation after 836 s, to GDS and a full ``signoff run`` (flow of commit 1979466 with the write-port lead at zero). Structure, equivalence, RTL, gate-level simulation, coverage, mutants, grid, power, IR, placement, macros, routing, LVS, electrical, constraints and crossings passed. What stayed open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -0.036 ns at 2 of 5,527 endpoints, in ``func`` and ``bist``
     - a bank's port B read data to its pair's self-test compare register, 5.69 ns of clock-to-output from a write-port clock now at the flops' mean
   * - clocks
     - leaf slew 185 ps at the typical corner at 11 flops (limit 150 ps)
     - leaf wires of several hundred microns in gated generator domains whose flops lie far apart
   * - antenna
     - 5 nets, ratios up to 264
     - detailed routing broke the rule on nets that the global route had clean, and the route stage repaired antennas only before detailed routing
   * - drc
     - NW.b1 374, TV1.a 28, TV1.b 78
     - the east bank's well stands 2.23 um from the row ends, and the Metal5 links put TopVia1 cuts on or beside the via stacks of their own net over the banks

Timed with the sign-off parasitics, the port B write data kept 0.115 ns of setup and the compare path missed by 0.095 ns, so the two pull the write-port clock in opposite directions. The changes for F4:

- The write-port gates lead the flops by 0.2 ns, and the route-stage repair takes what that costs the write data.
- Any clock wire longer than 150 um gets a buffer after the tree.
- Detailed routing is followed by up to three rounds of antenna repair and routing.
- The halo between the bank columns and the rows grows from 2 to 3 um, which brings the starting utilization to 47.2%.
- A link's TopVia1 is left out where a via stack of its own net lies within 0.71 um, since the stack joins the link there already.
- The lane's north pins keep to the first 105 um of the logic region, because in the east lane the top's keep-out covers the north edge from 257.6 um on, and the top's global route overflowed there on the way to those pins.

Sign-off run F4
---------------

F4 is the flow of commit 154a8ad. Detailed routing ended with no violation after 1,347 s, one round of antenna repair and routing followed, and the full ``signoff run`` on 8 threads took 20 minutes. Every check passed except ``record``, whose figures F3 and F4 had moved away from F2's, and the pending rows that no longer covered a miss. The pending rows of the lane were removed, and the lane was run again with ``--record`` (run F5, below).

.. list-table::
   :header-rows: 1

   * - Figure
     - F2 (flat banks)
     - F3
     - F4
   * - Setup / hold at sign-off (ns)
     - -1.95 / -0.06
     - -0.036 / +0.03
     - +0.090 / +0.033
   * - Router markers / DRC markers
     - 1,790 / 282
     - 0 / 480
     - 0 / 0
   * - LVS, antenna
     - 9 shorts, 25 nets
     - clean, 5 nets
     - clean, clean
   * - Clock leaf slew (typical corner)
     - 0.48 ns
     - 0.185 ns at 11 pins
     - within 0.15 ns
   * - Cell area, wire
     - 379,540 um2, 1.16 m
     - 412,790 um2, 1.39 m
     - 409,590 um2, 1.35 m
   * - Power in the workload
     - 29.6 mW
     - 31.9 mW
     - 31.2 mW

The project's rule check on F4's database finds no wire on a reserved Metal4 track and no padding fault, but 704 stretches of clock trunk of more than 1 um on Metal2 or Metal3, where the router reaches the pins of the tree's buffers (``scripts/check_rules.py``).

F5 repeated the full run on F4's database with the lane's pending rows removed and ``--record``, which rewrote the lane's rows of ``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed, 1353 s
   SIGNOFF PASS pcg_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures: setup +0.090 ns and hold +0.033 ns (slow and fast corners, every mode), static drop 0.159% on VDD and 0.134% on VSS against the lane's 1.5%, clock latency 1.83 ns and skew 0.30 ns at the slow corner, 31.2 mW in the workload, 26,929 placed cells, 1.35 m of wire and no router or DRC marker.
