Diodes at macro pins and the ECO stage's slew margin
====================================================

A clean build of commit bf143d6 on another machine failed the top's sign-off on a lane input's slew, ``u_lane3/desc_data[69]`` at 0.3126 ns against the lane view's 0.30 ns, which the pending list does not cover. Its lane GDS also broke the antenna rule on two nets into a memory, read with the memory's own metal and gates, which sign-off's antenna check does not see.

Run R10 built commit bf143d6 from an empty build folder with ``make -j 2 signoff`` at the default thread counts (4 and 4), from 22:26 to 23:36. Its lane comes within 15 um2 of cell area and 1 ps of slack of R9's, and its top, with the same nets but another layout, failed on another lane input.

.. code-block:: text

   SIGNOFF PASS pcg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  electrical   25 of 28 items passed, 636 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane0/desc_data[26] 0.308 ns (at most 0.3)
   OPEN  clocks       22 of 24 items passed, 722 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.66151 ns (at most 0.5), u_bist.start_q$_DFF_PN1_/CLK at 2.588, mean 3.249; 3 of 198 port registers over
   SIGNOFF FAIL nufenen_pcg (not signed off): 29 passed; failed: electrical; open: clocks; not applicable: frozen, rebuilt, faults

Antenna ratios with the macros' metal
-------------------------------------

Sign-off's antenna check and the flow's ``check_antennas`` see a macro through its LEF. The kit's antenna deck sees the whole GDS, but it counts a net as protected when any diffusion joins it through the whole metal stack, so a gate whose driver is joined only by a higher metal passes although nothing protects it while the lower layers are etched. ``make antenna-gds`` (``scripts/antenna_gds.py``, part of ``make checks``) runs a copy of the kit's deck, made at run time in the build folder, in which a diffusion protects a gate only from the layer whose metal joins it. A ratio above 200 and up to 220 stands and is listed; one above 220 fails.

On R10's GDS, the lane has 16 gates over 200, in pairs, all inside its memories: two nets fail and six stand. The top shows the same lane gates once (the check reports them in the lane's cell) and one net inside the descriptor pop table, ``u_fetch.u_pop_table.u_macro``, at 203.5.

.. code-block:: text

   FAIL   pcg_lane gate (83.82,1035.99;83.82,1036.12;84.38,1036.12;84.38,1035.99): ratio 246.1 (Metal3; above 200 from Metal3 up)
   FAIL   pcg_lane gate (83.82,1058.43;83.82,1058.56;84.38,1058.56;84.38,1058.43): ratio 225.3 (Metal4; above 200 from Metal3 up)
   antenna-gds pcg_lane: 16 gates flagged, 12 within 220 stand, 4 fail
   antenna-gds nufenen_pcg: 18 gates flagged, 14 within 220 stand, 4 fail

All four failing gates lie in the north-west bank, ``u_accumulate.g_pair[1].u_pair.g_bank[0].u_sram.u_macro``, where ``net6368`` enters ``B_BIST_ADDR[7]`` and ``net5452`` enters ``B_ADDR[4]``, each from a buffer. The check names gates, not nets. The lane check took 4 min 26 s on 4 threads and the top's 13 min 23 s.

Cause
~~~~~

The flow put a diode only where ``check_antennas`` found a net over the limit, and that check reads a memory through its LEF, whose pins give their own wiring as a cumulative ratio of up to 82.4 (41% of the limit) on the two-port memory. A net that passed there broke the rule on the GDS, where the memory's own metal and gates are drawn and a diffusion protects a gate only from the layer whose metal joins it. The top already put a diode beside each lane input and each gate that a lane drives, for the same reason at the lane's edge.

Fix
~~~

Every input of a macro, memory or lane, gets a diode (``sg13g2_antennanp``, 2.02 um2 of diffusion) beside it.

- Trial T22 inserted them in the route stage, before global routing: 1,216 in the lane. The lane's GDS then had no gate over 200, but the lane missed setup by 0.271 ns after the ECO stage (extracted, slow corner; R10's lane +0.029 ns). The worst path ran through the add-rotate-xor generator, whose cells stand 9 to 25 um from the west banks' pin edge, where the diodes went, and it arrived 0.43 ns later than in R10, through other gates with wires of 0.03 to 0.06 pF.
- Trial T23 and the flow now set each diode 4 um outside the macro's edge nearest the pin before global placement, held there as the bank tie cells are (``flow/place.tcl``), so that placement and every repair make room for it. T23's lane ECO stage left -0.069 ns (extracted), and its GDS had no gate over 200 (``antenna-gds pcg_lane: 0 gates flagged``).
- A clock pin gets its diode in the route stage, after the tree is built (``flow/groute.tcl``): at the top, T23's tree builder stopped with a segmentation fault in its latency balancing on the diodes beside the lanes' ``core_clk`` pins.
- Port buffering and repair may put a buffer between a diode and its pin. Each diode carries its pin's name, and the route stage joins it to the pin's net again.

