SLVT upper clock tree
=====================

With the clock trunk confined to the middle track of each group of four,
the development build of 72be26b (record *Power grid ladders and trunk
keep-out*) measured 358.8 ps of core clock insertion and 80.3 ps of skew
at SS, against 350 ps and 80 ps. A clean build of 0f4ab5c, which adds the
leaf split, the drawn short trunk nets and the wider keep-out to that
flow, was run to see whether those changes alone bring the tree back. Its
trunk ended with no net below M6 beyond pin access, but its tree did not
come back.

.. code-block:: text

   Balance round 2: 1143 leaf groups from 300.1 to 360.0 ps, 0 early
   Registers: 10044 on core_clk, arrival 306.0 to 384.4 ps, mean 334.8 ps
   PASS  core clock skew        78.4 ps, limit 80 ps
   FAIL  core insertion delay   360.3 ps from the pin, limit 350 ps

(clock stage estimate, then ``scripts/clock_report.tcl`` on the route
stage's database with the extraction of the first ECO round, before any
repair.) The build ran on through the ECO, the threshold swap and
``make signoff``. ``make check-clock`` gave 357.4 ps of insertion and
71.6 ps of skew (361.9 and 71.3 ps filled), so the threshold swap's
faster drivers for the latest registers took 3 ps off. Its own
manufacturability check passed, with no trunk net below M6 beyond pin
access, and the sign-off command failed on ``rebuilt`` (views of release
1.0 committed) and on one routing marker:

.. code-block:: text

   SIGNOFF FAIL exact_match_table (not signed off): 27 passed; failed: routing, rebuilt
   fail rules/Corner_Spacing/M4: 1 in build/signoff/exact_match_table/routing/violations.txt:
     clknet_0_g_block[0].u_block.readback_clk_split7 and g_block[0].u_block.u_word_gate.gated_clk_split3 at 81.299 33.828 um

The marker lies between two trunk nets, the second routed in a later
trunk pass while the first was held (record *Trunk pass rerun*).

Cause and fix
-------------

The latest registers sit behind a clock gate and one more buffer, below
the trunk's buffers, and every clock buffer and gate was LVT. The leaf
balancing pads the early register groups to within 60 ps of the latest,
so the insertion follows the slowest branch. How much of the 18 ps since
release 1.0 the middle-track trunk adds was not traced. The fix works on
the cells' delay, which the layer and track rules leave free.

``flow/clock.tcl`` now swaps every clock gate, and every buffer that
drives another clock buffer or gate, to its SLVT twin right after the
tree is built, before the leaf groups are balanced. The last-level
buffers stay LVT, so that the threshold swap stage can still speed up the
clock of a late register group. The first run of the swap wrote the
clock database to a wrong path, because the swap's loop reused the name
of the script's output folder; commit 3b68e9f renamed the loop variable.

.. code-block:: text

   Swapped 506 clock gates and 757 upper clock tree buffers to SLVT
   Balance round 2: 1143 leaf groups from 251.3 to 310.9 ps, 0 early
   Balance buffers after the split: 175

Results
-------

Both builds are clean checkouts at 4 threads up to placement and 8 from
global routing on. The SLVT-tree build took its stages up to global
routing from a build of 3b68e9f and the rest from 2a46b42, whose changes
after 3b68e9f touch only the trunk passes (record *Trunk pass rerun*).
Clock figures are from ``scripts/clock_report.tcl`` on the route stage's
database with the first ECO round's extraction.

===========================================  ==============  ==============
figure                                       LVT tree        SLVT upper tree
===========================================  ==============  ==============
latest leaf group at the clock stage         360.0 ps        310.9 ps
balance buffers                              236             175
cells after the clock stage                  65,728          64,758
setup at the clock stage, SS                 -19.4 ps        -15.1 ps
core insertion, routed, empty                360.3 ps        302.1 ps
core insertion, routed, filled               not measured    306.1 ps
core skew, routed, empty                     78.4 ps         72.1 ps
core skew, routed, filled                    not measured    71.7 ps
setup before ECO round 1, filled, SS         -77.9 ps        -56.4 ps
hold before ECO round 1, FF                  -4.4 ps         -8.0 ps
===========================================  ==============  ==============

The 1,263 swapped cells add about 2% of the cells to the SLVT share.
