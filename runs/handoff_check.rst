Hand-off views read back
========================

The chip team places ``nufenen_pcg`` from its hand-off views alone, so we read R4's views (commit dca2ca3) back the way the chip will and held each one to the level it was written from. ``make handoff-check`` runs the three checks below on both levels, each in fresh sessions, and rebuilds nothing. The bounds were set in the integration notes (section Views, "Reading the views back") before the checks were run on R4. On R4's views all three checks fail, and each failure is a finding about the views, listed under Findings.

What each check compares
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Reference
     - Bound
   * - Timing views
     - ``scripts/handoff_liberty.tcl`` (sta), one session a level and corner
     - the hand-off netlist and parasitics under the ``func`` constraints read as ``flow/timing_model.tcl`` reads them, driving cells dropped; the top with the lanes' timing views of the same corner, as its views were written
     - 20 ps an arc
   * - Abstract
     - ``scripts/handoff_abstract_check.tcl`` (openroad), one session a level
     - the abstract read with the kit's technology LEF alone, against ``build/LEVEL/9_final.odb`` and, at the top, each lane drawn from the lane's own final database
     - exact
   * - Constraints
     - ``scripts/handoff_constraints.tcl`` (sta), one session a level, mode and corner
     - worst setup and hold in sign-off's ``report.json``
     - 5 ps, and no warning or error in the session's log

The timing view check launches each input at its clock's edge with no delay and takes setup as data arrival less the capture clock's delay plus the register's setup time, and hold the other way round. Clock to output is the latest arrival at the port, read against the view's table at the load the constraints give the port (10 or 20 fF). The clock pins' insertion delay is the earliest and latest clock arrival over the level's registers, the lanes' registers counted with their views' own clock tree paths. A port that the timer times and the view leaves out, or the reverse, fails its group.

