Closing run R4: scan output gates
=================================

R4 is the closing run of commit dca2ca3. As for R2, a clean clone with an empty build folder ran one command, ``make -j 2 signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``, from 01:55 to 03:04 (1 h 08 min). Both levels give SIGNOFF PASS, and every project check passes, flat timing included, in all six mode and corner runs. ``make`` ended with exit status 0.

Cause and fix
-------------

R2's one flat miss was scan chain 0's output in func and bist (record "Closing run R2"). The stitched chain drives ``scan_out[0]`` from the core reset synchronizer's second stage in every mode, and that flop stands on the west edge, 2.8 mm from the pin. The functional modes therefore timed a path that carries nothing outside shift, at half a ``core_clk`` period of outside budget. R3 moved the pin and broke the self-test flags' paths instead.

The RTL ties every scan output low, and the netlist should keep that outside shift. The stitch now puts an AND gate with ``scan_mode`` beside each of the top's 20 scan output pins (commit b10e1f1). With ``scan_mode`` held at 0 by case analysis in func and bist, the gate's output is constant and no functional path reaches the south edge pins. In shift the chain passes the gate at 40 ns. The lanes are unchanged, since their scan outputs reach the top's pins through the same gates.

A trial of the top alone (T16, against R2's lane) found one fault in the first version: where a lane drives a scan output, the chain net kept the port's name after the port moved to the gate's output, so the written netlist joined the gate's input to the port again. Sign-off reported it at once::

   FAIL  structure    5 of 7 items passed, 11 s
           fail loop: 16 combinational loops not listed under [[allow]] what = "loop": (output2153, scan_out_gate_10), ...
           fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[10], ...

Commit dca2ca3 renames that net to the gate's input. The placement check and the scan shift check now follow a chain through the gate only when its other input comes from ``scan_mode``. Both were seen to fail on a bad input, a copy with ``scan_out_gate_0`` fed from ``scan_en``: the placement check reported 19 of 20 chains, and the scan shift check failed chain 0 with "scan_out is not driven by the last flop of the chain file", although the pattern itself returned exactly.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures (wall clock, 8 threads)
   * - Lane, synthesis to GDS and views
     - 01:55 to 02:19; detailed route 791 s, extracted setup -0.066 ns after it, ECO stage 5 hold buffers and 8 cells new or resized, 28 nets routed again (104 s), extracted setup +0.054 ns, hold +0.022 ns (fast). Every figure equals R2's.
   * - Top, synthesis to GDS and views
     - to 02:34; 20 scan outputs gated at placement; route stage setup +0.206 ns, hold +0.073 ns (fast); detailed route 325 s, extracted setup +0.230 ns, hold -0.118 ns (slow) and -0.028 ns (fast); ECO stage 120 hold buffers and 2 data registers sized up for slew, 250 nets routed again (73 s), extracted setup +0.017 ns, hold +0.141 ns (slow) and +0.072 ns (fast)
   * - Lane sign-off
     - to 02:34, beside the top's build; DRC 865 s
   * - Top sign-off
     - to 02:49; DRC 929 s
   * - ``make checks``
     - to 03:04: four-state check (16 s), scan shift (lane 113 s, top 704 s), rule check, flat timing, insertion delay

The top's ECO stage put a hold buffer (``sg13g2_dlygate4sd3_1``, 0.66 ns) on ``spike_valid`` at its pin, for the spike input register's hold against the 0.12 ns input lead. The same net also starts the top's longest input path, across the die to ``drain_idle`` beside its pin on the east edge, whose slack fell from +0.230 to +0.017 ns (extracted) and reads +0.052 ns at sign-off. R2's top had no such buffer there and signed off at +0.175 ns.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcg_lane``
     - ``nufenen_pcg``
   * - Verdict
     - SIGNOFF PASS (29 passed, 5 not applicable)
     - SIGNOFF PASS (30 passed, 4 not applicable)
   * - Setup slack, every mode, slow corner
     - +0.112 ns
     - +0.052 ns (``spike_valid`` to ``drain_idle``)
   * - Hold slack, every mode
     - +0.052 ns (fast corner)
     - +0.087 ns (fast corner, shift)
   * - Port skew, ``core_clk`` (limit 0.5 ns, 1.2 ns in shift)
     - 0.157 ns
     - 0.159 ns in func (``head_pop[5]``), 0.184 ns in shift (``u_drain.lanes_open``)
   * - Worst register clock slew, typical (limit 150 ps)
     - 98.6 ps
     - 64.5 ps
   * - Static drop, ``VDD`` (share)
     - 0.160% (1.5%)
     - 0.467% (1.0%)
   * - Power, workload, typical
     - 31.64 mW
     - 135.98 mW, lanes included
   * - Cell area
     - 409,682 um2
     - 178,542 um2
   * - Wire
     - 1,351,129 um
     - 1,361,291 um
   * - DRC, router violations
     - 0, 0
     - 0, 0 (extra rules left out)
   * - Timed endpoints
     - 17,166
     - 9,807 (R2 9,847: the 20 scan outputs in func and bist)
   * - Mutants killed
     - 90.0%
     - 86.7%

Project checks (``make checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation
     - PASS: 0 failed (16 s)
   * - Scan shift
     - PASS: lane 4 of 4 chains (113 s), top 20 of 20 chains with the lanes' netlist linked in (704 s)
   * - Rule check
     - PASS: clock 0, padding 0, reserved 0 at both levels (417 and 206 clock trunk nets)
   * - Clock insertion delay
     - PASS: 0.824 to 3.575 ns over 10,912 register clock pins, limit 5.1 ns
   * - Flat timing
     - PASS in all six runs: setup +0.057 ns (func and bist, slow), +2.240 ns (fast), shift +6.223 ns (slow) and +7.007 ns (fast); hold +0.119 ns (slow) and +0.018 ns (fast) in every mode

After the run, the insertion delay script at the fast corner (``MODE=func CORNER=fast``, outside ``make checks``) read 0.365 to 1.635 ns over the same 10,912 pins, latest at ``lane_drain_addr[4]``.

Flat setup now binds inside the lanes (``u_arx.g_stage[1].slot_q[0]`` to ``u_arx.first_injection[60]`` in each lane, +0.057 ns), as it did behind R2's miss, and flat hold at the lanes' self-test load registers (``u_lane3/bist_row[5]`` to ``u_lane3/load_data[30]``, +0.018 ns at the fast corner).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (7a31587)
     - R4 (dca2ca3)
   * - Flat setup, func and bist, slow
     - -0.062 ns at ``scan_out[0]``
     - +0.057 ns (inside the lanes)
   * - Flat hold, fast
     - +0.018 ns
     - +0.018 ns
   * - Top sign-off setup, hold
     - +0.175 ns, +0.016 ns
     - +0.052 ns, +0.087 ns
   * - Top port skew, ``core_clk``
     - 0.149 ns
     - 0.184 ns
   * - ``make signoff``
     - exit 2 (flat timing)
     - exit 0

What was not checked
--------------------

- The hand-off views were written (``make handoff``, 02:19 and 02:33) but not read back into a flat analysis. The flat check reads the sign-off runs' netlists and parasitics.
- The top's DRC leaves out the kit's extra rules, as in R2.
- The pictures in ``runs/pictures/`` were drawn from R4's databases with ``make pictures`` after the run, and later replaced by those of R9 (record "Register requests at the core release").
