Top to GDS and sign-off
=======================

The top was placed, given its clock tree and routed against the abstract and timing views of the routed lane (F4). Two faults showed at placement and in the first sign-off run, and were fixed before run T4.

- Placed at the default density of 0.7, the 32-bit key adder ahead of the descriptor bus register lay with consecutive stages 200 um apart, and placement ended at -3.67 ns. At a density of 0.3 the same run ended at -0.06 ns.
- The clock tree stage took out the buffers behind each bank clock gate, as it does in the lane. At the top one gate clocks both descriptor halves 0.8 mm apart, and alone it gave their clock pins a slew of 1.5 ns and hold misses of -0.32 ns at the slow corner (run T3). A gate that clocks more than one macro now keeps its buffers.

Run T4 (flow of commit cb00202) routed with no violation after one round of antenna repair. Its full ``signoff run`` passed lock, design, size, structure, equivalence, RTL, gate-level simulation, bench, coverage, mutants, crossings, placement, grid, antenna, routing, parasitics, corners, constraints, exceptions, SDC, macros, power, IR and LVS::

   FAIL  slack        61 of 63 items passed, 178 s
   FAIL  electrical   25 of 28 items passed, 176 s
   FAIL  clocks       22 of 24 items passed, 233 s
   PASS  lvs          12 of 12 items passed, 1081 s

Its DRC over the merged GDS with four lanes had not ended after more than an hour, and the session's time ran out, so the top has no DRC, levels or record result. The decks that had ended found 84 markers of TopMetal1 spacing (TM1.b) at both ends of every lane supply strap, 3 of p-well width (NW.b1) below the tables, and, among the extra rules, 2 of Metal3 area (M3.d) on a lane pin's wire. The misses that the run did judge:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -0.216 ns at one endpoint, slow corner, ``func`` and ``bist``
     - the descriptor gate is tapped 0.5 ns early for the tables' read data, which shortens its enable path from ``u_fetch.pending_word``
   * - electrical
     - slew 0.716 ns at the population table's ``A_DIN[22]``, 2.574 ns at the descriptor gate's enable
     - long nets in the band left without a buffer after the route-stage repair
   * - clocks
     - port registers up to 0.626 ns after the mean (limit 0.5 ns), 5 of 201
     - the drain front end sits in the south strip, the far end of the top's tree

The project's own checks on T4 and F5: timing across the hierarchy missed by 0.404 ns of setup and 0.024 ns of hold, on paths between the top and the lanes. The clock insertion delay was 0.88 to 3.49 ns over 10,910 register clock pins, within 5.1 ns. The rule check found 255 top clock trunk stretches below Metal4 and 2 wires on reserved tracks. The scan shift passed all 20 chains of the routed top with the routed lane linked in (1,020 s), and the four-state reset simulation passed.

T5 to T7: the top's faults of T4
--------------------------------

Each fault of T4 was traced to its cause, and the fixes went into the flow together.

- TopMetal1 spacing (TM1.b): the grid generator stops the core straps 0.13 um short of each lane, where the lane's own strap began. The strap laid on each lane supply pin now runs 1 um past both lane edges and overlaps the core straps.
- P-well width (NW.b1): the tables' n-well reaches 0.23 um below their outline, and the row below them carried its cells' n-well 0.39 um above the row, 1.57 um from the tables' (1.8 um needed). The rows below the tables now stop 3 um short of them. In T5 one row's corner east of the east table still came 1.795 um close, so from T7 the cut runs 3 um past the tables' east end too.
- The descriptor gate's enable (setup -0.216 ns) and the two slews: one net from a three-input NAND gate to the gate's enable ran 190 fF with a slew of 2.57 ns, under the Liberty's limit of 2.51 ns at the stages that repaired, so nothing buffered it. The top's tree stage now repairs slew and load with a margin of a fifth, and the top keeps 0.2 ns of setup margin at the tree and route stages. T5 passed electrical in full.
- Port skew: every node of the register tree stands in the band, so the south strip's leaves hang on branches that run 1.5 to 2.5 mm down a channel. A new stage between the tree and the route moves each branch that comes more than 0.25 ns late up the tree, on the parasitics of a trial global route, to a node earlier by its lateness. In T5 three branches moved, and port skew passed. The moves are made in a session of their own: made in the route stage, before or after the incremental route, they stopped repair_timing with EST-0104 (inconsistent parasitics) every time.
- Tried and dropped: holding the top's nets to 0.75 ns of slew from placement on made the drain's idle-flag path worse (25 repeaters), and moving every output port register beside its pin crowded the east edge's tracks (global route overflow 8). Buffering every clock net again by length (repair_clock_nets at 250 um) put the mean register 0.7 ns later and the south strip 2 ns later.
- The drain's idle flag: its register takes its inputs from the band and is read there, and the placer left it 4.5 mm from its pin beside the south strip, with the lane row to cross twice. Its pin now stands on the east edge beside the band, between the east lane and the keep-out, and after global placement its register and the buffers to the pin are set beside the pin (-0.77 ns at global route before, -0.015 ns after).

