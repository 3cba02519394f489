Nufenen-PCG design review
=========================

The plan was reviewed before design work by reading the requirements and the plan alone and working concrete cases through them. Each finding below was shown with a failing case and changed the plan. A second reading of the plan against the requirements added S1 and S2. The change to one accumulate datapath per pair of banks, with the new lane and die outlines, was reviewed the same way and added D1 to D6. The lane floorplan with upright banks in two columns, its outlines and its grid links were reviewed the same way and added D7 to D9. The last column names the bench run (``+test=NAME``), model check or flow run that covers the finding. A finding whose covering test does not pass yet is listed under open items in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - An update reads word w at edge E and writes at E+2. A second op on w reads at E+1 and gets the old value, or at E+2 on the same edge as the write, which the macro leaves undefined. With one forwarding register the first weight is lost, and a drain of w returns a sum without it.
     - Forward the writes of both ops ahead, the younger winning, into drains too. A same-edge read and write of one word is never relied on. A drain holds exactly the updates whose read came before its own.
     - Pipeline model check (``make model``); ``hazard``, ``race``
   * - R2
     - serious
     - If steps run on after a walk's end, which is known 12 edges after issue, a descriptor of 64 synapses costs 64 + 1 + 12/k cycles, and at Q = 4 the rate falls to about 3,780 per kcycle.
     - The issuer stops a slot once its next word plus its steps in flight reaches the end. The workload uses at least 128 synapses a lane a descriptor.
     - ``workload`` (``FIGURE synapses_per_kcycle``)
   * - R3
     - serious
     - If the slot number entered the generator's counter, the same spike in slot 0 one timestep and slot 5 the next would regenerate other targets and weights.
     - The counter is the lane number and the step number only. Source and projection enter through the stream key.
     - ``hazard`` (one spike alone and behind 1, 3 and 5 queue-filling spikes)
   * - R4
     - serious
     - Walk position and bank interleave were both called the lane-local index. Descriptors with bases 0 and 4 both reach target 4 but would use different banks, so one neuron lives in two words and a drain misses one.
     - The walk state is the lane word (target >> 2), bank = word[1:0], row = word[9:2], as ``drain_addr`` counts. The first owned target is base + ((lane - base) mod 4).
     - ``geometry`` (bases 1 to 3 and other non-multiples of 4)
   * - R5
     - serious
     - The lanes clear their words for about 256 cycles after reset. With only ``spike_ready`` held low, a drain 10 cycles after reset returns old data and its zero write collides with the clear on port B.
     - ``drain_ready`` and ``drain_idle`` stay low until every lane has finished the clear, and during self-test.
     - ``core_reset``
   * - R6
     - serious
     - ``bist_start`` with 2,000 updates in flight raises the test enable while memory enables are high, which the macro forbids for a cycle either side. Updates after it vanish and drains return March data.
     - Entry closes the ports, waits for idle, holds the enables low a cycle, then raises the test enables. Exit mirrors it and reruns the clear. The tables must be loaded again.
     - ``bist``
   * - R7
     - serious
     - A four-phase handshake across a core-only reset: the core raises the acknowledge, resets, sees the request still high, repeats the access, and its stale acknowledge completes the next request with wrong data.
     - After a core reset the core side waits for a real sample of the request. A request that is then high is answered with ``reg_ack`` and ``reg_error`` and not executed. Address and data holding registers have no reset.
     - ``core_reset``, ``mgmt_reset``
   * - R8
     - serious
     - A descriptor written as four words is half written for about 45 core cycles. A spike that fetches it sees a new base with an old count and walks past word 1,023 onto targets 0 to 3,071.
     - Words 0 to 2 are staged and word 3 writes all 128 bits to both macros in one cycle. Walks stop at target 4,095 whatever the descriptor says.
     - ``race`` (rewrites in mid-traffic), ``geometry`` (ranges past target 4,095)
   * - R9
     - serious
     - Metal1 and Metal5 are both horizontal. A lane grid of Metal1 rails and Metal5 straps reaches only the rails under a strap, so most rails float.
     - Vertical TopMetal1 straps with via stacks to the rails are the lane's supply pins. Metal5 straps cross the banks' Metal4 pins. The top's TopMetal1 straps coincide with the lane's.
     - Power grid check at the lane's floorplan; ``grid`` and ``ir`` at both levels
   * - R10
     - serious
     - A generator stage holding a key injection chains add, xor, add, xor, add, which needs at least 5.9 ns of the 6.3 ns available at the slow corner.
     - Eight stages of two additions. The edge is won back by letting the bank sample its read address from the index stage.
     - Placed timing at the slow corner
   * - R11
     - minor
     - At 47% utilization without halos, the lane starts at 50% once 10 um halos are counted. The sign-off utilization figure counts the banks and reads about 65%.
     - Lane outline derived with halos. Starting utilization is cell area over core less banks and halos, measured by the project's own script.
     - Floorplan check in CI
   * - R12
     - minor
     - The platform's track file gives Metal4 an x pitch of 0.42 um against the technology LEF's 0.48, so a lane placed on a 1.92 um grid sits off the top's reserved tracks.
     - Tracks from the technology LEF. Lane origins on a common multiple of 1.92 um and the strap pitch. The rule check reads the tracks from the database.
     - Rule check on each level's routed database
   * - S1
     - serious
     - The tables are loaded and spikes are fetched when ``core_rst_n`` falls close to a clock edge. The flops on the tables' address, enable and write pins clear inside the macro's setup and hold window, so the macro can select two rows or write part of a word. Only the accumulators are cleared after reset, so later spikes use damaged descriptors, and neither RTL simulation nor static timing shows it.
     - A core reset makes both tables invalid. ``CTRL.ENABLE`` is 0 after it, and ``spike_ready`` stays low until software has reloaded the tables and set ``ENABLE``.
     - ``core_reset``
   * - S2
     - serious
     - The manager raises ``reg_req`` while only the core domain is in reset. After the release the core side waits for the request to fall and the manager waits for the acknowledge, so both hang. With a request synchronizer that resets to 0, a write cut by the reset with ``reg_req`` still high is first seen as low, then as a new rising request, and is executed although it should end with an error.
     - After a core reset the core side first decides on the request sampled at the sixth ``core_clk`` edge after the pin, late enough to hold every ``reg_req`` that rose before the pin, for a ``mgmt_clk`` period of up to 25 ns. A request that is then high, whenever it rose, is answered with ``reg_ack`` and ``reg_error`` and not executed, and the core side waits for it to fall.
     - ``core_reset``, ``reset_request``
   * - D1
     - serious
     - The top's drain input register sits at the east edge, 2,534 um from lane 0's east side, and the drained word of lane 0 starts in a strip up to 690 um west of the column. Both the request and the returned word then cross the die in one cycle each, with no spare edge, and the east-edge registers are clocked 4.7 mm from the clock pin.
     - The lane's pin sides are stated (drain and scan on the south edge below the column). The path budgets and the insertion delay of the east-edge registers are not yet derived together.
     - Run T4: the drain paths pass setup at sign-off, and the drain front end's port registers sit 0.63 ns after the mean clock (listed in the pending misses)
   * - D2
     - serious
     - With pairs {0, 1} and {2, 3}, words 5 and 7 share row 1 and the bank position within their pairs. A pair that takes the shared op stream without its pair select turns "update 5, update 7" into 2 in word 7, and "update 5, drain 7" returns 1. The pipeline model has one pipeline and the bench had no such pair of words.
     - The mapping is stated. Bench cases update words 5 and 7 back to back and drain either at every offset. The pipeline model runs both pairs, each with its own pipeline and forwarding registers, and its variant without the pair select fails on "update 5, update 7".
     - Pipeline model check (``make model``, variant without the pair select); ``hazard`` (populations 9 and 10)
   * - D3
     - minor
     - Two more queue slots at the planned Q = 8 add about 15,000 um2 of scan flops, and the lane would start at 49.1%.
     - The outline is stated to be derived at Q = 6, the depth the first synthesis set.
     - Floorplan check in CI
   * - D4
     - minor
     - If a pair's forwarding registers sat behind a clock gate enabled only by that pair's ops, a valid write of word 5 from before a self-test and clear could still match the first drain of word 5 after them and return the old sum.
     - The valid bits advance on every edge from the free-running clock, which the plan now states.
     - ``bist`` drains every word after the self-test, though not with the last word updated before it
   * - D5
     - minor
     - The plan called the pairs back to back, but the two banks of a pair face each other across their strip. Only banks 1 and 2 stand back to back.
     - Wording changed to face-to-face pairs, the pairs back to back.
     - Documentation
   * - D6
     - minor
     - 324,430 um2 at 47% is 690,300 um2 of placeable area, not 691,000.
     - Corrected. The choice of 367 rows stands (46.9% against 47.1% for 366).
     - Floorplan check in CI
   * - D7
     - serious
     - The turned banks' Metal4 supply stripes are 4.42 um tall and alternate VDD and VSS every 8.84 um, and every strap over a bank column drops a via stack on each stripe of its own net. A VDD link at y = 75.6 um (75.0 to 76.2 um) crosses the VSS stripe at 71.805 to 76.225 um of the south-west bank at every VSS strap over the column, which shorts the nets. No fixed link pitch clears every column.
     - Each link is placed by search. It moves by whole rows, up to four, until it clears the other net's Metal5 by 0.3 um over the whole width, and the plan states the rule.
     - Grid check in CI on the placed lane; routing, DRC and LVS at sign-off
   * - D8
     - minor
     - The stated stack height of 1,411.44 um holds whether the 2 um halo lies between the two banks of a column or above the north one. In the second reading the banks abut end to end, and the Metal3 word lines that reach their short edges short two macros.
     - The banks stand at y = 3.78 and 708.61 um with the halo between them, as the plan now states.
     - Floorplan check in CI; DRC and LVS at sign-off
   * - D9
     - minor
     - The plan put all of the top's logic in the band, while the drain pins sit at the south end of the east edge, at least 1.4 mm of wire from the band. With an estimated 2.1 ns of clock latency, 0.42 ns of clock-to-output and 5% OCV, the drain outputs keep under 0.2 ns of their 3.525 ns.
     - The south strip below the lanes holds rows, and the drain front end stands there beside the drain pins, as the plan now states.
     - The top's routed timing at sign-off

