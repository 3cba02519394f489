Scan shift and four-state checks
================================

The project's own checks run outside CI from ``make checks``. On the routed lane of F4 and the routed top of T4, the scan shift passed all 4 lane chains (209 s) and all 20 top chains with the lane linked in (1,020 s), and the four-state reset simulation passed. On the routed top of T7 the scan shift passed all 20 chains again (1,142 s).

Four-state reset simulation
---------------------------

``scripts/xstate.sh`` drives every input of the top to a known value, holds both resets from time zero, releases them and samples the control outputs on every falling edge of both clocks until 64 edges after ``drain_ready`` rises. It runs on the RTL and on the synthesized netlists of both levels with the kit's cell and memory models.

.. list-table::
   :header-rows: 1

   * - Case
     - Outputs known (of 12)
     - ``drain_ready`` rises
     - Unknown at the end
   * - RTL
     - 12
     - edge 261 after release
     - ``drain_rdata`` (128 bits)
   * - Netlist (S3)
     - 12
     - edge 261 after release
     - ``drain_rdata`` (128 bits)

The 12 outputs are ``spike_ready``, ``reg_ack``, ``reg_error``, ``drain_ready``, ``drain_rvalid``, ``drain_idle``, ``bist_done``, ``bist_fail`` and each lane's ``desc_credit``, ``drain_ready``, ``drain_rvalid`` and ``bist_fail``. ``drain_rdata`` comes from registers without reset that load only on a drain, and it is valid only with ``drain_rvalid``. The check also samples every single-bit control input of every macro (chip selects, write and read enables, clocks, delay pins and the self-test pins of both ports), 350 pins a case, found in the netlists by hierarchy. On the RTL as frozen it failed with ``BIST_WEN`` and ``BIST_REN`` unknown on all 19 macros (140 failures, for example ``FAIL rtl u_fetch.u_pop_table.u_macro.A_BIST_WEN: X or Z in 407 of 407 samples``), because ``bist_write`` in ``pcg_bist_ctrl`` had no reset. With that flop reset to 0 it passes (rtl 363, netlist 364 items). It was also seen to fail on a lane netlist with one bank renamed and one pin connection deleted.