T5's full sign-off run (the kit's extra rules left out, as below) passed 27 checks and missed:

- slack: setup -0.227 ns at the drain's address registers, whose inputs kept 2.3 ns of the tree stage's hold delay cells after their branch moved 0.6 ns earlier; hold -0.025 ns on a scan hop between two of them.
- clocks: a clock slew of 322 ps at the typical corner (limit 150 ps) at the drain's ready flag, 1.4 mm behind the tree builder's last repeater.
- drc: one NW.b1 marker east of the east table.

From T7 the new stage also takes out the tree stage's hold buffers, which the route stage then puts in again against the moved tree (221 removed in T7), and gives each register clock pin more than 500 um from its driver a buffer of its own halfway (3 pins). T6, with the hold buffers taken out but without the clock pin buffers, was stopped in detailed routing once T5's clock slew was understood.

Run T7 (flow of commit 3a20888, 8 threads) routed with no violation after one round of antenna repair (detailed routing 55 minutes). At global route the south strip's registers came 2.65 to 3.02 ns after the clock pin against a mean of 2.79 ns, and setup read -0.266 ns there (the idle flag from a lane), +0.063 ns at sign-off. Its full ``signoff run`` (``-j 12``, with ``--record``; a first run of the same database failed only on a pending DRC row left from T5)::

   PASS  electrical   28 of 28 items passed
   OPEN  slack        60 of 63 items passed
           fail hold/func/fast_1p32V_m40C: -0.035647 ns, desc_data[80]$_DFF_P_/Q to u_fetch.issued_source[2]$_DFF_P_/SCD; 5 of 2884 endpoints miss
   OPEN  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 171.51 ps (at most 150), u_reset.g_lane_reset[3].released$_DFF_PN0_/CLK; 1 of 999 pins over
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed (main deck, wells and front-end tables; the extra rules left out)
   SIGNOFF OPEN nufenen_pcg (not signed off): 28 passed; open: slack, clocks
   figures: setup_slack_ns=0.063356 hold_slack_ns=-0.035655 power_mw=133.1 cell_area_um2=1.7178e+05 wire_length_um=1.3379e+06

Every other check passed, IR and power among them. The hold misses are scan hops between registers of the band, whose route-stage margin of 0.04 ns left too little once extracted; the slew is at a register whose leaf wire the new clock pin buffers did not reach (it was not more than 500 um from its driver).

The project's checks on T7 with the lane of F5: the scan shift passed all 20 chains (1,142 s); the clock insertion delay was 0.85 to 3.27 ns over 10,910 register clock pins; the rule check found 261 clock trunk stretches below Metal4 and 1 wire on a reserved track. Timing across the hierarchy missed by 0.787 ns of setup (the drain's idle flag from each lane's ``drain_ready`` output, and ``bist_start``) and by 0.066 ns of hold (15 scan hops of the top).

The setup misses come from the lane's timing views. ``flow/timing_model.tcl`` extracted the lane and wrote the views without the timer reading the extracted parasitics, so the views timed the lane's wires as if they had none: the lane's clock reaches its ``drain_ready`` register 1.41 ns after its pin in that session and 1.89 ns once the parasitics are read back, and in T7 the lane's ``drain_ready`` output leaves 2.23 ns after the lane's clock pin by the view against 2.99 ns flat. The top's tree was balanced, and its sign-off timed, against those views. The script now reads the parasitics it extracts. Written so, the lane's slow view gives ``drain_ready`` 2.43 ns after the clock pin at the lightest load (1.88 ns before) and a clock tree path of 1.68 ns (1.43 ns). The top has not yet been placed and routed again against views written so.

The separate DRC run with the kit's extra rules on T5's GDS (``signoff run --only drc`` with ``decks.extra_rules = true``): its main decks found T5's one p-well marker (NW.b1) east of the east table, which T7's row cut fixes; of the six extra decks, three found nothing, the front-end extra deck and the latch-up deck had not ended after 2 h 10 min when this record was written, and one found a Metal3 area marker (M3.d, 0.114 um2) on a wire of lane 3 beside one of its north pins. That wire is the lane's own: the top's check sees the lane's metal without the lane's vias, whose Metal3 enclosures make the shape large enough in the lane's GDS, and the lane's own sign-off (F5) passes M3.d on that GDS.


The kit's extra rules (the front-end extra deck and the latch-up deck among them) had not ended after 1 h 45 min over T4's flat layout, where the whole sign-off run must fit in a session. The top's configuration leaves them out, as a release of over 10,000 cells does (``decks.extra_rules = false``), and the lane's own sign-off runs them in full. A separate run of the extra rules alone was started on T5's GDS.
