Nufenen-PCG integration
=======================

Nufenen-PCG reaches the chip as one hard block, ``nufenen_pcg``. It holds the three table memories, the top's own logic and four copies of the hardened lane ``pcg_lane``, and it is placed from its GDS, abstract, timing views and constraints. The chip never places a lane. The lane's views are handed off as well, for flat timing and for checks that look inside the block.

The design is signed off. Both levels pass every sign-off check in the closing run R4 (commit dca2ca3), and so do the project's own checks, timing across the hierarchy included. Figures from R4 name it, and those from R2 and R1 were not measured again in R4. Those that name earlier runs (T7 and F5) were not measured again, and the floorplan, pins and grid they describe are unchanged since, except the core clock pin. The ports and registers are specified in *Nufenen-PCG interface*, and the sizes are derived in *Nufenen-PCG implementation plan*.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run or source
   * - Outline of ``nufenen_pcg``
     - 3,350.40 x 2,094.00 um (7,015,738 um2), origin at the lower-left corner
     - T7
   * - Origin grid, x
     - a multiple of 1.92 um from the chip's reserved-track origin, so that the block's reserved Metal4 tracks continue the chip's. A multiple of 46.08 um also keeps the TopMetal1 strap grid of the block on the chip's.
     - flow rule settings, T7
   * - Origin grid, y
     - a multiple of 0.42 um, the Metal3 and Metal5 track pitch on which the east and west pins were placed
     - flow track settings, T7
   * - Orientation
     - R0, the only orientation in which the block has been built and checked
     - T7
   * - Other orientations
     - pending
     - pending
   * - Keep-out
     - 558.40 um square at the north-east corner, x 2,792.00 to 3,350.40 um, y 1,535.60 to 2,094.00 um
     - T7
   * - Outline of ``pcg_lane``
     - 769.92 x 1,417.50 um, placed only inside the top, R0, at x = 46.08 + 829.44 k um and y = 80.64 um (``u_lane0`` to ``u_lane3``), 59.52 um apart
     - F5, T7

The keep-out is the chip's, for the process monitor and its ESD clamp. The top's database blocks it for placement and for every routing layer, and the supply straps stop 1.64 um below it. The hand-off abstract has no obstruction on any layer inside the keep-out, and the block has no shape there.

Pins and budgets
----------------

.. include:: pins_nufenen_pcg.rst

The budgets are those of the top's constraints, which the hand-off writes out for each mode. Each counts from the mean clock arrival at the block's own registers, not from the clock pin, and the hand-off constraints give it against one reference register, the one nearest that mean at all three corners (``desc_data[67]`` for ``core_clk`` and ``hold_addr[3]`` for ``mgmt_clk``, the registers that sign-off takes at the slow corner). An input may reach its pin up to the input budget after that arrival, and the outside may take up to the output budget before the next edge. Every input is driven by ``sg13g2_buf_4`` (pin X) and every port has a buffer of its own (T7).

- ``func`` and ``bist`` share every budget. In ``bist`` the self-test controller drives the memories' test ports and the functional ports stay constrained.
- In ``shift`` both clocks run at 40 ns and every budget keeps its value in ns. Both resets are then inputs of their own clock, 3.75 / 0.0 ns.
- In ``func`` and ``bist`` each reset pin must reach its synchronizer within 7.5 ns, with no hold check.
- The clock uncertainty is 0.225 ns for setup and 0.050 ns for hold, with derates of 0.95 and 1.05 on cells and nets.
- ``spike_data[23:16]`` are not read.

