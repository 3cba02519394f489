Nufenen-PCG implementation plan
===============================

Nufenen-PCG is the procedural connectivity generator of a neuromorphic chip. Synapses are regenerated, never stored. A spike from the chip router selects a population, the population selects a run of projection descriptors, and each descriptor is broadcast to four identical lanes. Each lane walks its quarter of the 4,096 target neurons with a geometric skip process, samples a weight for each hit, and adds it into a 32-bit current accumulator. The neuron cores drain the accumulators between timesteps. The block is closed in IHP SG13G2 at 133 MHz as a top level ``nufenen_pcg`` and a hardened lane ``pcg_lane`` placed four times.

The ports, registers and the exact arithmetic are specified in *Nufenen-PCG interface*. This note holds the structure, the budgets and the physical plan, and derives the main sizes and margins.

Units
-----

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Spike input
     - Skid register on the spike link. ``spike_ready`` is a register output.
   * - Population lookup
     - 256x32 single-port table (``RM_IHPSG13_1P_256x32_c2_bm_bist``) giving first descriptor and count
   * - Descriptor fetch
     - Two 256x64 single-port tables side by side (``RM_IHPSG13_1P_256x64_c2_bm_bist``), one descriptor a cycle
   * - Key mix and bus driver
     - One add-rotate-xor round forms the stream key. The 105-bit bus word goes to all four lanes when each holds a credit.
   * - Register port
     - Four-phase handshake on ``mgmt_clk``, crossing into ``core_clk`` through two-flop synchronizers with qualified holding registers
   * - Drain front end
     - East-edge input and output registers, ``drain_idle`` and ``drain_ready``
   * - Self-test controller
     - March C- over all 19 macros, both ports of the lane banks
   * - Reset control
     - Synchronizers for both domains and a registered reset fan-out to the lanes

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Descriptor queue
     - ``QUEUE_DEPTH`` slots, each with a descriptor and its walk state (next word, last word, step number, steps in flight)
   * - Step issuer
     - Picks an eligible slot round-robin each cycle. A slot is eligible while its next word plus its steps in flight is below its end, because every step advances at least one word.
   * - ARX generator
     - Threefry-style 2x32, 13 rounds, eight stages of two additions
   * - Skip unit
     - Leading-zero count and log table, then a 16x16 multiply over two stages
   * - Weight sampler
     - Byte sum, scale and saturate, beside the skip unit
   * - Index stage
     - Adds the gap to the slot's next word, drops steps past the end, frees slots, and drives the bank read address
   * - Accumulate
     - Four 2-port 256x32 banks (``RM_IHPSG13_2P_256x32_c2_bm_bist``) in two pairs, read on port A, written on port B. Each pair has its own read-add-write datapath with two forwarding registers, whose valid bits advance on every edge, so no forwarding state outlives a gap in the pair's ops.
   * - Bank self-test
     - Applies the top's March commands to the banks and keeps a sticky fail flag

The generator's counter is the lane number and the step number only. The source and projection enter through the stream key, so the same spike regenerates the same synapses whatever queue slot it lands in.

Latency and throughput
----------------------

The latency budget counts core clock edges from the edge at which a spike is accepted, with no contention and an empty queue.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - Spike accepted into the input register
   * - 1
     - Population table samples its address
   * - 2
     - Population word captured
   * - 3
     - Descriptor tables sample their address
   * - 4
     - Descriptor captured
   * - 5
     - Key mix, bus register at the top
   * - 6
     - Lane input register
   * - 7
     - Queue slot written
   * - 8
     - Step issued
   * - 9 to 16
     - ARX generator, eight stages
   * - 17
     - Leading-zero count and log table
   * - 18, 19
     - 16x16 multiply
   * - 20
     - Index stage adds the gap, and the bank samples the read address from it
   * - 21
     - Read data captured
   * - 22
     - Add, forward, port B samples the write

That is 22 edges against the limit of 24. The two spare edges are kept for a repeater stage on the descriptor bus, which crosses up to 2.5 mm of the die. Every SRAM output is captured in a flop with at most one mux ahead of it, because the tables' clock-to-output is 5.2 to 5.6 ns at the slow corner.

Each lane retires one synapse a cycle, so the block peaks at four. A descriptor of L synapses in a lane costs L + 1 issue cycles, because the issuer never issues a step that cannot hit. The workload run must reach 3,800 synapses per 1,000 cycles, which is 95% of the peak. A drain costs each lane one issue cycle.