The abstract check compares each signal pin's name, direction, layer and rectangles with the database, and each supply pin with the union of its net's TopMetal1 straps. It then merges every routing-layer shape that the level draws (wires, special wires, vias, the cells' pin and obstruction shapes, fill, and at the top the four lanes) and subtracts the obstructions and pins. The reserved tracks must be open within 0.31 um of each centre along the whole outline, except over a memory that comes within that clearance, as the integration notes say. Nothing may lie on TopMetal2, nothing in the top's keep-out, and every signal pin must carry its antenna area.

The constraint check scales the hand-off parasitics through their unit line only (``*C_UNIT 1.12 PF`` slow, ``0.88 PF`` fast), the same line by which sign-off's own files differ from the nominal one.

Results on R4
-------------

Timing views, worst difference a port group over the three corners (view less timer, slow corner in every case). The second column repeats the comparison with the constraints' derates set to 1.0 (``DERATE=0``), which is how the views were found to be written:

.. list-table::
   :header-rows: 1

   * - Level, group
     - Difference (ps)
     - Without derates (ps)
     - Worst arc
   * - ``pcg_lane`` ``lane_``
     - -326.0
     - 0.0
     - ``lane_id[1]`` setup
   * - ``pcg_lane`` resets
     - -215.7
     - 0.0
     - ``core_rst_n`` setup (recovery)
   * - ``pcg_lane`` ``bist_``
     - -175.1
     - -9.0
     - ``bist_fail`` clock to output
   * - ``pcg_lane`` ``desc_``
     - -164.6
     - -30.4
     - ``desc_credit`` clock to output
   * - ``pcg_lane`` ``scan_``
     - -137.2
     - -2.8
     - ``scan_out[0]`` clock to output
   * - ``pcg_lane`` ``drain_``
     - -132.5
     - -4.6
     - ``drain_rdata[28]`` clock to output
   * - ``pcg_lane`` clocks
     - -85.8
     - 0.0
     - ``core_clk`` latest insertion delay
   * - ``nufenen_pcg`` clocks
     - -905.5
     - -954.6
     - ``core_clk`` earliest insertion delay
   * - ``nufenen_pcg`` ``spike_``
     - -317.4
     - -49.5
     - ``spike_valid`` setup
   * - ``nufenen_pcg`` ``drain_``
     - -314.2
     - -65.4
     - ``drain_rdata[71]`` clock to output
   * - ``nufenen_pcg`` ``scan_``
     - -241.3
     - 0.0
     - ``scan_in[0]`` hold
   * - ``nufenen_pcg`` resets
     - -227.7
     - 0.0
     - ``core_rst_n`` setup
   * - ``nufenen_pcg`` ``bist_``
     - -216.2
     - -19.8
     - ``bist_fail`` clock to output
   * - ``nufenen_pcg`` ``reg_``
     - -128.3
     - -55.4
     - ``reg_rdata[30]`` clock to output

Abstract (R4's views and, for the antenna areas, abstracts written by the changed writers into a scratch folder from the same final databases):

.. list-table::
   :header-rows: 1

   * - Item
     - ``pcg_lane``
     - ``nufenen_pcg``
   * - Size, signal pins, supply pins
     - pass, 179 pins, 17 VSS and 16 VDD straps
     - pass, 305 pins, 73 VSS and 72 VDD straps
   * - Shapes outside the obstructions and pins, Metal1 to TopMetal1
     - 0 um2 of 1,438,947 shapes
     - 0 um2 of 7,207,740 shapes
   * - Reserved tracks obstructed where the notes say open
     - 2 of 400 (x 138.24 and 631.68 um, y 3.78 to 9.67 um)
     - 8 of 1,744 (the same two spans in each lane)
   * - TopMetal2, keep-out
     - 0 shapes
     - 0 shapes, 0 um2 in the keep-out
   * - Antenna areas, R4's abstracts
     - 0 of 179 pins
     - 0 of 305 pins
   * - Antenna areas, changed writers
     - 179 of 179 pins
     - 305 of 305 pins

Constraints, every session's log clean (0 warnings), worst slack less sign-off's (ps):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - func and bist, setup / hold
     - shift, setup / hold
   * - ``pcg_lane`` slow
     - -57.7 / -77.2
     - -57.7 / -77.2
   * - ``pcg_lane`` typical
     - -16.4 / -31.7
     - -16.4 / -31.7
   * - ``pcg_lane`` fast
     - -12.8 / -29.8
     - -12.8 / -29.8
   * - ``nufenen_pcg`` slow
     - -35.1 / -30.7
     - -4.4 / +27.4
   * - ``nufenen_pcg`` typical
     - +14.8 / -22.4
     - -3.6 / -4.6
   * - ``nufenen_pcg`` fast
     - +23.7 / -19.1
     - -3.0 / -15.4

Lines from ``make handoff-check`` on R4, which ends with exit status 2 from make:

.. code-block:: text

   FAIL  pcg_lane slow lane_   worst -326.0 ps at lane_id[1] setup_rising rise_constraint, 8 values (bound 20 ps)
   FAIL  nufenen_pcg slow clocks  worst -905.5 ps at core_clk min_clock_tree_path cell_fall, 8 values (bound 20 ps)
   PASS  nufenen_pcg covered Metal4         169996 shapes, 0.000 um2 outside the obstructions and pins
   FAIL  nufenen_pcg antenna areas          0 signal pins carry theirs, 305 do not, first bist_done
   FAIL  pcg_lane func slow hold   worst 0.119 ns, sign-off 0.196 ns, -77.2 ps (tolerance 5 ps)

Findings
--------

- **The timing views carry no on-chip variation.** Without the constraints' derates, every input check of both levels and the lane's insertion delay match the timer to 0.0 ps, so ``write_timing_model`` ignores ``set_timing_derate``. With them, the views are optimistic by 5% of the internal path on both sides, up to 0.33 ns at the lane and 0.32 ns at the top (slow). A chip that derates the block's cell arcs recovers the clock to output, but not the setup and hold checks, which are not derated as cell delays.
- **The top's earliest insertion delay stops at the lane pins.** Its ``min_clock_tree_path`` (0.937 ns rise, slow) is the arrival at ``u_lane3/core_clk``, without the lane's own 0.949 ns to its earliest register. The earliest register arrival is 1.886 ns without derates, so the view gives the chip 0.95 ns too little insertion delay for hold balancing. The latest (3.243 ns at ``desc_wdata[0]``) matches.
- **Clock to output below 23.4 fF.** With a detailed net at the port, the timer's delay does not change between 1 and 23.4 fF (``desc_credit`` 2.682 ns at both, slow, without derates), while the view's table falls by 0.10 ns over the same span. At the constraints' 10 and 20 fF loads the views are up to 30 ps (lane) and 65 ps (top) early without derates. Above the second index point view and timer agree (0.2 ps at 39 and 300 fF).
- **Sign-off reads another cell Liberty.** Sign-off's sessions read the cell Liberty and the 256x64 table memory's Liberty from the flow's platform folder (cell revision 0.1.3), while the kit under ``$PDK_ROOT``, which the flow's timing views and this check read, is revision 0.1.4. With the platform's cell Liberty in place of the kit's, the lane agrees with sign-off to 0.0 ps in every mode at the slow corner and in hold at every corner, and the top's hold agrees to 0.0 ps in func and bist. The remaining differences (lane setup -13 to -18 ps at the typical and fast corners, top setup +56 to +67 ps in func and bist, top shift hold +58 ps slow) were not traced.
- **Two reserved-track spans per lane are closed that the notes give as open.** The tracks at lane x 138.24 and 631.68 um lie exactly 0.31 um outside the west and east bank columns, and the writer closes 5.9 um of each at the bottom of the bank. Its clearance there is wider than the outline's 0.31 um, which points to the larger spacing it keeps from the bank's wide Metal4, but this was not traced. It errs on the safe side for the chip.
- **R4's abstracts carry no antenna areas.** ``flow/handoff_abstract.tcl`` and ``flow/abstract.tcl`` now write them on every signal pin (``flow/antenna.tcl``), from the masters' own LEF figures, because the database's antenna accessors fill C++ vectors that Tcl cannot pass. At the top a lane pin counts with the flow's lane abstract's figure. The views of the next run will carry them, and the top will be rebuilt against the new lane abstract.

Bad inputs
----------

Each check was seen to fail on a copy of a view with one thing broken, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Copy
     - Result
   * - Timing views
     - lane typical view with ``bist_data``'s setup rise raised by 50 ps, run without derates (where the clean view passes every group)
     - ``FAIL  pcg_lane typ bist_   worst +50.0 ps at bist_data setup_rising rise_constraint``, exit 1
   * - Timing views
     - the same view with a ``when`` condition added to one timing group
     - ``FAIL  ...pcg_lane_typ_unread.lib:90 not read: when : "scan_en";``, exit 1. The first version of the reader passed an unknown attribute that started like a known one, and now reads each line whole.
   * - Abstract
     - lane abstract with ``bist_addr[0]`` moved one track, ``desc_valid``'s gate area and the Metal3 obstruction removed
     - ``signal pins ... 1 differ``, ``covered Metal3 ... 470882.228 um2 outside``, ``antenna areas ... first desc_valid``, exit 1
   * - Constraints
     - lane func constraints with one port misspelt (``bist_adr[0]``)
     - ``FAIL  pcg_lane func typ log    1 warnings or errors ... Warning 366: ... port 'bist_adr[0]' not found.``, exit 1

Not checked
-----------

- The timing views are compared in ``func`` only, as they were written, and at the constraints' loads rather than at every index point, since a load set on a port with a detailed net did not move the timer's delay below 23.4 fF.
- Input paths into the other clock's registers are bounded by the register port's own exceptions and are not compared.
- The abstract check handles any orientation of a cell but only R0 for a lane, the only orientation the top places. The keep-out is checked in the abstract, not in the database.
- The GDS, the netlist with supply pins and the SPEF itself are not read back except as inputs to the checks above.

Views written again from R4's databases
---------------------------------------

We traced each finding to its cause, changed the writers (and in two places the checks), and wrote both levels' views again from R4's final databases by the recipe of ``make handoff``, run by hand because make would have rebuilt the databases after the flow's later changes. The lane's constraints took input transitions in place of a driving cell for a while after R4 (record "The lane's margin in flat timing"), so the views were written and read back with R4's lane constraints (commit dca2ca3), which the lane has used again since. ``make handoff-check`` on these views then passes every check of both levels and ends with exit status 0.

**Derates.** ``write_timing_model`` has no option for on-chip variation and times the level as if every derate were 1.0. ``flow/timing_model.tcl`` therefore times every arc of a hand-off view again in its own session, with the constraints' derates, and writes the timer's figure in place of the model's: setup and hold with the input launched at its clock's edge, clock to output at every load of the table, and the earliest and latest clock arrival at the registers. Transitions are not derated and stay as written. Run with the derates at 1.0 (lane, slow corner), the replaced arcs equal the model's to 0.0 ps at every input and clock pin. The views now carry the block's variation, so the chip must set the block instance's cell derate to 1.0, and the top does the same for its lanes when its views are written and read back. The flow's own lane views are still written without derates, because the top's constraints derate their delay arcs.

**The top's insertion delay.** ``write_timing_model`` takes a lane's clock pin as a register. The top's clock tree paths now take each lane pin's arrival plus the lane view's own clock tree path of the same edge. At the slow corner they run from 1.792 ns (R4's view 0.937 ns) to 3.555 ns.

**Clock to output below 23.4 fF.** The timer reduces a net's parasitics with the load its port has at the first delay calculation, and a later ``set_load`` moves the delay only in part. With the detailed net at ``desc_credit`` (slow, without derates) the arrival was 2.596 ns with 1 fF set before the parasitics were read, 2.614 ns with 5 fF and 2.682 ns with 20 fF, but stayed at 2.682 ns for every load down to 1 fF once the constraints' 20 fF had been timed. ``write_timing_model`` builds its tables by such later loads, so R4's tables were wrong and the check, whose loads come before the first arrival, was right. The writer now sets each load on every output and reads the parasitics again before it takes the arrivals, and its delay tables have points at 5, 10, 15 and 20 fF as well, because the delay bends between the template's 1 and 23.4 fF. The check is unchanged on this point.

**Constraints against sign-off.** With sign-off's cell Liberty, the remaining differences were the budgets' reference registers. ``flow/handoff.tcl`` read the constraints before any parasitics were loaded, so the register nearest the mean arrival was chosen from a clock tree without wires. R4's top budgets counted from ``desc_wdata[64]``, 63 ps before the mean at the slow corner (54 ps typical, 55 ps fast), and the lane's from ``load_data[0]``, 29, 17 and 13 ps before it. Every input and output path gained or lost that much against sign-off, which picks the register nearest the mean in each corner's own session. The writer now reads the hand-off parasitics first, scaled for each corner as sign-off scales them, and has all three corners loaded, so the register is the one nearest the mean at every corner: ``slot_mean[5]`` in the lane (within 2.5 ps of sign-off's mean at each corner), ``desc_data[67]`` and ``hold_addr[3]`` at the top. The constraint check reads the Liberty files that sign-off read, since sign-off's figures are the reference: the flow platform's cell Liberty (revision 0.1.3), the kit's memories (sign-off's own copy of the 256x64 views is identical to the kit's) and, at the top, the flow's lane views.