The lane's pins lie on Metal4 between reserved tracks, all in the hand-off abstract of F5. Its budgets hold in all three modes, with ``sg13g2_buf_4`` on every input and 20 fF on every output. The lane's timing views limit every input to a transition of 0.30 ns (``max_transition``), so the top's repair and sign-off hold the lane's pins near what the lane was closed with (0.285 ns at ``core_clk``). At 0.30 ns on every data input the lane's input paths keep +0.31 ns (R4's lane, 0.04 ns less than with the driving cell). In R4, before the limit, the top delivered up to 0.22 ns at the lane's data inputs, 0.41 ns at ``scan_en`` and 1.06 ns at ``core_rst_n`` of two lanes, and 0.12 to 0.25 ns at ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, x (um)
     - Input max / min (ns)
     - Output max / min (ns)
   * - North
     - ``lane_id[1:0]`` 143.52 to 144.48, ``core_clk`` 145.44, ``core_rst_n`` 146.40, ``desc_valid`` 146.88, ``desc_data[104:0]`` 148.32 to 234.72, ``desc_credit`` 235.68, ``bist_*`` 236.64 to 247.20
     - 5.0 / 0.0, ``core_rst_n`` 2.0 / 0.0 (recovery and removal), ``lane_id`` 0.5 / 0.0
     - 5.0 / 0.0
   * - South
     - ``drain_addr[9:0]`` 148.32 to 228.96, ``drain_rdata[31:0]`` 237.60 to 515.52, ``drain_ready`` 524.64, ``drain_rvalid`` 533.28, ``drain_valid`` 542.40, ``scan_en`` 551.52, ``scan_in[3:0]`` 560.16 to 587.04, ``scan_out[3:0]`` 596.16 to 623.04
     - 5.0 / 0.0
     - 5.0 / 0.0

Clocks
------

Both clock pins are driven by ``sg13g2_buf_4`` in the constraints. The clocks are asynchronous and meet only in the register port's synchronizers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``mgmt_clk``
     - Run
   * - Period
     - 7.5 ns, 40 ns in ``shift``
     - 20 ns, 40 ns in ``shift``
     - constraints
   * - Pin capacitance, slow view
     - 175.1 fF
     - 62.2 fF
     - hand-off views of T7
   * - Mean arrival at the top's registers, slow / fast
     - 3.261 / 1.466 ns
     - 0.805 / 0.357 ns
     - R4
   * - Port registers, furthest from the mean, slow / fast
     - 0.159 / 0.074 ns in func (``head_pop[5]``, ``lane_drain_addr[4]``), 0.184 ns in shift (``u_drain.lanes_open``), limit 0.5 ns
     - 0.032 / 0.016 ns (limit 0.6 ns)
     - R4
   * - Clock tree path in the top's view, slow / fast
     - 0.750 to 2.815 / 0.411 to 1.411 ns
     - 0.639 to 0.731 / 0.296 to 0.339 ns
     - hand-off views of T7
   * - Arrival at every register clock pin, both levels, slow
     - 0.824 to 3.575 ns over 10,912 register clock pins, latest at ``desc_wdata[0]`` (limit 5.1 ns)
     - counted with ``core_clk``
     - R4
   * - Arrival at every register clock pin, both levels, fast
     - 0.365 to 1.635 ns over 10,912 register clock pins, latest at ``lane_drain_addr[4]``
     - counted with ``core_clk``
     - R4, insertion delay script with ``CORNER=fast`` after the run
   * - Worst register clock slew, typical
     - 64.5 ps at ``desc_data[25]`` (limit 150 ps)
     -
     - R4