Accumulator ordering
--------------------

An update reads its word at edge E, captures it at E+1, and writes the sum at E+2. Two later ops of the same word can therefore read before the write lands, one of them on the same edge as the write, which the macro does not resolve. The two writes ahead are kept in forwarding registers and compared on bank and row, and the younger one wins. A drain goes down the same pipeline, returns the forwarded word and writes zero, and its zero is forwarded like any other write. So a drain returns exactly the updates whose bank read came before its own, and the ordering of updates and drains of one word is the order of their bank reads.

Model checks of the accumulator ordering
----------------------------------------

We check the update and drain ordering of one lane with two Murphi models, explored exhaustively by rumur. ``make model`` builds and runs both, together with broken variants that must fail, each with the error expected of it. It fails if the planned design shows an error, if a broken variant passes or stops on another error, or if a run is cut at its limit of 300 s.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps the lane's two read, add and write pipelines, one for each pair of banks, one ``core_clk`` edge at a time. At every edge the index stage takes an update of a word with a weight, a drain of a word, or a bubble, chosen freely, and both pairs see that op. Word bit 1 picks the pair and word bit 0 the bank within it. At the read edge E port A of the word's bank samples the row. At E + 1 the word's pair captures the read data and the other pair captures a bubble. At E + 2 the pair writes the sum, or zero for a drain, through port B. The add takes the youngest match of the pair's own ``wr1`` (its write of the previous edge) and ``wr2`` (its write of the edge before), compared on bank and row. A drain returns the forwarded word through the lane's one drain result port. Nothing stalls, and these two registers are the only bypass.

A read of a word that port B writes on the same edge returns either the old or the new word, and the model tries both. A shadow sum per word follows the updates in the order of their bank reads and is zeroed by each drain read. A ledger per word adds each update at its read and subtracts each drained word when it is returned. The checks are:

- every drained word equals the shadow sum at its bank read,
- drained words return in the order of their bank reads, at most one on an edge and never without a drain,
- whenever both pipelines are empty, every word equals its shadow sum and its ledger, and every drain has returned,
- no state is stuck other than the end of a run, after the last op has left the pipelines.

The model has two pairs of two banks of two rows (eight words), weights 1 and 2, and words that wrap at 4, so a single lost or extra update always changes a sum. A run takes four updates and two drains in any order and on any words, with any number of bubbles between them. Every fault below shows within three ops, and the ops left over let a fault follow an op of the other pair or a drain.

Message model
~~~~~~~~~~~~~

The message model covers one lane word. The step issuer, port A, the add stage, port B, the drain front end and the control for the clear and the self-test exchange messages, and a message that arrives in a state that does not expect it is an error. A word holds the set of updates summed into it, so a double count is seen directly. One run allows four updates, three drains, two core resets and two self-tests, in any order. The checks are:

- every update ends in exactly one drained word or in the word left in the bank, unless a core reset or a self-test discards it as the interface allows,
- a drain returns exactly the updates whose bank read came before its own, and drained words return in order,
- no update is added into a word that has not been cleared since a reset or a self-test,
- port A and port B take functional traffic only in functional mode and clear writes only during the clear,
- no state is stuck other than the idle end of a run.

Results
~~~~~~~

The planned design shows no error in either model, so no counterexample of it needs a bench case.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - States
     - Time
     - Result
   * - Pipeline
     - As planned
     - 5,567,177
     - 66 s
     - No error
   * - Pipeline
     - No forwarding
     - 8,228
     - < 1 s
     - Update lost
   * - Pipeline
     - ``wr1`` alone
     - 57,172
     - < 1 s
     - Update lost
   * - Pipeline
     - Older write wins
     - 164,585
     - 1 s
     - Update lost
   * - Pipeline
     - Row compared without bank
     - 6,660
     - < 1 s
     - Update of another word added
   * - Pipeline
     - Forwarding without the pair select
     - 5,092
     - < 1 s
     - Update of the other pair's word added
   * - Message
     - As planned
     - 856,056
     - 3 s
     - No error
   * - Message
     - Self-test entry without the idle wait
     - 190
     - < 1 s
     - Drain read reaches port A with its enable low
   * - Message
     - Ports open when the clear write is sent
     - 6
     - < 1 s
     - Word not cleared at the first idle

