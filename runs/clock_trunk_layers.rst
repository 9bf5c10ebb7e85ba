Clock trunk layers
==================

The product rules put the clock nets from the root to the last buffer
level on M6 and M7, apart from pin access, and the manufacturability check
counts as pin access only a wire or via below M6 that lies wholly within
1 um of a pin of its own net. The routed block of commit ac0faa1 failed it:

.. code-block:: text

   FAIL  clock trunk layers     ... 373 outside in 257 nets

Of the 373 shapes, 285 lay within 1.5 um of a pin and 15 more than 5 um
away. The trunk had been routed together with the logic, with global-route
guides on M6 and M7 only, and the detailed router left them where a lower
layer was cheaper: M5 jogs between two M6 tracks where the M7 track above
was a reserved one, M2 and M3 runs between neighbouring buffer inputs, and
detours round crowded pins.

Each attempt below routed the trunk alone on the global route of that
build (1,282 trunk nets, 8 threads) and was measured with
``scripts/check_manufacturing.tcl`` on the database holding the trunk
only. The logic was not routed in these runs.

==========================================================  ===================================
trunk routing                                               clock trunk layers
==========================================================  ===================================
with the logic (routed block of ac0faa1)                    373 shapes outside, 257 nets
alone, M2 to M7                                             300 shapes outside, 234 nets
alone, M6 and M7 only                                       router stopped: DRT-0255, no path
                                                            to many pins
alone, M2 to M5 obstructed outside 1 um windows              293 shapes outside, 232 nets
the same with the guides below M6 cut to the windows         293 shapes outside, 233 nets,
                                                            none over 5 um
alone, windows of 0.5 um and guides cut to them              router stopped: DRT-0218 and
                                                            DRT-0229 on the cut guides
alone, windows of 0.5 um                                     157 shapes outside, 118 nets
then the 118 nets again, only their own windows open         27 nets outside
==========================================================  ===================================

Routing alone helped little, because most of the remaining shapes joined
two trunk pins of one net that stand within about 2 um of each other (236
of the 293), which a wire on M2 or M3 does more cheaply than a climb to M6.
With windows of 1 um those pins' windows touched. Halving the windows
separates them, and a second pass that opens only the windows of the
stray nets keeps a net out of the windows of other trunk pins.

``flow/route.tcl`` now routes the trunk alone with 0.5 um windows, reroutes
the stray nets in up to two passes, holds the trunk as special wiring and
routes the logic round it. A second router run in one session, with nets
held as special wiring, crashed while it wrote its pin access points over
the stored ones (signal 11 in ``dbITerm::setAccessPoint``). The stored
points are cleared before each run since.