Inside a lane the clock reaches its registers 1.836 ns after the lane pin on average at the slow corner and 0.806 ns at the fast corner, its port registers lie within 0.157 ns and 0.076 ns of that mean, and its worst clock slew is 98.6 ps at the typical corner (R4, as in R2). The lane's views give clock tree paths of 0.945 to 1.709 ns (slow) and 0.463 to 0.816 ns (fast) (hand-off views of F5). R4's hand-off views, which carry the derates, give 0.902 to 1.802 ns (slow) and 0.444 to 0.866 ns (fast), and the top's give 1.792 to 3.555 ns (slow) and 0.915 to 1.702 ns (fast), measured to the lanes' registers.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. The lanes take a registered copy of the core reset. *Nufenen-PCG interface*, section Reset and self-test, gives the behaviour in full.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - While asserted
     - After release
   * - ``core_rst_n``
     - ``spike_ready``, ``drain_ready``, ``drain_rvalid``, ``drain_idle`` and ``bist_done`` are low and the register port does not answer. Spikes, descriptors and drains in flight are lost.
     - The release takes two ``core_clk`` edges. The lanes clear all 1,024 accumulator words, and ``drain_ready``, ``drain_idle`` and ``STATUS.READY`` stay low until the clear ends. Both tables are invalid and ``CTRL.ENABLE`` is 0. A register access cut by the reset, or started during it, ends with ``reg_ack`` and ``reg_error`` and has no effect.
   * - ``mgmt_rst_n``
     - ``reg_ack``, ``reg_error`` and ``reg_rdata`` are 0 and ``reg_req`` is ignored. The manager must hold ``reg_req`` low. The core domain runs on, and spikes and drains are not disturbed.
     - An access already executed by the core side stays executed. An access that starts in the first cycle after the release is served normally.

Software follows the same sequence after every core reset and after every self-test:

1. Release ``core_rst_n`` (and ``mgmt_rst_n`` if it was asserted).
2. Read ``STATUS`` (0x801) until ``READY`` (bit 1) is 1. An access that ends with ``reg_error`` in the window after the release that *Nufenen-PCG interface* gives in section Core reset is repeated.
3. Write every ``POP`` word (0x000 to 0x0FF) and every descriptor (0x400 to 0x7FF). Words 0 to 2 of a descriptor are staged and word 3 writes all four, so word 3 goes last.
4. Write ``CTRL`` (0x800) with ``ENABLE`` (bit 0) set. ``spike_ready`` can rise from then on.

In the four-state reset simulation, with both resets held from time zero, ``drain_ready`` rises 261 ``core_clk`` edges after the release (RTL and synthesis S3).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on vertical TopMetal1 straps that are its pins. The memories' ``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps of ``nufenen_pcg``
     - Straps of ``pcg_lane``
     - Run
   * - ``VSS``
     - 73, centres at x = 20.16 + 46.08 j um
     - 17, at the same local x, y 3.15 to 1,413.94 um
     - T7, F5
   * - ``VDD``
     - 72, centres at x = 43.20 + 46.08 j um
     - 16, at the same local x, y 3.56 to 1,414.35 um at most
     - T7, F5

Every strap is 2.20 um wide, and the two nets alternate every 23.04 um, each strap midway between two reserved tracks. The straps over each lane lie on the lane's own pins. In the hand-off abstract each strap is one TopMetal1 pin over the whole height, from y 3.15 um (VSS) or 3.56 um (VDD) to 2,086.78 um, or to 1,533.96 um below the keep-out: 73 VSS and 72 VDD straps at the top.

The chip's grid must connect on TopMetal2, with TopVia2 onto those TopMetal1 pins, to every strap of both nets. The figures below were taken with every TopMetal1 pin of the level held at the supply, so the chip's own drop up to the pins comes on top of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 2.5%
     - ``VDD``
     - ``VSS``
     - Power in the workload (typical)
     - Run
   * - ``pcg_lane``
     - 1.5%
     - 0.160% (1.92 mV)
     - 0.134% (1.61 mV)
     - 31.64 mW
     - R4
   * - ``nufenen_pcg``, to the lane pins and the top's cells
     - 1.0%
     - 0.467% (5.60 mV)
     - 0.438% (5.26 mV)
     - 136.0 mW, lanes included
     - R4
   * - Chip grid to the block pins
     - pending
     - pending
     - pending
     - pending
     - pending

Layers and reserved tracks
--------------------------

