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

The flow now routes the trunk alone in four sessions
(``flow/route_trunk.tcl``): the whole trunk with 0.5 um windows, the
stray nets again with their own 0.5 um windows twice, and the last ones
with windows of 0.25 um. ``flow/route.tcl`` then holds the trunk as special
wiring and routes the logic round it, and the ECO holds it the same way.

===================================  ===============================
pass (clean build, commit bbe2c7d)   trunk nets below M6 beyond pin
                                     access
===================================  ===============================
trunk alone, 0.5 um windows          119
second pass, own windows             27
third pass, own windows              14
fourth pass, 0.25 um windows         2
after the logic route and the ECO    2 (``make check-manufacturing``)
===================================  ===============================

.. code-block:: text

   FAIL  clock trunk layers     21158 shapes below M6, 21156 of them pin access,
         2 outside in 2 nets (g_block\[2\].u_block.u_compare.compare_clk (1),
         g_block\[1\].u_block.g_segment_delay\[1\].delay_clk_split1 (1))
   PASS  padding                43977 padded cells, 0 without a free site beside them
   PASS  reserved tracks        61102 M6 and M7 shapes, 0 on a reserved track

Each of the two is an M2 wire of about 1.2 um from a clock gate's GCLK pin
to the input of the buffer beside it, 1.04 and 1.13 um from the nearer
pin. The two pins stand about 1.1 um apart, and the router joined them on
M2 across the obstruction between their windows, which it treats as a
cost near a pin rather than a wall. The item stays open with this figure.

Problems met on the way, each mended in the flow:

* The router keeps its view of the design from its first run in a session
  (``TritonRoute::initDesign`` returns early): a second pass in the same
  session routed held nets and did not see the new obstructions, and left
  113 stray nets where a fresh session left 27. Every pass runs in a
  session of its own.
* The router writes the special shapes of a held net back as a wire of
  that net. The held net's own wire, detached before the run, is attached
  again in place of that copy.
* A router run on a database with stored pin access points, with some nets
  held as special wiring, crashed while it wrote its points over the
  stored ones (signal 11 in ``dbITerm::setAccessPoint``). The stored
  points are cleared before each run.
* Restoring the guides of the nets set aside in reverse order made the
  router reject them (DRT-0218, guide not connected). They are made again
  in the order that the block lists them.
