Lane gate mapping and the ECO stage's setup margin
==================================================

Timing across the hierarchy (``make flat-timing``) missed setup at the slow corner in func and bist after the diodes went in at the macro pins: -0.138 ns on 16 endpoints in run R15 (commit 5e99236). Both levels passed sign-off, which reads the flow platform's copy of the cell Liberty (revision 0.1.3); flat timing, the flow and the lane's ECO stage read the kit's (0.1.4), 4 to 8 ps slower a gate. The miss stood in the pending list. This record has the diagnosis, the trials T25 to T30 and the change they decided.

The path
--------

The lane's ECO stage reads the same library on its extracted routes, and its worst endpoints are the ones flat timing found in each of the four lanes:

.. list-table::
   :header-rows: 1

   * - Run
     - Lane setup, ECO stage, extracted, kit library (ns)
     - Worst endpoint
   * - R10 (bf143d6, before the diodes)
     - +0.029
     - ``u_arx.first_injection[60]``
   * - R15 (5e99236)
     - -0.138
     - ``u_arx.first_injection[60]``
   * - R17 (5f72ce4)
     - -0.144
     - ``u_arx.first_injection[60]``

The path runs from the stage 1 slot register ``u_arx.g_stage[1].slot_q[0]`` through the select of the slot's key and the 32-bit add of the first key injection (``key_one + key_two + 1``) into ``u_arx.first_injection``. In R17 it takes 6.38 ns from the launching register's output, and in R10 6.36 ns: the logic is the same 36 gates in both, most of them a chain of ``nand2``, ``nand2b`` and ``o21ai`` cells that runs twice up and down a column of the add-rotate-xor generator, from y = 499 to 219 um and back to 472 um. R17 adds 0.14 ns of launch clock, 0.14 ns of clock-to-output on a heavier slot net and 0.04 ns of setup time to R10's path; R10 had 0.03 ns to spare. The diodes took the last of a margin that the mapping had never left.

Every other class of endpoint had at least +0.07 ns in R17 (``u_accumulate`` to ``u_accumulate`` +0.073, to ``u_bist`` +0.132, ``issue_op_x0`` to ``u_arx.g_stage`` +0.149 ns). The third key injection, the same add behind a slot select, read +0.398 ns: its adder is a carry tree 12 gates deep, and its select fanout takes the time instead.

The mapping
-----------

The generic synthesis pass maps every adder to a Kogge-Stone carry tree (record "Lane adders after synthesis"). The timed ABC script then rewrote the injection adders into chains. A small module with only the slot select and the two injection adds, mapped by the same commands, shows which step does it (OpenSTA without wires, slow corner):

.. list-table::
   :header-rows: 1

   * - ABC script before the sizing steps
     - Gates deep to bit 63
     - Slack to bit 63 (ns)
     - Area (um2)
   * - ``dc2; balance; dch; map -B 0.9`` (the script of both levels)
     - 34
     - 3.482
     - 7,354
   * - ``balance; dch; map -B 0.9``
     - 25
     - 3.942
     - 8,065
   * - ``dch; map -B 0.9``
     - 26
     - 3.966
     - 8,179
   * - ``map -B 0.9``
     - 20
     - 4.128
     - 10,453
   * - ``&dch; &nf``
     - 13
     - 4.464
     - 6,947

The areas are ABC's, of the mapped logic. ``dc2``, an area rewriting of the and-inverter graph ahead of mapping, folds the tree, and ``map`` does not build it again. ABC's own timing of the result (``stime``) reads 11.9 ns for the small module and 20.0 ns for the lane, past the 7.5 ns target, and the target ``-D`` changes nothing: 7,500, 6,000, 5,000, 4,000 and 3,000 ps gave the same lane netlist, cell for cell, with this script and with ``&nf``. With ``&dch; &nf`` ABC reads the small module at 5.1 ns.

Trials
------