The block uses Metal1 to Metal5 and TopMetal1. TopMetal1 holds the supply straps and, at the top, 12 signal nets with 365 um of wire in all (``core_clk`` beside its pin, ``reg_req`` and a few register and drain bits beside theirs, T7). TopMetal2 belongs to the chip, and the block has no shape on it (T7). The chip must therefore route no TopMetal1 over the block, and it can use TopMetal2 and the reserved Metal4 tracks.

One Metal4 track in four is reserved across the whole outline for the chip's spike network. The rule settings are written from the kit's technology LEF.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Layer
     - Metal4 (vertical)
   * - Origin
     - x = 0 at the block's origin, every fourth 0.48 um track
   * - Pitch
     - 1.92 um
   * - Wire width, spacing
     - 0.20 um, 0.21 um, so block metal keeps 0.31 um clear of each track centre

The top's width is 1,745 reserved pitches and the lane's 401. The lane origins sit on multiples of the strap pitch, which is 24 reserved pitches, so the tracks run straight through the lanes. The memories' own Metal4 lies under reserved tracks. It is part of the macros, and the rule check leaves it out as theirs. A reserved track is therefore free across the block except over these footprints (T7, F5):

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - x (um)
     - y (um)
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_fetch.u_pop_table.u_macro``
     - 0.96 to 417.60
     - 1,967.78 to 2,086.56
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_fetch.u_desc_high.u_macro``, ``u_fetch.u_desc_low.u_macro``
     - 422.40 to 1,206.88, 1,211.68 to 1,996.16
     - 1,967.78 to 2,086.56
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, west column of lane k
     - ``u_accumulate.g_pair[p].u_pair.g_bank[0].u_sram.u_macro``, p = 0, 1
     - 47.04 + 829.44 k to 184.01 + 829.44 k
     - 84.42 to 787.25, 789.25 to 1,492.08
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, east column of lane k
     - ``u_accumulate.g_pair[p].u_pair.g_bank[1].u_sram.u_macro``, p = 0, 1
     - 678.07 + 829.44 k to 815.04 + 829.44 k
     - 84.42 to 787.25, 789.25 to 1,492.08

The banks' horizontal Metal4 stripes reach the east and west edges of their columns. The kit asks 0.24 um of spacing beside metal wider than 0.39 um, so the track just outside each column (x 184.32 and 677.76 + 829.44 k) is closed beside every stripe, 1,322 um of its 1,406 um along the column, and the chip can hardly use it there.

Scan and self-test
------------------

The top has 20 chains, and no chain mixes clock domains. Chain lengths come from the stitcher's chain files, and the scan shift simulation passed all 20 chains of the routed top with the routed lane linked in (T7 with F5, 2,561 shift cycles of 40 ns).

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops
     - Run
   * - 0, 1, 2
     - top
     - ``core_clk``
     - 305, 305, 304
     - T7
   * - 3
     - top
     - ``mgmt_clk``
     - 85
     - T7
   * - 4l + 4 to 4l + 7
     - lane l (``u_lane0`` to ``u_lane3``)
     - ``core_clk``
     - 613, 622, 617, 617
     - F4

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``, ``bist``
     - 0
     - 0
     - 7.5 ns and 20 ns
     - through the synchronizers
   * - ``shift``
     - 1
     - 1
     - both 40 ns from the tester
     - straight from the pins, the lanes' too, and held high while shifting, as in the scan shift simulation

``scan_en`` is also the test enable of every clock gate. Each of the top's scan outputs passes an AND gate with ``scan_mode`` beside its pin, so the outputs stay low in the functional modes, as the RTL ties them, and no functional path reaches them. Capture (``scan_mode`` 1, ``scan_en`` 0) has no constraint mode of its own and is not simulated.