Times are for four threads. A broken variant runs on one thread, so its trace is a shortest one. With three drains instead of two the planned pipeline model also shows no error (13,549,361 states in 233 s), which is too close to the limit for every run.

Bench cases
~~~~~~~~~~~

Each counterexample gives a bench case. The ops below are those the index stage presents at consecutive read edges, and a bubble can be any op on another word. Words 5 and 4 share row 1 and sit in banks 1 and 0 of the first pair. Word 7 is in row 1 of bank 1 of the second pair, the same row and bank position as word 5. Every weight is 1 and every word starts at zero.

.. list-table::
   :header-rows: 1

   * - Fault
     - Ops at consecutive read edges
     - Correct
     - Faulty
   * - No forwarding
     - update 5, update 5
     - word 5 holds 2
     - 1
   * - ``wr1`` alone
     - update 5, bubble, update 5
     - word 5 holds 2
     - 1
   * - ``wr1`` alone
     - update 5, bubble, drain 5
     - drain returns 1
     - 0
   * - Older write wins
     - update 5, update 5, update 5
     - word 5 holds 3
     - 2
   * - Older write wins
     - update 5, update 5, drain 5
     - drain returns 2
     - 1
   * - Row compared alone
     - update 5, update 4
     - word 4 holds 1
     - 2
   * - Row compared alone
     - update 5, drain 4
     - drain returns 0
     - 1
   * - No pair select
     - update 5, update 7
     - word 7 holds 1
     - 2
   * - No pair select
     - update 5, drain 7
     - drain returns 0
     - 1

The two ``wr1`` cases show the fault only when the macro returns the old word for a read on the edge that writes it. The simulation model of the macro must therefore return the old word or X on that edge, or the cases pass with the fault present. The rows for no forwarding and no pair select are sequences that the bench's ``hazard`` run already drives (populations 7 to 10), so the two-pair model adds no bench case.

The message model adds two cases at the top level. When ``bist_start`` rises within 14 cycles after a drain is accepted, before the drain's bank read, the drain must still return its words and the self-test must pass. After a core reset, a drain of every word accepted from the first cycle that ``drain_ready`` is high must return zero, including the last row the clear writes.

Decisions
~~~~~~~~~

- Updates and drains are ordered by the edge of their bank read, and the shadow sums are taken at that edge.
- The forwarding registers belong to edges, not to ops. A bubble leaves an invalid register, and a drain's zero write is forwarded like a sum.
- A pair's registers advance on every edge, and an edge whose op belongs to the other pair counts as a bubble for them.
- Both pairs drive the lane's one drain result port, so a drain result from each pair on one edge is an error, not a choice between them.
- The ledger takes the word that was returned, not the expected one, so conservation is checked apart from the ordering.
- The pipeline model is bounded by its ops, not by the word values. A free run over eight words would keep every combination of their values, and its end is needed for the stuck check.
- In the message model, port A reads only while at most two ops wait for their writes. This stands for the fixed latency, which places the write of the op three ahead before every read. With one word the op ahead always matches, so forwarding depth is left to the pipeline model.
- Idle at self-test entry includes drains already accepted. Their words are returned before the enables drop.
- A core reset leaves the word undefined, and the march does too, although March C- ends on zeros. The clear that follows must therefore be shown to land before the ports open.
- The clear counts as done when its write has landed in the bank, not when it was sent.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Four lanes, the top's fan-out, the drain return path and its 17 edges of latency.
- The descriptor walk and the timing of the issue slot that a drain takes. The message model gives a waiting drain priority and no more.
- The macro's behaviour in test mode and on an edge where an enable and a test enable change together. The cycle with every enable low is a state in which any access is an error.
- A core reset, the self-test and the clear inside the pipeline model, and resets that hit the bank during the clear. Forwarding registers that hold their contents while their pair is idle pass the pipeline model (4,583,573 states), because no write outside the pipelines reaches a bank there. The valid bits that advance on every edge (finding D4 of *Nufenen-PCG design review*) are therefore not checked by it.
- Larger sizes. The pipeline model stops at eight words, four values, four updates and two drains, and the message model at the budgets above.

Clocks, resets and modes
------------------------

