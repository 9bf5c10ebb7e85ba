Clock tree and global route trial
=================================

This trial ran the new clock-tree and routing stages (``flow/clock.tcl``,
``flow/route.tcl``) on a copy of an earlier placed database, one without
scan flops, in a build folder of its own, at 4 threads. Its figures show
the stages working and what they still miss. They are not the block's
results, because the placement has changed since.

The tree builder took the SRAM clock pins off the tree and each SRAM was
then hung on a copy of a nearby tree buffer, chosen to clock it about
40 ps ahead of the mean register arrival. Skew and insertion delay at SS
come from ``scripts/clock_report.tcl``:

=====================================  ==========  ============  ==============
tree                                   skew (ps)   insertion     SRAM clocks
                                                   (ps)          against mean
=====================================  ==========  ============  ==============
with dummy loads                       139.3       397.5         -62 to +21 ps
without dummy loads (script as kept)   129.9       394.4         -43 to +43 ps
target                                 80          350
=====================================  ==========  ============  ==============

Within each clock gate's group the spread is at most 16 ps. The miss comes
from the 105 clock gates, which the tree builder balances as macro sinks
by adding delay buffers in front of them in steps of 25 to 45 ps. Shared
chains of those buffers leave some gates 50 to 70 ps late, and the
ungated tree across the strip spreads from 315 to 398 ps. Removing the
19 delay buffers whose registers were all late gave 118.7 ps and
378.7 ps in a side run; that step is not in the script yet.

.. code-block:: text

   clock stage:   Slow corner setup: WNS -23.3 ps, TNS -2925.2 ps
                  Fast corner hold: WNS 3.6 ps, TNS 0.0 ps
                  Cells after repair: 67976

Hold repair added 11,019 buffers, 770 of them on SRAM write-data pins,
most of them because of the skew. After global route the script as kept
gave setup -17.0 ps (TNS -55 ps) at SS and hold +4.0 ps at FF, with no
overflow once the layer derating was lowered from 0.25 to 0.10. With
0.25 the router still overflowed after 29 of 50 rounds, over the middle
macro pair. Detailed routing of the trial was still running when this
record was written, so there is no DRC count or routed timing here.

Not yet shown: the clock-report fault case fails on the spoiled tree,
but the tree as built fails the same item, so the check has not yet been
seen to tell a good tree from a bad one.