Each trial is the lane from an empty build folder at commit 734fd97 with only its synthesis script changed, 4 threads, up to three beside each other; T28's route stage ran a second time with the legalization below, and T30 is T25's ECO stage run again. WNS is at the slow corner on the kit's library, TNS likewise; the starting utilization is the figure of ``scripts/check_placed.tcl`` (47% target, 2 points either way).

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane mapping
     - Cells without buffers and ties
     - Starting utilization
     - Placement WNS (ns)
     - Route stage WNS / TNS after repair (ns)
     - Detailed route, extracted (ns)
     - ECO stage, extracted (ns)
   * - R17
     - the top's script
     - 18,777
     - 47.2%
     - -0.140
     - -0.395
     - -0.144
     - -0.144
   * - T25
     - ``&dch; &nf``
     - 15,900
     - 46.9%
     - -0.223
     - -0.195 / -0.498
     - -0.018
     - +0.089 (hold +0.020 fast)
   * - T26
     - ``dch; map -B 0.9``
     - 19,948
     - 48.8%
     - -0.034
     - -0.328 / -0.590
     - not routed
     - not reached
   * - T27
     - ``&dch -f; &nf``
     - 15,868
     - 47.0%
     - +0.108
     - global route overflow 2 on Metal4 (GRT-0116), stopped
     - not routed
     - not reached
   * - T28
     - ``&nf`` without choices
     - 18,955
     - 51.2%, over the target's band
     - +0.122
     - -0.055 / -0.085; stopped on DPL-0033, then -0.016 / -0.017 with the legalization
     - not routed
     - not reached
   * - T29
     - ``&dch; &nf`` on the add-rotate-xor generator's cells, the top's script on the rest
     - 18,975
     - 49.0%
     - +0.161
     - -0.088 / -0.281
     - -0.163
     - +0.048 (hold +0.021 fast)
   * - T30
     - T25's detailed route, ECO stage repairing setup to 0.15 ns
     - 15,900
     - 46.9%
     - as T25
     - as T25
     - -0.018
     - +0.126 (hold +0.020 fast), DRC 0, 32 cells new or resized, 77 nets routed again

