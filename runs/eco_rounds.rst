ECO in rounds on the filled extraction
======================================

The ECO of commit ac0faa1 repaired the routed block on its extracted wires
and then drew every wire again along the kept guides. The redraw moved
wires after the repair had judged them, and sign-off found 22 data pins
over the 320 ps slew limit at SS (worst 380 ps). The filled-track copy of
the same block (record *Filled reserved tracks*) lost 72 ps of setup at SS
and missed hold by 0.6 ps at FF, which the ECO did not see.

The ECO (``flow/eco.tcl``) now runs in rounds, each in an OpenROAD session
of its own, until a round finds nothing to repair or three rounds have
run. A round extracts the block with every reserved M6 and M7 track
filled by a grounded wire (``flow/reserved_fill.tcl``), repairs slew and
capacitance with a 10% margin and setup and hold with 10 ps, legalizes
with every unchanged cell locked, clears the wires of the nets whose pins
or guides changed, and routes them with the clock trunk held as special
wiring. ``flow/extract.tcl`` then writes the final parasitics, empty and
filled.

Getting there took these runs on the trial route of ``build/v3`` (the
global route of commit ac0faa1, trunk routed alone):

=====================================================  =========================================
what was run                                           what happened
=====================================================  =========================================
rounds in one session, fanout in the stop test         signal 11 in ``sta::CheckFanouts`` from
                                                       ``sta::max_fanout_violation_count``; the
                                                       constraints set no fanout limit, and the
                                                       count is left out
one round, wires of nets with changed pins cleared      0 nets cleared: ``global_route
                                                       -end_incremental`` had already cleared the
                                                       wires of the nets it was told of, and gave
                                                       neighbours new guides while keeping their
                                                       wires; the router reported thousands of
                                                       "pin not visited" and stopped with
                                                       signal 11
one round, wires of nets with changed pins or guides    @@ECO_TRIAL@@
cleared
=====================================================  =========================================

Within one session the detailed router keeps its view of the design from
its first run: a second run does not see nets made special or obstructions
added in between (``TritonRoute::initDesign`` returns early). The trunk
passes and the ECO rounds therefore each run in a session of their own.
