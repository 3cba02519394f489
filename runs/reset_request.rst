Register requests at the core release
=====================================

After a core reset, the interface promises that a register access whose ``reg_req`` rose before the release ends with ``reg_ack`` and ``reg_error`` and is not executed. Before the fix, 26 of 42 requests raised 0.1 to 6 ns before ``core_rst_n`` rose were executed instead (test below), and a write of ``CTRL`` set ``ENABLE`` on tables that the reset had just made invalid.

Cause
-----

The core side never samples ``reg_req`` itself. It samples ``req_q`` of ``pcg_reg_mgmt``, which follows ``reg_req`` at the next ``mgmt_clk`` edge, up to one period later. ``pcg_reg_core`` left ``WAKE`` at the first edge after the release, so ``CHECK`` decided on the request synchronizer's sample of the third ``core_clk`` edge after the pin, 15 to 22.5 ns after it. A request raised less than about 5 ns before the pin could reach ``req_q`` after that sample. ``CHECK`` then saw the request low and went to ``IDLE``, and the access was decoded and executed as a new one.

Fix
---

Commit 7a0b1a8 holds ``WAKE`` for four edges with a two-bit count, so ``CHECK`` decides on the sample of the sixth edge after the pin, at least 37.5 ns after it. A request that rose before the pin reaches ``req_q`` within one ``mgmt_clk`` period, which the interface now limits to 25 ns, so 12.5 ns are left for the skew between the two clock trees and the crossing's wire. A request first sampled at the second or third ``mgmt_clk`` edge after the pin can go either way, and the interface says so. The cost is two flops and three edges more before the first access after a core reset, well inside the accumulator clear.

The only other first sample after a reset that comes from a register of the other domain is the management side's acknowledge synchronizer after a management reset. It resets to 1, so the first request waits for two samples of the core's acknowledge taken after the release, the first of them more than 40 ns after the reset pin fell (two ``mgmt_clk`` periods of the reset synchronizer). An access that the reset cut raises the core's acknowledge at most five ``core_clk`` edges after the pin fell (37.5 ns) and drops it one edge later, because the core side already sees the request low. Its pulse therefore ends at least 15 ns before the second sample and cannot be taken for the answer to a new request. That side needs no change.

Test
----

The bench run ``+test=reset_request`` raises 42 writes of ``CTRL``, of a ``POP`` word and of word 3 of a descriptor 0.3 ns after a ``mgmt_clk`` edge, as a manager drives them, and 0.1 to 6 ns before ``core_rst_n`` rises. It sweeps the ``mgmt_clk`` period from 20 to 25 ns and the time from the pin to the next ``core_clk`` edge from 0.1 to 7.4 ns, and adds six requests at the latest lead against the earliest sample. Each must end with ``reg_ack`` and ``reg_error``, and after ``STATUS.READY`` is read high, ``CTRL`` must read 0 and the word its value from before the reset. Six more writes are first sampled at the fourth ``mgmt_clk`` edge after the pin and must be executed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Early requests executed
     - Run
   * - before the fix (commit 611c3f6)
     - 26 of 42
     - BENCH FAIL
   * - after the fix (commit 7a0b1a8)
     - 0 of 42, and 6 of 6 late requests executed
     - BENCH PASS

A count that leaves ``WAKE`` one edge after the first (sample at the fourth edge) also fails the run. A count of 2 (sample at the fifth edge, at least 30 ns after the pin) passes it, because without delays no request within a 25 ns period reaches ``req_q`` later than that. The count of 3 keeps the margin for the clock skew that the simulation does not see.

Layout: run R9
--------------

The change was laid out by a new run of both levels, not an ECO. R9 ran ``make -j 2 signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` at commit 7a0b1a8 in a clean clone with an empty build folder, from 01:19 to 02:31 with exit status 0, and ``make handoff-check`` then gave 123 PASS lines and no FAIL. The top's synthesis gives 2,660 cells without buffers and ties (2,652 before), and 10,914 register clock pins over both levels (10,912 before).

.. code-block:: text

   SIGNOFF PASS pcg_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  clocks       22 of 24 items passed, 327 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.53386 ns (at most 0.5), u_bist.start_q$_DFF_PN1_/CLK at 2.685, mean 3.219; 3 of 198 port registers over
   SIGNOFF OPEN nufenen_pcg (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (commit 9efbffa)
     - R9 (commit 7a0b1a8)
   * - Lane sign-off, setup / hold (ns)
     - +0.165 / +0.051
     - +0.157 / +0.055
   * - Top sign-off, setup / hold (ns)
     - +0.293 / +0.089
     - +0.348 / +0.033
   * - Top route stage after repair, slow setup (ns)
     - +0.005
     - +0.194
   * - Flat timing, setup / hold (ns)
     - +0.062 / +0.020
     - +0.057 / +0.017
   * - Top port skew of ``core_clk``, slow / typical (ns)
     - 0.366 / within limit
     - **0.534** / 0.335
   * - Top register clock slew, typical (ps)
     - 143.1
     - 116.0
   * - Insertion delay (ns)
     - 0.826 to 3.715
     - 0.823 to 3.831
   * - Rule check, clock trunk nets lane / top
     - 0, 417 / 209
     - 0, 417 / 208

The top's port skew misses at the slow corner. The three registers over the limit, ``u_bist.start_q``, ``bist_done`` and ``bist_fail``, hang on one south strip leaf, ``clknet_leaf_61``. The retime stage read that leaf 0.753 ns late on its trial global route and moved its head, ``wire8000``, from ``clkbuf_4_11_0`` to ``delaybuf_70``, whose arrival is 0.699 ns earlier. Reading both routes again at the retime and route stages shows why the leaf came out 1.158 ns earlier instead:

.. list-table::
   :header-rows: 1

   * - Slow corner, global route (ns)
     - Retime stage, before the move
     - Route stage, after the move
   * - Driver output (``clkbuf_4_11_0``, then ``delaybuf_70``)
     - 3.117
     - 2.455
   * - Head input ``wire8000/A``, and its slew
     - 3.612, 0.940
     - 2.603, 0.300
   * - Head output ``wire8000/X``
     - 3.966
     - 2.824
   * - ``u_bist.start_q`` clock pin
     - 4.092
     - 2.934

The head's input wire on the 0.38 pF net of ``clkbuf_4_11_0`` was itself most of the lateness: 0.495 ns of wire and a 940 ps slew that slowed the head by another 0.13 ns. The stage judges a move by the driver's arrival alone and takes the head's input wire as unchanged, so the move removed that delay twice. Extraction then puts ``start_q`` at 2.685 ns against a mean register of 3.219 ns. The miss stands in ``signoff/pending``. Every project check passes on R9, and the lane gives SIGNOFF PASS.

The pictures in ``runs/pictures/`` were drawn from R9's databases with ``make pictures`` after the run, and later replaced by those of R18 (record "Lane gate mapping and the ECO stage's setup margin").
