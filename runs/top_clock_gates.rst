Top clock tree: the read data gate
==================================

Run T10 failed sign-off on two clock items at the top, both at the drain's read data gate (``u_drain.u_rdata_gate``), which clocks the 128 ``drain_rdata`` registers in the south strip::

   port_skew/func/slow_1p08V_125C/core_clk  fail  0.68753 ns (at most 0.5), drain_rdata[33]$_DFF_P_/CLK at 2.468, mean 3.155; 128 of 200 port registers over
   electrical fanout                         fail  32 (at most 8) at clkbuf_0_u_drain.rdata_clk

Cause
-----

The tree builder built the gate's net as an H-tree of depth 2 over the 1.1 mm strip, and its root buffer drove all 32 leaf buffers. On T10's extracted parasitics the gate's clock pin came at 1.795 ns, its output at 2.014 ns, the root's output at 2.298 ns and the registers at 2.62 to 2.77 ns (late arrivals, slow corner), against a mean register of 3.29 ns. The builder balances gated branches coarsely, and the retime stage moved only branches that came late. On T10's trial global route, the gate's registers led the mean by 0.57 ns.

Fix
---

- The tree stage splits any clock net with more than eight loads by position into groups of at most eight, each behind a ``sg13g2_buf_16`` at its centre (commit b589015). In T11 the root net of the gate was split into four groups of eight.
- The retime stage reads, on its trial route, the lead of every clock gate's registers over the mean register, and puts ``sg13g2_buf_4`` cells in series ahead of the clock pin of a gate that leads by more than 0.15 ns. Bank gates are left alone, since they clock macros on purpose early.

Results
-------

In T11 the trial route read the gate's lead as 0.225 ns after the split, and two buffers went in (0.271 ns on placement parasitics, 0.26 ns once extracted). Sign-off still put the registers 0.43 ns before the mean, so the trial route had read the lead 0.44 ns short (T10: 0.08 ns short). The chain now aims 0.15 ns past the trial lead.

.. list-table::
   :header-rows: 1

   * - Item (slow corner)
     - T10
     - T11
   * - Port skew, ``core_clk``
     - 0.688 ns (fail)
     - 0.432 ns (pass)
   * - Worst clock fanout
     - 32 (fail)
     - 8 (pass)
   * - Setup, sign-off
     - +0.052 ns
     - +0.025 ns
   * - Hold, sign-off
     - +0.036 ns
     - +0.068 ns

T11 is the flow of commit b589015 before its last two changes (the feedback gates of the self-test flags placed with their registers, and the chain's aim), on the lane views of F6, 6 threads. Its sign-off ran only the slack, clocks, electrical, routing and antenna checks, and both pending rows for these items were then removed. T11's worst setup path was ``bist_done``'s own hold loop, which ran from the register beside its south pin to the band and back (6.9 ns of the 7.5 ns cycle).

Run T12
-------

T12 is the top on the lane views of F7, first with the flow of commit b589015. It stopped twice:

- At the route stage, detailed placement failed on 40 buffers (DPL-0036). One chained rebuffer had been removed, and the wire repair that follows it read every net over a lane as long on the global routes and added 778 buffers, of which those over the lanes found no site. The top's route stage no longer removes chained rebuffers (commit 044738f).
- At the detailed route, the trunk route refused a guide on TopMetal1 (DRT-0155). The read data gate's branch runs down the channel between lanes 2 and 3, and at the channel's mouth in the south strip a TopMetal1 strap's via stacks and four reserved tracks leave few Metal4 tracks in one gcell, so the global route bridged 22 um on TopMetal1. The net was already of clock type. The route stage now moves any trunk guide above the clock layers down to the clock layer of its direction before the trunk route, where the trunks route alone (commit 71e8ee5). The same commit puts the gate's delay chain at the head of its branch, in the band, where it crowds no channel.

With both fixes, the trial route read the gate's lead as 0.423 ns, five buffers went in at the head of its branch (0.653 ns on placement parasitics), the 210 trunk nets routed alone in 21 s and the rest in 646 s, and the ECO stage added 55 cells and left extracted setup +0.016 ns and hold +0.067 ns. The rule check found 0 clock, 0 padding and 0 reserved-track faults on T12's final database.