Chained rebuffers in the lane's route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs R11 and R12 built the flow of the first fix from empty build folders, side by side, and both were stopped by the kernel for lack of memory in the lane's route stage (25 and 49 GB). The stage's setup repair had strung 80 chained rebuffers, 53 of them in one chain, and removing them in one call inside the global router's incremental session ran the parasitics' update out of memory (``std::bad_alloc``). Outside the session, the same call stopped with a segmentation fault in the router's net removal. R10's lane had removed 7 there.

The lane's route stage now ends the incremental session before it removes the chains, removes them one a call, the latest made first, on the placement estimates, routes the lane globally again and opens a new session for the hold repair. On R11's tree database this passed, with setup at -0.274 ns after the stage's repairs on the global routes (R10: -0.369 ns).

ECO stage slew margin
---------------------

R10's top ECO stage read ``u_lane0/desc_data[26]`` at 0.2999 ns on the extracted routes, just under the lane view's 0.30 ns, and sized only the seven pins over it. After the patch was routed, the same pin read 0.3122 ns, and 0.308 ns at sign-off. The ECO stage judged slews without margin, and the nets that its patch routes again are not extracted again there.

The ECO stage now sizes the driver of every pin whose slew is within a tenth of its limit, or over it, up to three passes, and repeats this after its hold and setup repairs, whose delay cells and sizes change the drivers of some pins. A pin over its limit whose driver has no larger size stops the stage; one within the margin is listed and left.

The build on another machine had ``u_lane3/desc_data[69]`` at 0.3126 ns. In R10 that pin read 0.263 ns, so the two builds differ at the top. The flow platform's via resistance, 2 ohm against the technology LEF's 20 ohm, was ruled out as a cause: extracting R10's top with the LEF's figures gave the same resistances and slews, since the extractor takes its via resistance from its rules file.

Diodes from the antenna repair and the padding rule
---------------------------------------------------

Runs R13 and R14 built commit cf364e3 from empty build folders, side by side at 4 and 5 threads. Both lanes stopped in the ECO stage, whose placement check failed on the padding rule (DPL-0033, the failure last seen in R3): the diode ``ANTENNA_6``, which ``repair_antennas`` had set after detailed routing, abutted the flop ``u_accumulate.g_pair[1].u_pair.before_data[31]`` (R13). The repair places its diodes without the padding. The route and ECO stages now legalize the cells that each antenna repair adds, with the padding and every other cell locked, before routing them; on R13's routed lane that moves ``ANTENNA_6`` one site.

