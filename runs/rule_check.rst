Rule check: clock trunks and the reserved tracks
================================================

The rule check (``scripts/check_rules.py``) holds every clock trunk net to Metal4 and Metal5, with only the via stack down to a tree pin and at most 1 um on Metal2 and Metal3 allowed. On the signed-off lane (F5, and F6 after its ECO stage) it finds 704 stretches on 308 of the 417 trunk nets, and on the top's T7 database 261 stretches on 109 of 163 trunk nets and one wire on a reserved Metal4 track. We read every stretch from the routed geometry before changing anything.

Where the stretches are
-----------------------

A stretch is counted at a pin when it lies within 0.5 um of the pin shape.

.. list-table::
   :header-rows: 1

   * - Class
     - Lane (F5)
     - Top (T7)
   * - First leg above the pin's own via stack
     - 418
     - 169
   * - Second leg of an L beside the pin
     - 204
     - 59
   * - Away from the pin
     - 82
     - 33
   * - Inside the net's global route guide on that layer
     - 595
     - 237
   * - Outside the guide
     - 109
     - 24
   * - Metal3 / Metal2 / TopMetal1
     - 500 / 204 / 0
     - 150 / 110 / 1

The median stretch is 3.6 um in the lane and 3.1 um at the top, and nearly all lie within one gcell (7.2 um) of the pin. The pins are the tree's own: inputs of ``sg13g2_buf_16`` (444 in the lane), their outputs (187), clock gate GCLK (41) and CLK (24) pins and a few inverter inputs. The cells stand R0 (388) and MX (316), the tree's own share, so orientation plays no part.

Cause
-----

- The global route keeps the trunk nets on the clock layers. Of the lane's 3,895 trunk guide boxes on Metal1 to Metal3, 3,887 are the single gcell of one of the net's pins, where the guide spans Metal1 to Metal4 so that the router can reach the pin.
- The detailed router has no layer range for a single net. Inside that gcell it prices Metal2 and Metal3 as it prices Metal4 and Metal5, and the trunk's Metal4 or Metal5 wire seldom arrives right above the access point. The offset is bridged on Metal3 (three vias against five by Metal5) or on Metal2 (the same cost as Metal4), up to the gcell edge and, at a cost, beyond it.
- The access point and the buffer's site explain little. Of the lane's 1,322 trunk pins, 318 have their access point under a reserved track, and 53% of those carry a stretch against 41% of the others. No access point lies within 0.5 um of power Metal4, and only 9 stretches lie within 10 um of a bank.
- Three top stretches come from the global route itself. ``core_clk``'s pin stands on the north edge at x = 1,675.20 um above ``u_fetch.u_desc_low``, whose obstructions cover Metal1 to Metal4, so the route leaves the pin on TopMetal1 for 32 um. ``delaynet_14_core_clk`` got an 86 um Metal3 guide north of ``u_lane3``, for which we found no cause.

The wire on the reserved track
------------------------------

At the top, ``net5767`` (``wire5773/X`` to ``wire5772/A``, in the channel east of ``u_lane0``) jogs 1.16 um west on Metal4 at y = 1,476.00 um across the reserved track at x = 816.00 um. Each lane's origin (46.08 um, 24 pitches) and width (769.92 um, 401 pitches) are whole reserved pitches, so both edges of every lane lie on a track's centre line. ``reserve_spike_tracks`` left a track open over any macro that overlapped part of its width, so the eight lane-edge tracks stayed open for the lanes' whole height, half of their width in the channels, and the west edge of ``u_fetch.u_desc_high`` opened a ninth. A macro now owns a track only where it covers the track's whole width (commit 7f34147). The lane's own obstructions are unchanged by this (684 before and after).

Experiments
-----------

All on copies of the F5 lane databases, with the rule check run on each result.

.. list-table::
   :header-rows: 1

   * - Experiment
     - Stretches
     - Router violations
   * - F5 as signed off
     - 704
     - 0
   * - Trunk nets routed again with the flow's settings, every other net held as fixed wiring
     - 788
     - 38 after 2 iterations
   * - Trunk guides on Metal2 and Metal3 removed
     - stops (DRT-0218)
     -
   * - Trunk nets alone on Metal4 and Metal5, normal pin access
     - 686
     - 0
   * - Trunk nets alone on Metal4 and Metal5, access points stacked to Metal4 (``pin_access -via_access_layer Metal4``)
     - 0
     - 28 shorts at 14 pins under a single reserved track
   * - The same, 8 tree cells (6 ``sg13g2_slgcp_1``, 2 ``sg13g2_inv_2``) moved off single reserved tracks
     - 0
     - 0
   * - Whole detailed route stage: trunk nets first and alone as above, held as special wiring while the rest route
     - 0 (rule check passes, 0 padding, 0 reserved)
     - 0, no antenna violation

The last route took 2,258 s at 4 threads (the rest of the nets started from 18,388 violations against 9,807 in the flow's route) and left 1,351,149 um of wire against 1,353,116 um. Two router faults shape the stage: ``detailed_route`` crashes (signal 11 in ``updateDbAccessPoints``) when it writes access points back while any net is special, so pin access runs as a step of its own and both routes take ``-no_pin_access``; and a special net that still has guides stops the router (DRT-0218), so the guides of the nets set aside are kept and put back.

The route in the flow
---------------------

The trunk-first route went into the detailed route stage (commit b589015), with the tree cells on single reserved tracks moved a site before the global route and the top's core clock pin moved into the gap between the two descriptor halves (x = 1,210.08 um), so that its trunk reaches the band on Metal4.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk nets
     - Clock stretches
     - Padding
     - Reserved
     - Detailed route
   * - Lane F6 (flow of 8785bfc)
     - 417
     - 704
     - 2
     - 0
     - 
   * - Lane F7 (flow of b589015, 8 threads)
     - 417
     - 0
     - 0
     - 0
     - trunks 62 s, the rest 1,314 s, one antenna round
   * - Top T10 (flow of 8785bfc)
     - 163
     - 286
     - 0
     - 0
     - 
   * - Top T11 (flow of b589015 before its last changes, 6 threads)
     - 203
     - 0
     - 0
     - 0
     - trunks 29 s, the rest 1,246 s

The ECO stage leaves the trunk nets alone, and its legalization applies the padding rule. The figures of the release run are in the record of that run.