The check was seen to fail on a copy of the RTL with ``reg_error`` moved out of its reset process (``FAIL rtl reg_error: X or Z in 407 of 407 samples``) and on a missing netlist, a truncated netlist, a netlist older than its sources and a missing simulator. It does not cover register accesses, self-test or drains after reset, and it has no delays.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` follows each chain in the netlist from ``scan_in`` to ``scan_out``, checks it against the chain file that the stitcher writes, and shifts zeros, a walking one, the chain number and an alternating pattern through every chain of a level in Icarus with the kit's cell models. Each flop gets 0.1 ns from clock to output by SDF, since the kit's models otherwise lose bits behind a clock tree, and the bench checks that the delay is in effect.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
   * - Lane, placed and with its clock tree (2,469 flops, L9 floorplan)
     - 618, 617, 617, 617
     - 4 of 4 pass
   * - Lane, routed (F1)
     - 618, 617, 617, 617
     - 4 of 4 pass, 137 s
   * - Top with the placed lane linked in (a top placed for this check only)
     - 305, 305, 304 on ``core_clk``, 85 on ``mgmt_clk``, 16 lane chains
     - 20 of 20 pass

No measured length differed from a chain file. The check was seen to fail on a lane netlist with two ``scan_out`` pins swapped and one flop bypassed, on a top with crossed lane chains and a chain file that named the wrong clock, on a garbled chain file, on a missing netlist and on a time-out. Capture with ``scan_en`` low is not simulated, and the memories use the kit's behavioural models.

Timing across the hierarchy
---------------------------

``scripts/flat_timing.tcl`` links the top's final netlist with the lane's, as both sign-off runs left them in ``build/signoff/LEVEL/layout/final.v``, reads the top's extracted parasitics and the lane's for each of the four lane instances (``read_spef -path``), and times one mode at one corner in ``sta``. ``make flat-timing`` runs all three modes at the slow and fast corners, one session each, and fails if any side has negative slack or no timed path. ``scripts/insertion_delay.tcl`` reads the same design at the slow corner in mode ``func`` and reports the latest clock arrival at any register clock pin of either level, against the 5.1 ns of the specification.

Both were seen to fail on bad inputs. On the flat-banked lane of F2 under the top of a trial run, flat timing failed with -2.14 ns of setup at the slow corner. With every capacitance of the top's slow parasitics multiplied by 20, the insertion delay check failed at 23.5 ns. With a parasitics file missing, either script stops with a failure.

Floorplan checks
----------------

``scripts/check_placed.tcl`` holds a placed level to its floorplan targets, the lane's starting utilization within two points of 47% and the channels between lanes at 40 to 60 um among them. It failed on a copy of the top's placed database with one lane moved 30 um east (``FAIL  channel west of u_lane1 is 89.52 um``).

Results on T7
-------------

With the lane of F5 (its parasitics extracted again by ``signoff run --only parasitics``, since the full run leaves none) and the top of T7:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Timing across the hierarchy, setup, slow corner
     - -0.787 ns in ``func`` and ``bist`` (6 endpoints: the drain's idle flag from each lane's ``drain_ready``, and ``bist_start``); ``shift`` +6.286 ns
   * - Timing across the hierarchy, hold, fast corner
     - -0.066 ns in every mode (15 endpoints, scan hops between registers of the top); +0.017 ns at the slow corner
   * - Clock insertion delay, slow corner, ``func``
     - 0.846 to 3.270 ns over 10,910 register clock pins (limit 5.1 ns), latest in ``u_lane2``
   * - Rule check
     - top: 163 clock trunk nets, 261 stretches below Metal4, 0 padding faults, 1 wire on a reserved track; lane (F4): 704

The setup misses do not show in the top's sign-off, which times the lanes by their views. The views were written without the extracted parasitics read (see the record "Top to GDS and sign-off").

Results on T10
--------------

With the lane of F6 and the top of T10 (both with their parasitics extracted by ``signoff run --only parasitics``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation
     - PASS, rtl 363 and netlist 364 items, 29 s
   * - Scan shift
     - lane 4 of 4 chains (207 s), top 20 of 20 chains with the lanes linked in (921 s)
   * - Rule check
     - lane 704 clock, 2 padding, 0 reserved; top 286 clock, 0 padding, 0 reserved
   * - Timing across the hierarchy
     - setup -0.009 ns (``u_drain.lanes_open``) in ``func`` and ``bist`` at the slow corner; hold -0.024 ns on 4 endpoints (lane 0's ``drain_word_addr[7]`` and ``[9]``, ``u_spike.skid_neuron[2]``, ``u_reg_core.spike_seen``) at the fast corner in every mode; ``shift`` passes setup
   * - Clock insertion delay
     - 0.819 to 3.752 ns over 10,912 register clock pins (limit 5.1 ns), latest at ``desc_data[1]``

Mutant survivors
----------------

The planted-fault bench (a stuck read data bit in two lane banks and in each kind of table) killed the lane's ``u_bist.command_valid`` stuck at 0 and the top's ``bist_en`` stuck at 0 in FINISH. These survive, each for the reason given (top numbers from the draw at commit 7a0b1a8):

- Single-bit compare mutants of the self-test (top 5 and 29, lane 14): only a stuck bit at that exact bit, port, pair and lane shows each, and covering every bit would take about 128 self-tests in one lane, far past the bench's time budget.
- Top 8, an address bit inverted on port B of one bank: it only changes the March order, and every row is still written and read with the same data.
- Top 94, the self-test enable of a bank's clock gate stuck at 1: it only adds clock edges while the enable is low.
- Top 103 and lane 11, a constant bit in the clear's starting row during the self-test: March C- already leaves every word at zero.
- Top 105, a count bit stuck during FINISH: it shortens the test by a few edges. The interface gives the test's exact length from idle, but the bench does not check it (its own count of that length is one edge short, 5,448 against 5,449).
- Top 16 (a saturation compare bit that cannot change its result), top 97 (a free-slot search bit that the credits make unreachable), lane 0 (a word count constant) and lane 107 (``op_valid`` without reset).