**Reserved tracks beside the banks.** The tracks at lane x 138.24 and 631.68 um lie 0.31 um outside the bank columns, and the banks' horizontal Metal4 stripes reach the column edge. The kit's spacing table asks 0.24 um beside metal wider than 0.39 um over a parallel run of 1 um or more, so a wire on either track would break the spacing next to every stripe. The writer closes both tracks beside each stripe, 1,322 um of each track's 1,406 um along the column, and not only the 5.9 um span at the foot of the bank, which was the first of them that the check printed. The check now expects a track closed where a memory's own wide shape comes within half the track's width and that spacing, at the spacing the kit's technology gives for the shape.

Timing views, worst difference a port group over the three corners (view less timer, ps):

.. list-table::
   :header-rows: 1

   * - Level, group
     - R4's views
     - Written again
   * - ``pcg_lane`` ``lane_``
     - -326.0
     - 0.0
   * - ``pcg_lane`` resets
     - -215.7
     - 0.0
   * - ``pcg_lane`` ``bist_``
     - -175.1
     - 0.0
   * - ``pcg_lane`` ``desc_``
     - -164.6
     - 0.0
   * - ``pcg_lane`` ``scan_``
     - -137.2
     - 0.0
   * - ``pcg_lane`` ``drain_``
     - -132.5
     - 0.0
   * - ``pcg_lane`` clocks
     - -85.8
     - 0.0
   * - ``nufenen_pcg`` clocks
     - -905.5
     - 0.0
   * - ``nufenen_pcg`` ``spike_``
     - -317.4
     - 0.0
   * - ``nufenen_pcg`` ``drain_``
     - -314.2
     - 0.0
   * - ``nufenen_pcg`` ``scan_``
     - -241.3
     - 0.0
   * - ``nufenen_pcg`` resets
     - -227.7
     - 0.0
   * - ``nufenen_pcg`` ``bist_``
     - -216.2
     - 0.0
   * - ``nufenen_pcg`` ``reg_``
     - -128.3
     - 0.0