The self-test starts on a rising edge of ``bist_start`` (sampled low, then high) while no test runs. The block closes ``spike_ready``, ``drain_ready`` and the register port, lets the traffic in flight finish, and runs March C- over all 19 memories, through port A of the banks and the tables' single port first and then through port B of the banks. ``bist_done`` is low from reset and during the test, and ``bist_fail`` is valid while ``bist_done`` is high. ``STATUS`` holds the same flags, but any register access during the test ends with ``reg_error``. Its length is given in *Nufenen-PCG interface*, section Self-test. After a passing test every ``POP`` and ``DESC`` word reads 0, every accumulator word drains 0 and ``CTRL.ENABLE`` is 0, so the tables are reloaded as after a core reset.

Manufacturability rules and their check
---------------------------------------

The three rules are written as flow settings from the installed kit (technology LEF, cell LEF and the slow Liberty under ``$PDK_ROOT/ihp-sg13g2``):

- Clock nets route on Metal4 and Metal5 from the pin to the buffers ahead of the leaves. A stretch of more than 1 um on another layer counts, and vias do not.
- Every flop, and every cell with four or more signal pins, has one site (0.48 um) clear on each side. The kit gives 39 such cells.
- No Metal4 of the level lies on a reserved track or within its spacing, except inside a macro's outline.

The check reads the settings and one routed database. Both commands run from the repository root, because the check reads the settings from there. ``LEVEL`` only names the default database and can take any value once ``RULES_DB`` is set.

.. code-block:: text

   python3 scripts/make_rules.py --output flow/rules/manufacturing.tcl
   LEVEL=chip RULES_DB=/path/to/chip_routed.odb \
       openroad -python -no_init -no_splash -exit scripts/check_rules.py

On the installed kit the first command prints ``make_rules: 39 padded masters, Metal4 track every 1.92 um`` and writes the committed settings unchanged. The check lists its findings (``RULES_SHOW`` sets how many, 200 by default), ends with one line of counts, and exits with 1 if it finds any.

.. list-table::
   :header-rows: 1

   * - Database
     - Clock trunk nets
     - Clock
     - Padding
     - Reserved
     - Run
   * - ``pcg_lane``
     - 417
     - 0
     - 0
     - 0
     - R4
   * - ``nufenen_pcg``
     - 206
     - 0
     - 0
     - 0
     - R4

The detailed route stage routes the trunk nets first and alone on Metal4 and Metal5, with their access points stacked straight up to Metal4, and holds them while the other nets route. Earlier runs, routed in one pass, had up to 704 trunk stretches on Metal2 and Metal3 beside the tree buffers' pins (record "Rule check: clock trunks and the reserved tracks").

Note the following when the check runs on the chip's database:

- Clock trunks are traced only from ports named ``core_clk`` and ``mgmt_clk``, so a chip whose clock ports have other names gets no clock check.
- The block is a macro there, so all of its Metal4 counts as the macro's. The block's own figures are those above.
- Tracks are counted from the database's origin, which is why the block must sit on the 1.92 um grid.

Antennas at the block's edge
----------------------------

The abstract gives each input pin the gate area of the cells that its net reaches inside the block, and each output the diffusion area of its drivers, but not the block's own wire on those nets, and a driver may join its pin only through a higher metal. A long chip net into an input, or from an output to a gate of the chip, can therefore break the antenna rule in the chip's GDS while an antenna check on the abstract passes. The block treats its own macros so: every input of a memory or a lane has an ``sg13g2_antennanp`` 4 um outside the macro's edge beside the pin, and every gate that a lane drives has one beside it. The chip should do the same for Nufenen-PCG's inputs and for the gates that its outputs drive, before global routing.

