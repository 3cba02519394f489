Nufenen-PCG interface
=====================

The block takes spikes from the chip router, regenerates the synapses of every projection that the spike's population owns, and adds their weights into 4,096 current accumulators. The neuron cores read and clear the accumulators through the drain port. Software loads the tables through the register port on the management clock. This note gives what is seen at the ports and registers, and the exact arithmetic that decides every drained word, so that a testbench can be written from it alone.

All times are in ``core_clk`` edges unless a port belongs to ``mgmt_clk``. An edge at which a valid/ready pair is both high is a transfer. A source may drop valid or change its data before the transfer. Ports are sampled and driven on the rising edge.

Ports of ``nufenen_pcg``
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 7.5 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``mgmt_clk``
     - in
     - 1
     -
     - Management clock, 20 ns, asynchronous to ``core_clk``. Its period may reach 25 ns, never more, and it may stop while no access is in progress
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - Management reset, active low, released through a synchronizer
   * - ``spike_valid``
     - in
     - 1
     - core
     - Spike offered
   * - ``spike_ready``
     - out
     - 1
     - core
     - Spike accepted when both are high
   * - ``spike_data``
     - in
     - 32
     - core
     - Bits 31:24 population, bits 15:0 source neuron, bits 23:16 ignored
   * - ``reg_req``
     - in
     - 1
     - mgmt
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - mgmt
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - mgmt
     - Word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - mgmt
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - mgmt
     - Four-phase acknowledge
   * - ``reg_error``
     - out
     - 1
     - mgmt
     - Valid while ``reg_ack`` is high
   * - ``reg_rdata``
     - out
     - 32
     - mgmt
     - Valid while ``reg_ack`` is high, zero after a write or an error
   * - ``drain_valid``
     - in
     - 1
     - core
     - Drain request
   * - ``drain_ready``
     - out
     - 1
     - core
     - Drain accepted when both are high
   * - ``drain_addr``
     - in
     - 10
     - core
     - Lane word address
   * - ``drain_rvalid``
     - out
     - 1
     - core
     - High for one cycle, 17 edges after the drain was accepted
   * - ``drain_rdata``
     - out
     - 128
     - core
     - Bits 32l+31:32l hold lane l's word, valid with ``drain_rvalid``
   * - ``drain_idle``
     - out
     - 1
     - core
     - No spike, descriptor or update in flight
   * - ``bist_start``
     - in
     - 1
     - core
     - A rising edge starts the memory self-test
   * - ``bist_done``
     - out
     - 1
     - core
     - Low from reset and during a test, high after one
   * - ``bist_fail``
     - out
     - 1
     - core
     - Result of the last test, valid while ``bist_done`` is high
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode: internal resets come straight from the reset pins
   * - ``scan_en``
     - in
     - 1
     - static
     - Shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 20
     - shift
     - Chains 0 to 2 on ``core_clk``, chain 3 on ``mgmt_clk``, chains 4l+4 to 4l+7 in lane l
   * - ``scan_out``
     - out
     - 20
     - shift
     - Chain outputs, in the same order, low while ``scan_mode`` is 0

The functional modes hold ``scan_mode`` and ``scan_en`` at 0.

Ports of ``pcg_lane``
---------------------

Each of the four lanes ``u_lane0`` to ``u_lane3`` is the same hardened block. Its ports are registered on both sides unless noted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Lane reset from the top's registered fan-out, asserted asynchronously
   * - ``lane_id``
     - in
     - 2
     - Lane number, tied at the top
   * - ``desc_valid``
     - in
     - 1
     - A descriptor is on the bus for this edge
   * - ``desc_data``
     - in
     - 105
     - Descriptor word, fields below
   * - ``desc_credit``
     - out
     - 1
     - One pulse for each queue slot that frees
   * - ``drain_valid``
     - in
     - 1
     - Drain op for this edge
   * - ``drain_addr``
     - in
     - 10
     - Lane word address
   * - ``drain_rvalid``
     - out
     - 1
     - Drained word valid
   * - ``drain_rdata``
     - out
     - 32
     - Drained word
   * - ``drain_ready``
     - out
     - 1
     - Accumulator clear finished and no self-test running
   * - ``bist_en``
     - in
     - 1
     - Banks under self-test
   * - ``bist_valid``
     - in
     - 1
     - Self-test op for this edge
   * - ``bist_write``
     - in
     - 1
     - 1 writes, 0 reads and compares
   * - ``bist_port``
     - in
     - 1
     - 0 for port A, 1 for port B of every bank
   * - ``bist_addr``
     - in
     - 8
     - Row
   * - ``bist_data``
     - in
     - 1
     - Background: every bit of the word takes this value
   * - ``bist_fail``
     - out
     - 1
     - Sticky compare failure, cleared while ``bist_en`` is low
   * - ``scan_en``
     - in
     - 1
     - Shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - Chain outputs