Constraints, worst slack less sign-off's with sign-off's Liberty (ps), each figure for R4's constraints and then for those written again. ``bist`` gives the same figures as ``func`` at every corner:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - func and bist, setup / hold
     - shift, setup / hold
   * - ``pcg_lane`` slow
     - 0.0 → 0.0 / 0.0 → 0.0
     - 0.0 → 0.0 / 0.0 → 0.0
   * - ``pcg_lane`` typical
     - -17.8 → +1.5 / 0.0 → 0.0
     - -17.8 → +1.5 / 0.0 → 0.0
   * - ``pcg_lane`` fast
     - -13.3 → +2.6 / 0.0 → 0.0
     - -13.3 → +2.6 / 0.0 → 0.0
   * - ``nufenen_pcg`` slow
     - +66.7 → 0.0 / 0.0 → 0.0
     - 0.0 → 0.0 / +58.1 → 0.0
   * - ``nufenen_pcg`` typical
     - +56.2 → -3.5 / 0.0 → 0.0
     - 0.0 → 0.0 / +17.8 → -3.2
   * - ``nufenen_pcg`` fast
     - +58.2 → -3.2 / 0.0 → 0.0
     - 0.0 → 0.0 / +3.8 → -2.9

Abstracts written again: 179 and 305 signal pins with their antenna areas, every layer covered, and the reserved-track check passes at both levels (400 tracks with 364,751.4 um expected open in the lane, 1,744 tracks with 2,720,004.1 um at the top).