``core_clk`` (7.5 ns) clocks everything except the management side of the register port, which runs on ``mgmt_clk`` (20 ns). The two clocks are asynchronous and meet only in the register port's synchronizers. Clock gates are built from ``sg13g2_slgcp_1`` behind a wrapper, on queue slots, wide pipeline stages and SRAM clocks, with the test enable tied to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - ``func``
     - ``scan_mode`` and ``scan_en`` are 0, the self-test controller is idle
   * - ``bist``
     - As ``func``, with the controller driving every macro's test port. Functional ports stay constrained.
   * - ``shift``
     - ``scan_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz from the tester

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain. While ``scan_mode`` is 1 the internal resets come straight from the pins. The lanes take a registered copy of the core reset from the top. Scan chains never mix clock domains, so no lockup latch is needed between domains. The top has three chains on ``core_clk`` and one on ``mgmt_clk``, and each lane has four. Every scan output of the top passes an AND gate with ``scan_mode`` at its pin, so it is low in the functional modes as the RTL ties it, and the functional modes time no path from a chain's last flop to the south edge.

A reset of one domain leaves the other able to finish or refuse its current transfer. Because a core reset can land inside a table access, it invalidates both tables, and spikes are refused until software has reloaded them and set ``CTRL.ENABLE``.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane's starting utilization is its synthesized standard-cell area, with scan flops in, over its placeable area, which is the lane's rows less the banks and the rows they cut. The target is 47%. The sign-off utilization figure counts the banks too and reads higher.

The banks set the lane's shape. They are 702.83 x 136.97 um, block Metal1 to Metal4, and have all their pins on one long edge. No vertical wire can cross a bank, and Metal5 is the only layer over one. The banks therefore stand upright (turned by 90 degrees) in two columns against the west and east edges, and every pin faces one logic region between the columns, so no net has to pass a bank.

The two banks of a pair face each other across the logic region at the same height: banks 0 and 1 (word bit 1 clear) in the south half and banks 2 and 3 in the north half, with word bit 0 picking the west or the east bank. The west column is turned R90 and the east column MXR90, so each data bit of a pair has its two pins at one height, and each bit of the pair's read-add-write datapath runs straight across the region between them.

The height follows from the banks. Each column holds two banks at y = 3.78 and 708.61 um, with a 2 um halo between them, since the banks' Metal3 word lines reach their short edges. The north bank ends at 1,411.44 um, and 375 rows give ``h`` = 1,417.50 um. The width gives the scan netlist's cells 47% of the free rows, which lie in the logic region between the two columns and their halos:

- Standard cells of the lane at Q = 6: 288,592 um2 (21,759 cells, 18,777 without buffers and ties). Scan flops add 14.515 um2 to each of the 2,469 flops, so the starting area is 324,430 um2.
- Placeable area at 47%: 690,300 um2. The rows are 1,409.94 um tall, so the region is 489.6 um wide.
- Two columns of 0.96 + 136.97 + 3.0 um and the region give ``w`` = 769.92 um on the site grid. The 3 um halo keeps 1.8 um of p-well between the cells' n-wells and the banks'. The rows hold 687,600 um2, so the lane starts at 47.2% (run F4).

The outline stays as derived. The lane's gates are now mapped by ABC's delay mapper, which gives 15,900 cells without buffers and ties and a starting utilization of 46.9% (run R18; record "Lane gate mapping and the ECO stage's setup margin").

The lane pitch ``w + c`` must be a whole number of TopMetal1 strap pitches (46.08 um, 24 reserved-track pitches of 1.92 um), so that straps and reserved tracks line up in every lane. A pitch of 18 straps (829.44 um) leaves channels of ``c`` = 59.52 um.

The descriptor, self-test, clock, reset and lane number pins lie on the north edge within the first 105 um of the logic region, because in the east lane the top's keep-out covers the north edge from 257.6 um on. The drain and scan pins lie on the south edge over the logic region. The generator, queue and issuer sit in the north of the region and the accumulate datapaths along the banks. Each constant pin of a bank has its own tie cell, set beside the pin for global placement. The outline is derived at the queue depth Q = 6 that the first synthesis set and is fixed at RTL freeze from the final netlist.

Die
~~~

The die is as wide as four lanes, three channels and a margin of one strap pitch at each side, and 1.6 times as wide as it is high. The keep-out is one sixth of the width. The lanes then leave a band above them that is taller than the keep-out, so the descriptor bus reaches the east lane below the keep-out and never has to pass its west side.

