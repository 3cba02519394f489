Self-test flags: paths set by the floorplan
==========================================

The top's registers ``bist_done`` and ``bist_fail`` stand beside their pins on the south edge, below the lane row, and so does the start sample ``u_bist.start_q`` beside ``bist_start``. Their next state comes from the self-test controller, whose state, count and table compare registers the placer puts in the band above the lanes. Every path into a flag therefore runs once down the 1,417 um of the lane row, as one unbuffered wire, and the path from the start sample runs up and down again. Trials T17a to T17h measure how far these paths depend on where the placer leaves the controller's logic, and fix their shape from the floorplan and the place stage.

Cause
-----

T17a is the flow before the change, at 4 threads. It repeats R4 figure for figure at placement and at the route stage. The pin placer had put the three self-test pins at x 1,673 to 1,676 um, below the channel between lanes 1 and 2, with ``scan_mode`` and ``scan_out[3:0]``. The controller's registers stood in the band at x 387 to 559 um, below the tables, 1.2 mm west. The worst path into both flags ran from the start sample up to the start edge gate, 1 mm west to the controller's state decode and back east and down (placement estimate, slow corner)::

   0.415  u_bist.start_q$_DFF_PN1_/Q   (1676, 8)     sg13g2_sdfrbpq_1
   2.551  _3923_/Y                     (1552, 1535)  sg13g2_nand2b_1
   4.011  _4058_/Y                     (489, 1591)   sg13g2_nor3_2
   6.968  _4059_/Y                     (1668, 11)    sg13g2_a21oi_1
   6.968  bist_fail$_DFFE_PN0P_/D      (1675, 4)     -0.063 ns slack, 58 cells, 5.8 mm Manhattan

T17b is the same flow with ``scan_out[0]`` fixed at x 4.32 um, R3's floorplan. Only the global placement changes, and the flags' paths change shape. The gates that the place stage sets beside each flag register (feedback cells) are found by walking one or two cells from its Q and D pins. A buffer of the timing-driven placer on one of those nets stops the walk a cell short, and ``bist_fail``'s D gate stayed in the band at (628, 1633). The register's own hold loop then ran 10.2 mm and missed setup by 1.036 ns at the route stage, at the endpoint where R3 missed by 0.774 ns after detailed route.

Both faults come from the same source. Where the flags' logic ends up is decided by the placer and by the buffers it inserts, not by the floorplan.

Fix
---

- The floorplan places ``bist_done``, ``bist_start`` and ``bist_fail`` at the foot of the channel nearest the middle of the tables, which is read from the lane and table positions. This is the channel between lanes 0 and 1, at x 845.8 um. The three pins are spread over 24 um. The scan pins still go where the pin placer puts them.
- After global placement, the place stage takes the fanout-free cone of the two flags' D pins (every gate whose loads all lie in the cone or on those pins). A gate that drives a D pin or reads a flag goes beside its register. The other gates go to the first row of the band at the channel's mouth (845.8, 1500.7). The source of each net is traced through buffers, so the placer's buffers no longer hide a gate.
- The placer's buffers on the Q nets of the flags and the start sample, and any buffers in the cone, are taken out. They stand where the placer had left the registers, in the band, so the repair buffers those nets again from where the cells now stand. Without this step (T17d and T17f), one such buffer, at (683, 1648) and (708, 1652), took ``bist_fail``'s Q up to the band and back down to its feedback gate, and left +0.532 and +0.632 ns at the route stage.

The controller's shared gates, such as the start edge gate and the state decode, are left where the placer puts them. In the trials of the change they stood 130 to 330 um west of the mouth. The path from the start sample now crosses the lane row once up and once down, and 3.6 to 4.0 mm of Manhattan length remains. T17e at the route stage::

   3.897  u_bist.start_q$_DFF_PN1_/Q   (846, 8)      sg13g2_sdfrbpq_1
   6.401  _3923_/Y                     (517, 1588)   sg13g2_nand2b_1
   6.809  _4058_/Y                     (534, 1610)   sg13g2_nor3_2
   9.603  _4215_/Y                     (833, 4)      sg13g2_a21oi_1
   9.603  bist_done$_DFFE_PN0P_/D      (836, 4)      +0.789 ns slack, 5.7 ns of data path

Results
-------