Lines from ``make handoff-check`` on the views written again, which ends with exit status 0 after 5 min 20 s and 123 PASS lines:

.. code-block:: text

   PASS  nufenen_pcg slow clocks  worst +0.0 ps at core_clk min_clock_tree_path cell_rise, 8 values (bound 20 ps)
   PASS  nufenen_pcg slow drain_  worst +0.0 ps at drain_rdata[65] cell_fall at 20.0 fF, 306 values (bound 20 ps)
   PASS  pcg_lane slow lane_   worst -0.0 ps at lane_id[1] setup_rising rise_constraint, 8 values (bound 20 ps)
   PASS  pcg_lane reserved tracks        400 tracks, 364751.4 um expected open, 0 obstructed where open
   PASS  nufenen_pcg func typ setup  worst 1.576 ns, sign-off 1.580 ns, -3.5 ps (tolerance 5 ps)

Still open and not checked:

- With the kit's cell Liberty in place of sign-off's, the constraints written again give worst slacks up to 103 ps below sign-off's. The top's setup at the slow corner is then -0.050 ns in ``func`` and ``bist``, so R4 passes sign-off only with the platform's older cell Liberty.
- The flow's own lane views carry no derates. The top's constraints derate their delay arcs, but the lane's setup and hold checks enter the top's flow and sign-off without the lane's variation.
- The bounds were left as they were. The remaining constraint differences (up to 3.5 ps) come from one reference register for all three corners against sign-off's one a corner.