.. code-block:: text

   W = 4 w + 3 c + 2 x 46.08 = 3,350.40 um
   H = W / 1.6 = 2,094.00 um
   keep-out = W / 6 = 558.40 um
   band = H - 80.64 - h = 595.86 um

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 3,350.40 x 2,094.00 um (1.6:1), 7.016 mm2
   * - Keep-out
     - 558.40 um square at the north-east corner
   * - Band
     - 595.86 um tall, the full width below the keep-out and west of it above
   * - Lanes
     - 769.92 x 1,417.50 um, at x = 46.08 + 829.44 k and y = 80.64
   * - Channels
     - 59.52 um, no cells
   * - South strip
     - 80.64 um

The keep-out for the process monitor and its ESD clamp is blocked for placement and every routing layer. The south strip below the lanes holds rows, so the drain front end stands there beside the drain pins at the east end, and the self-test and scan pins' first cells beside theirs. The band holds the three tables against the north edge with their pins facing south (population table, then the two descriptor halves) and the top's own logic. Spike, register port, the management clock and the resets enter on the west edge within the band. The core clock enters on the north edge through the 4.8 um gap between the two descriptor halves, near the middle of the lane row where its tree's root lies, so the tree reaches the lanes, the band and the south strip without a trunk from the west edge, and its trunk reaches the band on Metal4 without crossing a table. The drain pins sit on the east edge beside the south strip, on Metal3 and Metal5, and scan and self-test pins on the south edge. The drain's idle flag is the exception: its register takes its inputs from the band and is read there by the self-test and the status register, so its pin stands on the east edge beside the band, between the east lane and the keep-out, with its register beside it.