``make antenna-gds`` reads each level's GDS with the memories' own metal and gates, and takes a diffusion as protection only from the layer whose metal joins it to the gate. The chip can run it on its own GDS (``scripts/antenna_gds.py --gds CHIP.gds --top CHIP --work DIR``).

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff/LEVEL/``. Those of release 1.0 come from the final databases of R1, and the record "Release 1.0" lists them with their sizes. R2 and R4 wrote them the same way from their own final databases (records "Closing run R2" and "Closing run R4: scan output gates").

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - Layout
     - ``LEVEL.gds``
     - the final GDS, with the lanes' and memories' layouts in the top's
   * - Netlists
     - ``LEVEL.v``, ``LEVEL_power.v``
     - the final netlist, and the same with supply connections
   * - Abstract
     - ``LEVEL.lef``
     - ``flow/handoff_abstract.tcl`` on the final database: signal pins as in the database, Metal1 to Metal3 and Metal5 obstructed over the outline less the keep-out, Metal4 obstructed between the reserved tracks and over any span of a track that the block's Metal4 (the memories' outlines included) comes within the track's spacing of, TopMetal1 obstructed only over the block's signal wires, the supply straps as TopMetal1 pins, TopMetal2 free. The top's abstract takes the lanes' shapes from the lane's final database. Every signal pin carries its antenna area from the next run on (see below). The flow's own lane abstract, which the top is built against, stays obstructed on every layer
   * - Timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` on the final database in mode ``func``, one corner a session, with the level's driving cells left out and the extracted parasitics written and read back, and then every arc timed again in the same session with the constraints' derates. Delay tables have points at 5, 10, 15 and 20 fF besides the template's, and the top's clock tree paths reach the lanes' registers through the lane views' own
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` in a session with all three corners and the hand-off parasitics read (scaled for each corner as sign-off scales them), with clocks propagated and every budget as a number against its reference register
   * - Parasitics
     - ``LEVEL.spef``
     - one extraction of the final database with the kit's rules

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Memories
     - Wire capacitance at sign-off (lane F5, top T7)
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 245.0 pF, 260.5 pF
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 218.8 pF, 232.6 pF
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``, the kit's only fast memory view
     - 192.5 pF, 204.7 pF

The hand-off parasitics are the kit's nominal extraction. Sign-off extracts each level afresh with the same rules, and its slow and fast corners scale the capacitance by 1.12 and 0.88, which are the ratios of the wire capacitance it reports for both levels. To match sign-off, a flat analysis scales the hand-off parasitics in the same way and reads the lane's file once for each lane instance (``read_spef -path``). The views were written without the driving cells because the timing model counts a port's driver into every arc, so the chip's own drivers apply. The timing views carry the block's on-chip variation (the constraints' derates of 0.95 and 1.05), so the chip must leave the block's own arcs underated, with a cell derate of 1.0 on the block's instance, to avoid counting the variation twice. The flow's own lane views, against which the top is built, carry no derates, because the top's constraints derate their delay arcs. R4's abstracts carry no antenna areas. The top therefore puts a diode beside every lane input and every gate that a lane output drives, and the same hazard holds for the chip's nets at the block's pins. Both abstract writers now give every signal pin its antenna area: an input the gate area of every cell pin that its net reaches inside the level, an output the diffusion area of the pins that drive it, each from the masters' own LEF figures. At the top a lane pin on the net counts with the figure in the flow's lane abstract. An input that reaches no gate (``spike_data[23:16]``) is given a gate area of 0. The views written again from R4's databases carry these areas, and the next run builds the top against a lane abstract that has them.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads every hand-off view back in a fresh session, as the chip will, and holds it to the level it was written from. It runs outside CI and rebuilds nothing. Each check prints one PASS or FAIL line an item and fails on a missing file, a line it cannot read or an empty result. Record "Hand-off views read back" gives the figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Bound
   * - Timing views
     - every arc of each corner's view against the timer on the hand-off netlist and parasitics under the ``func`` constraints and their derates, driving cells dropped as the views were written and the top's lanes underated: setup and hold at each input against the capture clock's own delay, clock to output at the load the constraints give the port, and the earliest and latest clock arrival at the level's registers for the clock pins
     - 20 ps an arc
   * - Abstract
     - each abstract, read with the kit's technology LEF, against the level's final database: pins, obstructions over every shape of the level, the open reserved tracks, TopMetal2 and the keep-out, and antenna areas on every signal pin
     - exact, in database units
   * - Constraints
     - each mode's hand-off constraints read with the hand-off netlist, the Liberty files that sign-off read and the hand-off parasitics scaled as sign-off scales them, against sign-off's worst setup and hold for the mode and corner
     - 5 ps, and no warning
   * - Pin table
     - the table under Pins and budgets, written from the abstract
     - not a check

