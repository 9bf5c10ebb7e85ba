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
one round, wires of nets with changed pins or guides    the router stopped on DRT-1231 (a flop's
                                                       pin without access point); cells
                                                       beside each changed cell now count as
                                                       changed, and a round that still stops
                                                       is routed again with that pin's net
                                                       cleared, which the clean build needed
                                                       once
cleared
=====================================================  =========================================

Within one session the detailed router keeps its view of the design from
its first run: a second run does not see nets made special or obstructions
added in between (``TritonRoute::initDesign`` returns early). The trunk
passes and the ECO rounds therefore each run in a session of their own.

On the clean build (record *Sign-off of the closed block*) the two rounds
read, with the reserved tracks filled and scan enable held low:

.. code-block:: text

   Before round 1, reserved tracks filled: slow corner setup (scan enable low) WNS -100.1 ps, TNS -1392.7 ps, fast corner hold WNS -1.5 ps, 41 slew or capacitance misses
   ECO round 1: 9465 cells new, resized, moved or beside them, 356 wires cleared by the global route, 12741 more cleared
   Before round 2, reserved tracks filled: slow corner setup (scan enable low) WNS -17.4 ps, TNS -117.9 ps, fast corner hold WNS -9.5 ps, 9 slew or capacitance misses
   ECO round 2: 2661 cells new, resized, moved or beside them, 67 wires cleared by the global route, 4186 more cleared
   eco round 2: the router found no access point on g_block\[3\].u_block.segment\[41\]$_SDFF_PP0_/SI, routing again

Holding scan enable low was a mistake: sign-off times the functional mode
with it free, and the paths from it to the management domain were left at
-29.0 ps (empty) and -51.9 ps (filled). Commit 41b33f8 repairs with it
free again; that version of the ECO has not been run end to end. The slew
misses are gone: the worst slew at SS is 314.4 ps against 320 ps.