The top's register tree has all its nodes in the band, so a leaf in the south strip hangs on a branch that runs down a channel. A stage between the clock tree and the global route moves each such branch that comes more than 0.25 ns after the mean register up the tree, to a node earlier by its lateness, on the parasitics of a trial global route, takes out the tree stage's hold buffers for the route stage to put in again, and gives each register clock pin that slews slowly on the trial route a buffer of its own. A clock gate whose registers come more than 0.15 ns before the mean register gets buffers in series at the head of its own branch until they make up the lead and 0.15 ns more, since the tree builder balances gated branches coarsely (the drain's read data registers came 0.69 ns early in run T10, over the port skew limit of 0.5 ns).

Each lane takes the descriptor and self-test buses, its clock, its reset and its number on its north edge, 143 to 248 um from its west side. In the east lane that window ends 9 um short of the keep-out, so every lane reaches it from the band. Each lane input, and each gate of the top that a lane output drives, has an antenna diode beside it, since the lane's abstract carries no antenna areas.

Tracks follow the technology LEF: Metal2 and Metal4 at 0.48 um in x, Metal1, Metal3 and Metal5 at 0.42 um in y. Lane origins lie on multiples of the strap pitch, which is itself a multiple of four Metal4 pitches, so that reserved tracks and supply straps line up across the levels.

Power grid
----------

Metal1 and Metal5 are both horizontal, so rails reach the grid only through vertical TopMetal1 straps, by via stacks at each crossing. In a lane the grid is Metal1 rails in the logic region, vertical TopMetal1 straps, which are the lane's supply pins, and via stacks from those straps to the upright banks' Metal4 supply pins, which run east to west. The rails stop at the bank columns, so the straps over each column and those over the logic would form three separate grids. Metal5 links of 1.2 um, one of each net about every 151.2 um, join them across the whole lane. Each lies midway between two rows and meets its own net's straps through one TopVia1 each. The turned banks' supply stripes alternate every 8.84 um, so a link at the nominal height can cross the other net's via stacks over a bank column. Each link therefore moves by whole rows, up to four, until it clears the other net's Metal5 by 0.3 um over the whole width. The banks' VDD! and VDDARRAY! pins both join VDD. Lane signals stay on Metal1 to Metal5. The top's TopMetal1 straps run over the whole die except the keep-out, at the same pitch, and coincide with the lanes' straps. They are the block's supply pins. TopMetal2 belongs to the chip.

TopMetal1 straps are 2.2 um wide at a pitch of 46.08 um, centred at 20.16 + 23.04 k um, midway between reserved tracks, so their via stacks keep Metal4 off the reserved tracks. At the top, Metal5 stripes of 2 um at a 12 um pitch cross the tables' vertical Metal4 supply pins.

The static drop limit of 2.5% per rail is shared out between the levels, since their drops add: 1.5% inside a lane, and 1.0% from the block pins to the lane pins and the top's cells.

Manufacturability rules
-----------------------

A script reads the installed kit (technology LEF, cell LEF and Liberty) and writes the three rules as flow settings, which the flow applies from the floorplan on:

- Clock nets route on Metal4 and Metal5 only, from the block pin to the buffers ahead of the leaves.
- Every flop, and every cell with four or more signal pins, gets one site of padding on each side.
- One Metal4 track in four, every fourth track from the die origin, is reserved across the whole outline for the chip's spike network. Power via stacks keep their Metal4 off those tracks too.

The banks' own Metal4 lies under reserved tracks. It belongs to the macro, and the rule check lists it as the macro's. A macro owns a reserved track only where it covers the track's whole width. Both edges of every lane lie on a track's centre line, so those tracks stay reserved beside the lanes.

The rule check allows a trunk net only the via stack down to a tree cell's pin, with at most 1 um on Metal2 and on Metal3 at that pin.

Clock tree
----------

Clock nets from the pin to the buffers ahead of the leaves are routed on Metal4 and Metal5. The top's tree drives the four lane clock pins and the top's own registers, and the insertion delay from ``core_clk`` to any lane register must stay within 5.1 ns. SRAM clock pins are tapped off the tree ahead of their registers, by about 0.5 to 1 ns at the slow corner, because the banks need up to 1.4 ns of hold on address and data and give read data late. A clock net with more than eight loads after the tree is built, which the builder left at the root of a gated H-tree, is split by position into groups of at most eight behind buffers of their own.

Route and ECO
-------------

Setup and hold are repaired at the tree stage, at the global route and once more on the extracted parasitics:

- The top's global route keeps 0.2 ns of setup margin and 0.08 ns of hold margin, since its long nets read slower and its hold better on the global routes than once extracted. The lane keeps 0.05 ns and 0.04 ns.
- The trunk nets are detailed-routed first and alone, on Metal4 and Metal5, with access points that stack vias from the pin straight up to Metal4. They are then held as fixed wiring while every other net routes. A trunk guide that the global route put above the clock layers, where a strap's via stacks crowd a channel's mouth, moves down to the clock layer of its direction first. Tree cells whose pin spans a single reserved Metal4 track move one site aside before the global route, since no straight via stack reaches such a pin.
- The ECO stage extracts the routed level in a session of its own, reads the slow and fast corners (capacitance scaled by 1.12 and 0.88), repairs hold wherever it misses by a margin of 0.02 ns (0.07 ns at the top) and then setup by 0.06 ns, the setup by sizing and pin swaps only since buffering stops on the routed database (RSZ-0074), sizes up the driver of any pin over its slew limit, legalizes only the new, resized and moved cells, and routes the changed nets again. At the top it repairs the input paths' hold against an outside that launches 0.12 ns before the top's mean register, since flat timing takes the port budgets from the mean register of the whole die, lanes included, which stands about 0.09 ns earlier (R1). It extracts once more and reports what it leaves.
- Port registers whose pins lie far from their logic (the drain's idle flag on the east edge, the self-test's start, done and fail flags on the south edge) are placed beside their pins, and their other paths take a whole cycle. The lanes' ready flags and the self-test's table compare are registered once on the way for that reason, and the ready flags' sample register stands on the south row below the middle of the lanes' ready pins, with the gate that combines the four flags beside it; the gate that joins the sample with the self-test's run flag stands beside the drain_ready register. The buffers that the timing-driven placement strung on those gates' nets while the sample stood in the band are taken out and the nets buffered again from the gates' new places.
- A register clock pin whose net slews over 150 ps on a trial route, or whose net carries over 0.25 pF, gets a buffer of its own.

Verification
------------

The reference model and the self-checking testbench are written from *Nufenen-PCG interface*, apart from the RTL. The bench loads the tables over the register port, drives spikes and drains, and compares every drained word with the model. Words that a drain races with updates are checked by conservation, and exactly where the drain is issued with ``drain_idle`` high. Its runs cover the workload, the latency case and each finding of the design review.