The descriptor bus holds the fields below, low bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``target_base``
   * - 24:12
     - ``target_count``
   * - 40:25
     - ``skip_const``
   * - 56:41
     - ``weight_mean`` (signed)
   * - 72:57
     - ``weight_spread``
   * - 104:73
     - ``stream_key``

The top sends a descriptor on an edge only when it holds a credit for every lane, and sends it to all four on that edge. It starts with ``QUEUE_DEPTH`` credits per lane after each core reset and after each self-test.

Normal operation
----------------

Spike to synapses
~~~~~~~~~~~~~~~~~

A spike carries population ``p`` and source neuron ``n``. The population table entry ``P[p]`` gives the first descriptor ``first = P[p][7:0]`` and the descriptor count ``count = min(P[p][16:8], 256)``. The spike's descriptors are ``d_i = (first + i) mod 256`` for ``i`` from 0 to ``count - 1``, in that order. A count of zero makes the spike do nothing.

Each descriptor holds four 32-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 11:0
     - ``target_base``, first target neuron
   * - 0
     - 28:16
     - ``target_count``, number of target neurons
   * - 1
     - 15:0
     - ``skip_const``, mean gap in lane words, unsigned Q8.8
   * - 1
     - 31:16
     - ``weight_spread``, unsigned
   * - 2
     - 15:0
     - ``weight_mean``, signed
   * - 3
     - 31:0
     - ``seed``

Other bits are stored and read back but have no effect.

The stream key of descriptor ``d`` for the spike ``(p, n)`` comes from one add-rotate-xor round, with ``+`` modulo 2^32 and ``rotl`` a left rotation of a 32-bit word:

.. code-block:: text

   src = {p[7:0], d[7:0], n[15:0]}
   t = seed + src
   stream_key = rotl(t, 11) ^ src

Lane ``l`` owns the targets ``t`` with ``t mod 4 = l``, and keeps target ``t`` in lane word ``w = t >> 2``. It walks its words inside the range ``[target_base, end)`` with ``end = min(target_base + target_count, 4096)``:

.. code-block:: text

   w_first = (target_base + ((l - target_base) mod 4) - l) / 4
   w_end = (end - l + 3) / 4    if end > l, else 0
   next = w_first
   for s = 0, 1, 2, ...
       (u0, u1) = arx(stream_key, s, l)
       hit = next + gap(u0, skip_const)
       if hit >= w_end: stop
       acc[l][hit] = acc[l][hit] + sign_extend(weight(u1, weight_mean, weight_spread))
       next = hit + 1

The walk does nothing when ``w_first >= w_end``. Additions into the accumulators wrap at 32 bits, so the drained sums do not depend on the order of updates. The same spike and tables always give the same synapses, whatever the queue fill.

Random words
~~~~~~~~~~~~

``arx`` is a Threefry-style 2x32 generator of 13 rounds, counted by the step number and the lane:

.. code-block:: text

   R = [13, 15, 26, 6, 17, 29, 16, 24]
   k0 = stream_key
   k1 = rotl(stream_key, 16)
   k2 = k0 ^ k1 ^ 0x1BD11BDA
   x0 = s + k0
   x1 = l + k1
   for r = 0 to 12
       x0 = x0 + x1
       x1 = rotl(x1, R[r mod 8]) ^ x0
       if r is 3, 7 or 11
           j = (r + 1) / 4
           x0 = x0 + k[j mod 3]
           x1 = x1 + k[(j + 1) mod 3] + j
   u0 = x0
   u1 = x1

Skip
~~~~

The gap is an exponential variate scaled by ``skip_const``, with ``-ln`` taken from a leading-zero count and a 16-entry table:

.. code-block:: text

   z = number of leading zeros of u0 (32 when u0 is 0)
   f = bits 30:27 of (u0 << z), taken modulo 2^32 (0 when u0 is 0)
   neglog = 177 * z + T[f]
   gap = (neglog * skip_const) >> 16
   T = [170, 155, 140, 127, 114, 102, 90, 79, 68, 58, 48, 39, 30, 21, 12, 4]

``neglog`` is -ln(u) in Q8.8, at most 5,834. With ``skip_const`` 0 every word of the range is hit. The mean gap is close to ``skip_const / 256`` words.