A view's arc is a table lookup at the constraints' operating point, and the delay tables have index points at the constraints' 10 and 20 fF loads, so a correct view differs from the timer only by the five digits it is written with. We allow 20 ps, under half of the top's sign-off setup slack of 0.052 ns, so an error within it cannot turn a passing chip path into a failing one on its own.

Sign-off scales the capacitance only through the unit line of its parasitics file, so the hand-off file is scaled the same way (``*C_UNIT 1.12 PF`` at the slow corner, 0.88 at the fast corner) and is otherwise the file sign-off reads. The worst slacks must then agree to within the reports' rounding. We allow 5 ps for the remaining differences between the two sessions. The check reads the Liberty files that sign-off read, so that the comparison is like for like: the flow platform's cell Liberty, the kit's memories and, at the top, the flow's own lane views. The budgets' reference registers can still differ, since the hand-off constraints take one register for all three corners and sign-off one a corner. Flat timing covers the lanes' netlists.

These figures rest on an abstract or a typical-only model:

- R4's sign-off slack, port skew and clock balance time the lanes by their timing views, written one corner a session with the extracted parasitics read. Flat timing of R4, from both levels' netlists and extracted parasitics, passes in every mode at both corners.
- T7's power and static drop take each lane at the power of its own run (F5). Both are at the typical corner only, as is the clock slew limit.
- T7's LVS compares each lane at its edge, and its DRC leaves out the kit's extra rules. The lane's own sign-off (F5) runs both in full on the GDS that the top places.
- R4's top antenna check sees the lanes only through their abstract, which had no antenna areas.

Open items
----------

The sign-off misses stand in the pending list with their figures. The project's own checks stand there under keys without a colon.

After R8 the list holds two rows. One is ``nufenen_pcg:clocks``: in R8, the second clean build of commit 9efbffa, the core clock reached ``drain_idle``'s register 0.824 ns ahead of the top's mean register at the slow corner (limit 0.5 ns), after the retime stage moved a late south strip branch that also clocked it. R7, the first build of that commit, passed. The stage now keeps such registers at their arrival. The other is ``flat_timing``: R8 missed flat timing by 0.029 ns at the slow corner on ``u_drain.lanes_open`` to ``drain_ready``. Until two clean builds of one commit pass, the hand-off is release 1.0's, and views built from main are not signed off.

The hand-off has these further open points:

- The top's DRC runs without the kit's extra rules. Over T5's GDS those rules found one Metal3 area marker on a lane pin's own wire, and two of their decks had not ended after 2 h 10 min.
- The hand-off abstract's open reserved-track spans include many short ones (under 10 um) beside and between the memories, which the chip can hardly use. The memories' outlines are taken as their Metal4, so no track is opened between a memory's own Metal4 stripes.
- Orientations other than R0 and the chip grid's drop up to the block pins are pending.
- Sign-off reads the flow platform's cell Liberty (revision 0.1.3), while the timing views and the chip read the kit's (revision 0.1.4). With the kit's, the hand-off constraints give worst slacks up to 103 ps below sign-off's, and the top's setup at the slow corner is -0.050 ns in ``func`` and ``bist``.
- The flow's own lane views carry no derates, so the lane's setup and hold checks enter the top's flow and sign-off without the lane's on-chip variation. Written with the derates, they would need the top's constraints to leave the lanes underated.
