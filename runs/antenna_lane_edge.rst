Antenna: a top net along a lane's edge
======================================

A clean rebuild of commit ae9695e (R4's flow) on another machine ended with the top's sign-off failing its antenna check, 29 checks passed. The net ``net6161`` runs from the repeater ``wire6182`` in the south strip at (1,071.84, 75.60) um to ``wire6181`` in the band at (1,056.00, 1,500.66) um, 1,426 um on Metal2 at x 876.00 um. That is 0.48 um inside the west edge of lane 1 (x 875.52 um), and it gave a Metal2 ratio of 910.88 against the kit's 200. The route stage's three rounds of diode repair added six diodes at the sink and left the ratio where it was, and the stage went on without an error.

Cause
-----

The flow's lane abstract, which the top is built against, is written by ``write_abstract_lef -bloat_occupied_layers``. That writer stops its obstructions at the lane's core, so every layer up to Metal5 was open for 0.96 um inside each edge of the outline (R4's abstract)::

   LAYER Metal2 ;
    RECT  0.96 0 768.96 1417.5 ;

A strip 0.96 um wide runs the full height of each lane, beside the plain channels, and the router may take a long vertical net there on Metal2 without a via to the layers above. The hand-off abstract was not affected, since it obstructs Metal1 to Metal3 over the whole outline.

Fix
---

- ``flow/abstract.tcl`` blocks Metal1 to Metal5 over the whole outline (``RECT 0 0 769.920 1417.500``) and stops with an error when a layer has no obstruction. The lane's pins stay inside the obstruction, as before, and are reached from outside the outline.
- The route stage and the ECO stage now end with an error when ``check_antennas`` still reports a net after their repair rounds, so that such a net is found where it is made. Each writes its database as ``8_droute_antenna_failed.odb`` or ``8_eco_antenna_failed.odb`` for the diagnosis and no stage database, so that ``make`` does not go on from it.
- Both abstracts now carry antenna areas on their signal pins (record "Hand-off views read back"), so the top's own antenna check sees the lanes' gates.
