Placement regions for the middle cuts
=====================================

The trial placement left the west region and the east column thin and
crowded the two middle columns, so the cut between columns 1 and 2 used
64.5% of its free M4 and M6 tracks against the aim of 60%. This run tried
to hold the logic of each block in its own column with placement regions,
on the flow of commit 247a844 with a changed ``flow/place.tcl``, in a
build folder of its own. The change was not kept.

Synthesis is flat, so only registers keep their block's name. The script
made regions for the west region, each logic column and the north band,
put every register in the region of its block, and put each other cell in
the region of its nearest register by a search over nets of 32 pins or
fewer. The regions were removed after global placement, before repair.

OpenROAD's global placer treats every region that has a group as blocked
to all other cells, whatever its type (inclusive, exclusive or
suggested), and ignores a region without a group. So the registers alone
could not be fenced while their logic stayed free. With every cell
assigned, placement converged, but the assignment was fixed before
placement and the placer kept none of its buffers:

.. code-block:: text

   After design repair: setup WNS -1172.6 ps at the slow corner
   (trial placement: -40.3 ps)
   timing repair stopped by hand at about -455 ps, 12,996 violating endpoints

The worst endpoints (``u_way_select.result_action``,
``g_block[7].u_block.readback_word``) point at logic put on the wrong side
of a region edge. The run was stopped before its cut table. The next
attempt keeps the regions only for the first, wire-length-driven pass and
starts the timing-driven pass from that result without them.

=============================  =================  ======================
figure                         trial placement    regions (stopped)
=============================  =================  ======================
WNS after design repair        -40.3 ps           -1172.6 ps
WNS after setup repair         0.0 ps             not reached
cut between columns 1 and 2    64.5%              not reached
=============================  =================  ======================
