Clock leaf split
================

The clock picture of release 1.0 showed leaf wires from the last buffer
level running tens of microns, some of them across an SRAM. Such a leaf
meets the trunk rule only because its driver happens to be the last
buffer, and its far sinks arrive late. ``make clock-leaf-report``
(``scripts/clock_leaf_report.tcl``) now lists every leaf net of both
clocks with its sinks, span, half-perimeter, routed length and layers,
and fails when a leaf net has sinks on both sides of an SRAM or crosses
one by more than the pin-access distance.

Cause and fix
-------------

The tree builder clusters the sinks of the core tree by count, and on
this floorplan its clusters reach across the macro columns. The tree
builder's ``-sink_clustering_max_diameter`` was tried at 20 and 30 um. It
made 46 to 126 clusters of the core tree's sinks against 262 when left to
choose, and the leaves grew wider, so it was not kept.

``flow/clock.tcl`` now splits each last-level buffer whose sinks spread
over more than 20 um, or lie on both sides of an SRAM, into one copy for
each group of nearby sinks. A group is cut at the SRAM between its sinks,
or else at the widest gap along its longer side, and each copy sits at
the centre of its group and shares the original's input. A buffer with
one group that sits away from it is moved beside it. The leaf groups are
balanced again afterwards.

.. code-block:: text

   Split 35 leaf buffers wider than 20.0 um or across an SRAM, adding 37 copies
   Moved 5 leaf buffers beside their sinks
   Balance round 1: 1143 leaf groups from 297.4 to 360.0 ps, 9 early
   Balance round 2: 1143 leaf groups from 300.1 to 360.0 ps, 0 early

Results
-------

Half-perimeter of the leaf nets at the clock stage. Before: the clock
stage run on the placement of the development build of 72be26b without
the split. After: the clock stage of a clean build of 0f4ab5c (the same
split is in every later commit).

==========================  ============  ============
leaf nets                   before        after
==========================  ============  ============
under 10 um                 828           887
10 to 20 um                 383           396
20 to 40 um                 56            34
40 to 80 um                 13            0
across an SRAM              24            0
longest (half-perimeter)    40 to 80 um   29.4 um
==========================  ============  ============

On the same placement the clock stage's estimate of core clock skew went
from 64.0 to 61.6 ps and insertion from 335.6 to 336.4 ps, and setup
after the clock stage's repair was -19.4 ps (TNS -459 ps) with the split.