Weight
~~~~~~

.. code-block:: text

   sum = u1[7:0] + u1[15:8] + u1[23:16] + u1[31:24]
   centred = sum - 510
   product = centred * weight_spread              (signed, weight_spread unsigned)
   weight = saturate16(weight_mean + (product >>> 7))

``>>>`` is an arithmetic shift, rounding towards minus infinity. ``saturate16`` clips to -32,768 and 32,767.

Drain
~~~~~

A drain accepted at edge D with address ``a`` reads and clears word ``a`` in every lane. The words appear on ``drain_rdata`` with ``drain_rvalid`` high in the cycle after edge D + 17, so ``drain_rvalid`` is seen high at edge D + 18. One drain can be accepted every cycle. Lane l's word holds the sum of weights to target ``4a + l``.

A drain and the updates of one lane word are ordered by the edge at which each reads its bank. A drain accepted at edge D reads at edge D + 14. It returns exactly the updates whose bank read came before its own, and the word holds exactly the updates that read after it. A drain costs each lane the step that it would have issued at edge D + 2. Words that a drain races with updates are therefore checked by conservation: the sum of all drains of a word equals the sum of all its updates.

``drain_idle`` is low in every cycle after an edge at which a spike was accepted, until every update that the spike causes has read its bank. A drain accepted at an edge where ``drain_idle`` is high returns every update of every spike accepted before that edge. When every descriptor in flight adds at least one weight, ``drain_idle`` is seen high at most 23 edges after the last bank read, and one edge later for each drain accepted meanwhile. A descriptor that adds no weight keeps it low while it passes through the lanes' queues, which can take hundreds of cycles.

Latency
~~~~~~~

With no contention, an empty queue and the first step a hit, the first accumulator write of a spike accepted at edge 0 happens at edge 22. A write is the edge at which the bank's port B samples the new value, two edges after the update's bank read.

Registers
---------

The register port is a four-phase handshake on ``mgmt_clk``. The manager drives ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all four until ``reg_ack`` rises. ``reg_write``, ``reg_addr`` and ``reg_wdata`` may change on the edge at which ``reg_req`` rises. ``reg_error`` and ``reg_rdata`` are valid while ``reg_ack`` is high. The manager then lowers ``reg_req``, and the block lowers ``reg_ack``. The next request can start once ``reg_ack`` is low. ``reg_ack`` rises at most 5 ``core_clk`` cycles plus 3 ``mgmt_clk`` cycles after the ``mgmt_clk`` edge that samples ``reg_req`` high, or 7 plus 3 for a table read, and falls at most 3 ``core_clk`` cycles plus 3 ``mgmt_clk`` cycles after the edge that samples ``reg_req`` low. A synchronizer that resolves late adds one cycle of its own clock. The first access after a management reset waits two ``mgmt_clk`` edges more, which also covers an access that the reset cut and that the core side is still finishing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 to 0x0FF
     - ``POP[p]``
     - RW
     - kept, not valid
     - Population table: bits 7:0 first descriptor, bits 16:8 descriptor count, other bits stored
   * - 0x400 to 0x7FF
     - ``DESC[d][k]``
     - RW
     - kept, not valid
     - Descriptor ``d = addr[9:2]``, word ``k = addr[1:0]``
   * - 0x800
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: spikes are accepted. Other bits read 0
   * - 0x801
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``ENABLE``, bit 1 ``READY`` (accumulator clear done), bit 2 ``BIST_RUN``, bit 3 ``BIST_DONE``, bit 4 ``BIST_FAIL``, bit 5 ``IDLE`` (as ``drain_idle``). Other bits read 0
   * - 0x802
     - ``SPIKES``
     - RO
     - 0
     - Spikes accepted since the core reset, wrapping at 2^32

An access to any other address, a write to ``STATUS`` or ``SPIKES``, and any access during a self-test ends with ``reg_error`` high and has no effect. Its ``reg_rdata`` is 0. The core side decides an access at the fourth ``core_clk`` edge after the ``mgmt_clk`` edge that samples ``reg_req`` high, and an access decided from the second edge after the self-test's start edge up to the edge at which ``bist_done`` rises is one during the test. So ``STATUS.BIST_RUN`` reads 1 only in a read decided at the edge after the start edge.

Descriptor writes are staged. Writes to words 0, 1 and 2 of any descriptor go into one shared staging register, one word each. A write to word 3 of descriptor ``d`` writes the staged words 0 to 2 and the new word 3 into descriptor ``d`` in one cycle, so a spike never sees half of a rewrite. A read of ``DESC[d][k]`` returns the stored word, never the staged one.