The two lanes differed from the route stage on (setup -0.034 and -0.122 ns on the ECO stage's extracted routes), so the detailed router does not give the same lane at 4 and 5 threads.

Run R15
-------

R15 built commit 5e99236 from an empty build folder with ``make -j 2 signoff THREADS=4 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record``, from 01:56 to 03:23. R16 built the same commit beside it at 5 threads.

.. code-block:: text

   SIGNOFF PASS pcg_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  clocks       24 of 25 items passed, 766 s
           fail pending/port_skew/*/slow_1p08V_125C/core_clk: nothing fails under the pending row nufenen_pcg:clocks:port_skew/*/slow_1p08V_125C/core_clk: remove the row
   SIGNOFF FAIL nufenen_pcg (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

Every check of the top passed; the run failed only on R9's pending row, under which nothing failed, since the top's port skew of ``core_clk`` is 0.222 ns at the slow corner (limit 0.5 ns). The row was removed, and the top's sign-off run again on R15's build folder against the list as it now stands (``--out build/signoff/nufenen_pcg_rerun``) gives ``SIGNOFF PASS nufenen_pcg: 31 passed; not applicable: frozen, rebuilt, faults``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (commit bf143d6)
     - R15 (commit 5e99236)
   * - Lane sign-off, setup / hold (ns)
     - +0.158 / +0.055
     - +0.045 / +0.063
   * - Top sign-off, setup / hold (ns)
     - +0.337 / +0.014
     - +0.449 / +0.084
   * - Top slew, worst lane input (ns, limit 0.30)
     - 0.308 (``u_lane0/desc_data[26]``), failed
     - passed (electrical 28 of 28)
   * - Port skew of ``core_clk``, slow corner, lane / top (ns)
     - 0.153 / 0.662
     - 0.230 / 0.222
   * - Register clock slew, lane / top (ps, typical corner)
     - not taken
     - 60.9 / 105.9
   * - Static IR drop, lane / top
     - not taken
     - 0.131% / 0.452%
   * - Diodes beside macro inputs, lane / top
     - 0 / 712 (route stage, lane pins and the gates they drive)
     - 1,232 / 1,434 (1,216 and 1,264 before placement, 16 and 170 in the route stage)
   * - Diodes joined to their pin's net again in the route stage, lane / top
     - none
     - 116 / 399
   * - Antenna check on the GDS with the memories' own metal, lane / top
     - 2 nets fail (246.1, 225.3), 6 stand / the lane's and one at 203.5
     - 0 fail, one net stands at 212.6 / 0 fail, the lane's net only
   * - Cell area, lane / top (um2, sign-off)
     - 409,583 / 180,602
     - 412,448 / 186,382

The lane's setup margin fell from +0.158 to +0.045 ns with the diodes and the changed route stage. Its worst paths end at ``u_arx.first_injection[59:62]``, the add-rotate-xor generator's, as in the trials. The ECO stage's slew margin sized one table input's driver at the top (``desc_wdata[116]``, for ``u_fetch.u_pop_table.u_macro/A_DIN[20]``) and 8 drivers of 17 bank inputs in the lane.

The project's checks on R15 (run from its build folder after the sign-off runs):

.. code-block:: text

   FAIL  func slow setup: worst slack -0.138 ns, 16 endpoints below zero
   ok    func fast hold: worst slack 0.025 ns, 0 endpoints below zero
   FAIL  bist slow setup: worst slack -0.138 ns, 16 endpoints below zero
   check_rules: build/pcg_lane/9_final.odb, 371 clock trunk nets, clock 0, padding 0, reserved 0
   check_rules: build/nufenen_pcg/9_final.odb, 224 clock trunk nets, clock 0, padding 0, reserved 0
   ok    insertion delay 0.823 to 3.783 ns over 10914 register clock pins, limit 5.1 ns, latest at drain_idle$_DFF_PN0_/CLK
   PASS scan shift pcg_lane: 4 of 4 chains pass, outputs change 0.10 ns after the clock edge, 131 s, work in build/pcg_lane/scan_shift
   PASS scan shift nufenen_pcg: 20 of 20 chains pass, outputs change 0.10 ns after the clock edge, 697 s, work in build/nufenen_pcg/scan_shift
   antenna-gds pcg_lane: 2 gates flagged, 2 within 220 stand, 0 fail
   antenna-gds nufenen_pcg: 2 gates flagged, 2 within 220 stand, 0 fail

The four-state check passed, and so did the shift mode of flat timing. Flat timing misses setup at the slow corner: it reads the cells with the kit's Liberty (revision 0.1.4), 4 to 8 ps slower a gate than the flow platform's copy that sign-off reads, and the lane's own ECO stage reads its four endpoints ``u_arx.first_injection[59:62]`` at -0.077 to -0.138 ns on that library, which matches four endpoints in each of the four lanes. The miss stood in the pending list under ``flat_timing`` until the lane's gate mapping changed (record "Lane gate mapping and the ECO stage's setup margin"; run R18 passes flat timing with +0.114 ns).

R16 stopped in the top's detailed route: ``Pin max_length6750/X is not visited by any guide`` (DRT-0222). The buffer ``max_length6750`` had been put by the place stage's repair in front of a lane input's diode alone, and the route stage had joined the diode to the lane pin's net, so the buffer was left without a load. The route stage now removes such buffers and inverters, and any that drove only them: 4 at the top on R16's tree database, 23 in the lane on R15's. R15's lane and top carry them, unloaded; sign-off's structure check passed them.

R17 builds commit 5f72ce4, with that removal, from an empty build folder at 6 threads (``make -j 2 signoff THREADS=6 SIGNOFF_THREADS=6``). Its route stages removed 23 such buffers in the lane and 4 at the top. The lane gives ``SIGNOFF PASS pcg_lane: 29 passed`` with setup +0.037 ns and hold +0.056 ns (ECO stage, extracted: -0.144 ns on the kit's Liberty), and the top reached GDS with +0.107 ns setup and +0.064 ns hold on the ECO stage's extracted routes, its slew margin finding no pin. The top's sign-off had not ended when this was written, so commit 5f72ce4 has no full build yet.