Two perturbations are used: R3's floorplan change, ``scan_out[0]`` fixed at x 4.32 um, and the self-test pins 3 um east. A different thread count changes nothing (T17a repeats R4, which ran at 8 threads). Slack is setup at the slow corner, at the end of the place stage (placement estimate, ideal clocks) and at the end of the route stage (global routes, after its repair). Each cell gives ``bist_done``, then ``bist_fail``, in ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Perturbation
     - Placement
     - Route stage
     - Worst flag path at the route stage
   * - T17a
     - before the change
     - none
     - -0.055, -0.063
     - +0.381, +0.368
     - start sample, 84 cells, 5.8 mm
   * - T17b
     - before the change
     - ``scan_out[0]``
     - +0.500, -0.386
     - +0.204, -1.036
     - ``bist_fail``'s own loop, 96 cells, 10.2 mm
   * - T17c
     - pins and cone, pins over 8 um, Q nets kept
     - none
     - +1.989, +2.002
     - +1.017, +1.024
     - start sample, 62 cells, 3.9 mm
   * - T17d
     - as T17c
     - ``scan_out[0]``
     - +2.248, +2.094
     - +1.181, +0.532
     - ``bist_fail``'s own loop through a band buffer, 3.7 mm
   * - T17e
     - the change
     - none
     - +1.937, +1.934
     - +0.789, +0.754
     - start sample, 64 cells, 4.0 mm
   * - T17f
     - the change, Q nets kept
     - ``scan_out[0]``
     - +2.339, +2.086
     - +1.321, +0.632
     - ``bist_fail``'s own loop through a band buffer, 3.7 mm
   * - T17g
     - the change
     - ``scan_out[0]``
     - +2.334, +2.327
     - +1.037, +1.012
     - start sample, 60 cells, 3.6 mm
   * - T17h
     - the change
     - pins 3 um east
     - +2.056, +2.049
     - +1.011, +0.996
     - start sample, 64 cells, 3.9 mm

Before the change the flags spread over 1.42 ns at the route stage (+0.381 to -1.036 ns), and the worst path took two different shapes. With it, T17e, T17g and T17h spread over 0.28 ns (+0.754 to +1.037 ns), and the worst path is always the one from the start sample, with the same gates in the same order.

Other paths
-----------

The route stage's worst slack over the whole top moves between trials, on paths that the change does not touch. Its repair keeps a margin of 0.2 ns, and the paths left below that margin are the scan inputs' first hops across the lane row's west margin, the enable of the descriptor clock gate and the ``spike_valid`` path to ``drain_idle``. In T17e the route stage's hold repair put a delay cell (``sg13g2_dlygate4sd3_1``, 0.67 ns) on the ``spike_valid`` path, the weakness that the README lists for the ECO stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS, route stage (ns)
     - Worst path
     - Hold WNS, fast (ns)
     - Cell area at placement (um2)
   * - T17a
     - +0.214
     - ``scan_in[0]`` to ``u_spike.skid_neuron[3]``
     - +0.068
     - 142,715
   * - T17b
     - -1.036
     - ``bist_fail`` loop
     - +0.080
     - 143,474
   * - T17c
     - +0.126
     - ``scan_in[1]`` to ``desc_data[43]``
     - +0.081
     - 142,730
   * - T17d
     - +0.090
     - ``u_fetch.pending_word[8]`` to the descriptor clock gate
     - -0.049
     - 142,715
   * - T17e
     - +0.034
     - ``spike_valid`` to ``drain_idle``
     - +0.081
     - 142,701
   * - T17f
     - +0.034
     - ``scan_in[0]`` to ``u_spike.skid_neuron[8]``
     - +0.080
     - 142,394
   * - T17g
     - +0.081
     - ``scan_in[0]`` to ``u_spike.skid_neuron[8]``
     - +0.081
     - 142,296
   * - T17h
     - +0.208
     - ``scan_in[0]`` to ``u_spike.skid_neuron[3]``
     - +0.074
     - 142,349

TNS is 0 and global route overflow is 0 in every trial except T17b. Before the change the other paths stayed at +0.204 ns or more in both trials. With it, five of the six trials end with one path between +0.034 and +0.126 ns, each time a different one, and T17h ends at +0.208 ns. The route stage's repair stopped with RSZ-0062 on these paths, which are input paths and a clock gate enable that it can only size. We see no link from them to the self-test pins, but two trials before the change and six after it are too few to rule one out.

The padding rule needs room beside the flag registers for the ECO stage's legalization. At the route stage, the cells within 20 um and four rows of each register covered 57 to 80% of the row area in T17a, where the flags shared their spot with ``scan_mode`` and four scan output gates. In T17e, T17g and T17h they covered 42 to 70%.

Not checked
-----------

- Detailed route, extraction, the ECO stage and its legalization under the padding rule were not run, so R3's DPL-0011 is not shown to be gone. Sign-off, flat timing and the bist and shift modes were not run either.
- Slack at the route stage is the stage's own estimate on the global routes. R3 read the flag 0.48 ns worse once extracted.
- The controller's shared gates still follow the placer. A floorplan that moves the tables or the channel would need the choice of channel to be checked again.
- A change to ``flow/place.tcl`` changes the lane's place stamp too, so the next full ``make`` redoes the lane from placement, although the lane's part of the script is unchanged. The trials ran the top's stages directly, from the floorplan to the route stage, on R4's lane. Before T17a the lane's abstract was written again from R4's final database by the abstract script of commit fe5912c, and the top's figures stayed those of R4.
- The README's open item on these paths stands until a closing run confirms the figures after detailed route.
