Lane clock tree and first global route
======================================

Run C1 built the lane's clock tree on the placed database of L5 with ``flow/cts.tcl`` (cluster size 8, cluster diameter 60 um, 100 um between root buffers). The bank clock gates were moved up the tree so that A_CLK and B_CLK arrive 0.49 to 0.53 ns ahead of the mean flop at the slow corner.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - Slow, before repair
     - -0.755 / -29.66
     - -0.080 / -3.80
   * - Slow, after repair
     - -0.373 / -11.91
     - +0.173 / 0
   * - Fast, after repair
     - +1.596 / 0
     - +0.034 / 0

Insertion delay at the flops is 1.752 to 2.013 ns (slow corner), which leaves about 3.1 ns of the 5.1 ns limit for the top's tree. A first trial without the removal of chained rebuffers ended at -1.98 ns, on a string of 45 rebuffers between two ARX stages.

Run R1 then global-routed the lane with adjustments of 0.8, 0.65, 0.5, 0.15 and 0.15 on Metal1 to Metal5. It overflowed on 9,722 edges (4,315 on Metal2, 5,266 on Metal4) and stopped. With more capacity (0.3 on Metal2 and Metal3, 0 above) it still overflowed on 8,232. Of the 4,897 congested edges, 4,487 are vertical edges with no capacity over the banks. The banks block Metal1 to Metal4 and Metal5 runs horizontally, so every vertical net between the two interface strips and the logic passes the 37.4 um column east of the banks: 195 nets against 136 free vertical tracks. This is a floorplan limit. Detailed routing, antenna repair and the rule check on a routed database were not reached.
