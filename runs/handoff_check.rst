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