The tables are single-port memories shared with the fetch. A register access takes the table for one cycle and the fetch waits. When a descriptor is rewritten while spikes use it, each descriptor fetch sees either the whole old or the whole new descriptor. Which one is free.

Reset and self-test
-------------------

Core reset
~~~~~~~~~~

While ``core_rst_n`` is low: ``spike_ready``, ``drain_ready``, ``drain_rvalid``, ``drain_idle`` and ``bist_done`` are low, and the register port does not answer. All spikes, descriptors, steps and drains in flight are lost. The reset is released two ``core_clk`` edges after the pin rises.

After the release the lanes clear all 1,024 words of their accumulators, which takes 256 cycles and a few more. Until the clear ends ``drain_ready``, ``drain_idle`` and ``STATUS.READY`` stay low. They rise three ``core_clk`` edges after the last lane ends its clear, because each lane registers its ready flag and the top samples the four flags once more before the flags of the east edge.

A core reset makes both tables invalid, because a reset that falls near a clock edge can disturb a table write or read that is in progress. ``CTRL.ENABLE`` is 0 after the reset, and ``spike_ready`` stays low until software has loaded the tables again and set ``ENABLE``, and the clear has ended. Tables and ``CTRL`` can be written during the clear. Software must reload both tables after every core reset.

The register port after a core reset: the core side makes its first decision on the request as sampled at the sixth ``core_clk`` edge after ``core_rst_n`` rises, at least 37.5 ns after the pin. Every ``reg_req`` first sampled high at or before the first ``mgmt_clk`` edge after the pin has reached it by then, with room for the skew between the clocks. If the request is then high, whenever it rose, the block answers with ``reg_ack`` and ``reg_error`` both high, does not execute the access, and waits for ``reg_req`` low. So an access cut by a core reset, or started during one, ends with an error and never loses step. An access whose ``reg_req`` is first sampled high at the second or third ``mgmt_clk`` edge after ``core_rst_n`` rises either ends with that error and no effect or is executed normally. Which one is free. From the fourth edge on, an access is executed normally.

Management reset
~~~~~~~~~~~~~~~~

While ``mgmt_rst_n`` is low, ``reg_ack``, ``reg_error`` and ``reg_rdata`` are 0, and ``reg_req`` is ignored. The manager holds ``reg_req`` low during its own reset. An access that the core side had already executed when the management reset came stays executed. The core domain keeps running: spikes and drains are not disturbed. An access that starts in the first cycle after the release is served normally.

Self-test
~~~~~~~~~

A rising edge on ``bist_start`` (sampled low, then high) while no test runs starts the self-test, and the edge that samples it high is the start edge. A ``bist_start`` that is high when a core reset is released starts no test until it has been sampled low. ``spike_ready`` and ``drain_ready`` fall at the second edge after the start edge, and transfers taken until then are served before the test. The whole register port closes too, as given under Registers. The block waits until every update in flight has been written, holds every memory enable low for one cycle, and puts all 19 macros into their test mode. It runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over every row of every macro: first through port A of the lane banks and the single port of the three tables, then through port B of the lane banks. It then leaves test mode in the same order, clears the accumulators again, and raises ``bist_done`` with ``bist_fail`` high if any read differed. From idle, ``bist_done`` is first sampled high 5,449 edges after the start edge. When ``drain_idle`` is still low 34 edges after the start edge, the test waits for it and takes longer by as many edges.

The test overwrites both tables. March C- ends on zeros, so after a passing test every ``POP`` and ``DESC`` word reads 0 and every accumulator word drains 0. ``CTRL.ENABLE`` is 0 after the test. Software reloads the entries that it uses, and the others read 0 and do nothing. Drains requested during the test wait, since ``drain_ready`` is low.

Open orders
-----------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Drain and updates on one lane word
     - Ordered by bank read; the drain returns the updates that read before it
   * - Register access and descriptor or population fetch
     - The register access takes the table for one cycle; the fetch waits
   * - Descriptor rewrite during traffic
     - Each fetch sees the whole old or the whole new descriptor; which one is free
   * - Self-test start with traffic present
     - Ports close, traffic in flight finishes, then the test starts
   * - Core reset during a register access
     - The access ends with ``reg_ack`` and ``reg_error`` after the release
   * - Core reset during spikes and drains
     - All traffic in flight is lost; tables must be reloaded
   * - Management reset during an access
     - The handshake restarts from idle; an executed access stays executed
   * - Drain and step issue in one lane
     - The drain takes the issue slot of edge D + 2