In T25 the first injection reads +0.203 ns after the ECO stage, and the worst endpoints move to the generator's rounds (``u_arx.g_stage[4]`` to ``g_stage[5]``, +0.089 ns), the skip walk's log (``random_u0`` to ``u_skip.neglog``, +0.100 ns) and the accumulate datapath (+0.136 ns). Those paths now run through the kit's complex gates that come in one drive strength only (``a221oi_1``, ``nand3_1``, ``nand4_1``), 0.4 to 0.56 ns each under their loads, which the repairs cannot size. T29 keeps the top's script away from the generator and gives the rounds less (+0.048 ns) for 4.6% more area; its split mapping costs area outside the generator too (the generator alone maps to 116,905 um2 with the top's script and 105,644 um2 with ``&nf``). T26 and T28 grow the lane by 4% and 10%; T28's lane would leave the utilization band. T27's lane does not route.

T28's route stage stopped after ``repair_antennas`` had added 21 diodes on its global routes, one of them abutting a padded cell:

.. code-block:: text

   [INFO GRT-0015] Inserted 21 diodes.
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The detailed-route and ECO stages already legalize their own diodes so; the route stage's global pass had not needed to before, since R10 to R17 found no net to repair there.

Change
------

Commit 24ad59e:

- The lane's gates are mapped by ``&nf`` on ``&dch`` choices, then sized as before (``flow/synth.tcl``). The top keeps its script: its setup margin on sign-off was +0.449 ns in R15 and its paths were not part of the miss.
- The ECO stage repairs the lane's setup to 0.15 ns, the top's to 0.06 ns as before (``flow/eco.tcl``). Flat timing reads the lane's paths on the library that this stage reads, and the lane's routes differ from build to build (0.088 ns of setup between R13 and R14 at 4 and 5 threads).
- The route stage's global antenna repair legalizes its diodes with the padding rule while every other cell is locked (``flow/groute.tcl``).
- The ``flat_timing`` row leaves the pending list.

Lane cells without buffers and ties: 15,900 (18,777 before), with 2,469 flops; with ties 18,882. The lane's starting utilization goes from 47.2% to 46.9%.

Run R18
-------

R18 built commit 24ad59e from an empty build folder with ``make -j 2 signoff SIGNOFF_ARGS=--record`` at the default 4 threads, from 08:09 to 09:51, then ``make pictures`` and ``make handoff-check``. Its lane repeats T25 through the route stage, figure for figure; its detailed route does not (+0.019 ns extracted, T25 -0.018 ns).

.. code-block:: text

   extract: 8_droute, slow setup WNS 0.019 TNS 0.000, hold WNS 0.068 TNS 0.000 ns
   eco: 9 cells added, 30 cells new or resized, 68 nets routed again
   extract: 8_eco, slow setup WNS 0.114 TNS 0.000, hold WNS 0.068 TNS 0.000 ns
   extract: 8_eco, fast setup WNS 1.575 TNS 0.000, hold WNS 0.023 TNS 0.000 ns
   SIGNOFF PASS pcg_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nufenen_pcg: 30 passed; not applicable: frozen, rebuilt, faults, record
   ok    func slow setup: worst slack 0.114 ns, 0 endpoints below zero
   ok    func fast hold: worst slack 0.024 ns, 0 endpoints below zero
   ok    bist slow setup: worst slack 0.114 ns, 0 endpoints below zero
   antenna-gds pcg_lane: 0 gates flagged, 0 within 220 stand, 0 fail
   antenna-gds nufenen_pcg: 0 gates flagged, 0 within 220 stand, 0 fail

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcg_lane``
     - ``nufenen_pcg``
   * - Setup, sign-off (slow corner)
     - +0.243 ns
     - +0.570 ns
   * - Hold, sign-off (fast corner)
     - +0.057 ns
     - +0.063 ns
   * - Setup, ECO stage, extracted, kit library
     - +0.114 ns
     - +0.377 ns
   * - Port skew of ``core_clk`` (slow corner)
     - 0.171 ns
     - 0.478 ns
   * - Register clock slew
     - 56.4 ps
     - 74.3 ps
   * - Static IR drop
     - 0.148%
     - 0.455%
   * - Cell area, sign-off
     - 406,563 um2
     - 184,726 um2
   * - Rule check
     - 0 (374 clock trunk nets)
     - 0 (213 clock trunk nets)

Timing across the hierarchy passes in every mode and corner: setup +0.114 ns at the slow corner in func and bist, the lanes' generator rounds (``u_arx.g_stage`` to ``u_arx.g_stage``), the figure of the lane's ECO stage; hold +0.068 ns at the slow corner and +0.024 ns at the fast one; shift setup +6.197 ns. The four-state check passes (363 and 364 items), scan shift passes through all 4 and 20 chains, the clock insertion delay runs from 0.820 to 3.754 ns over 10,914 register clock pins (limit 5.1 ns), and the antenna check on each GDS flags no gate. ``make handoff-check`` passes on R18's views (5 min 49 s).

After the ECO stage the lane's worst endpoints by class are the generator's rounds +0.114 ns, ``gap`` to the accumulate datapath +0.168 ns, the accumulate datapath +0.169 ns, the self-test compare +0.181 ns, the skip walk's log +0.185 ns and the first key injection +0.198 ns. The stage's sizing did not reach its margin of 0.15 ns (RSZ-0062).

The top's port skew, 0.478 ns, is 0.022 ns inside its limit; R15's top had 0.222 ns. The top's tree meets a new lane at each build.

The pictures in ``runs/pictures/`` are drawn from R18's databases with ``make pictures`` after the run.

Run R19
-------

R19 built commit 24ad59e again, in a fresh clone with an empty build folder, the same way, from 09:58. Its lane's detailed route differs again (+0.001 ns extracted) and its ECO stage ends at +0.115 ns. Both levels give SIGNOFF PASS: the lane with setup +0.232 ns and hold +0.054 ns, the top with setup +0.344 ns, hold +0.096 ns and port skew 0.482 ns. The four-state check, scan shift (4 and 20 chains), the rule check (0 and 0, 374 and 215 trunk nets) and the insertion delay (0.821 to 3.931 ns) pass, and the antenna check on the GDS fails no gate: two gates of the lane at 200.3 and two of the top at 200.5 stand. ``make`` ended at 11:41 with the miss below. Timing across the hierarchy misses:

.. code-block:: text

   FAIL  func slow setup: worst slack -0.123 ns, 8 endpoints below zero
   FAIL  bist slow setup: worst slack -0.123 ns, 8 endpoints below zero

The 8 endpoints are recovery checks, not the lanes' own paths (the ``core_clk`` group reads +0.115 ns at ``u_arx.g_stage[5]``): the lane reset from the top's ``u_reset.g_lane_reset[3].released`` runs 2.2 ns over the top to lane 3's ``core_rst_n`` and 3.7 ns through the lane's reset tree to ``u_accumulate.clear_row``. The same path reads +0.610 ns in R15 and +0.271 ns in R18. Two causes meet:

- The top's tree clocks that register 3.769 ns after the edge in R19, 3.154 ns in R18 and 3.404 ns in R15; it hangs on a long branch (``max_length8075``, 0.213 ns, then its leaf buffer, 0.285 ns).
- The lane's timing view gives ``core_rst_n`` a setup constraint of 2.138 ns (R19). Timed flat, the pin needs about 2.58 ns: 3.70 ns of reset tree and 0.358 ns of recovery time against 1.48 ns of the lane's own clock tree. The top's sign-off, which reads the view, passes the path at +0.344 ns; the view is optimistic by 0.427 ns in R15, 0.458 ns in R18 and 0.467 ns in R19 (the top's slack on ``u_lane3/core_rst_n`` less flat timing's). Why the view's reset arc is short was not traced; ``make handoff-check`` compares the views with the lane's own timer and passed on R18's views.

Nothing was changed for this miss. It stands in the pending list under ``flat_timing``.
