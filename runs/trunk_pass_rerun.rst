Trunk pass rerun
================

The first build with the SLVT upper clock tree (commit 3b68e9f) ended its
four trunk passes with 13 nets below M6 beyond pin access. Its last pass,
with quarter-size pin windows and every free track open, routed all 13
but left one violation:

.. code-block:: text

   violation type: Short
       srcs: net:VDD net:clknet_0_u_key_input.g_mask\[11\].mask_clk
       bbox = (153.8880, 93.0130) - (153.9120, 93.0990) on Layer M5
   route: trunk pass 3 left 1 violations, the trunk of pass 2 is kept

A pass with a violation was dropped whole, so one net's short cost the
other twelve their clean wires. The clean build of 0f4ab5c, on a slightly
different tree, had routed its 8 remaining nets in the same pass without
a violation. The 3b68e9f build was stopped during its logic routing.

Fix
---

``flow/trunk_pass.sh`` runs each pass, and a pass with a violation now
writes the stray nets named in the router's report next to its output.
The pass then runs once more in a session of its own with those nets
held on their wires of the pass before. A fifth pass routes what is left
with every free track open and half-size windows again, since a pin
under an M5 supply strap has no legal way up inside a quarter-size
window. A second run with a violation still drops the pass whole, and
pass 0 still stops the flow on a violation.

.. code-block:: text

   route: 1 stray nets with a violation: {clknet_0_u_key_input.g_mask\[11\].mask_clk}
   trunk_pass: pass 3 again without 1 nets
   route: trunk pass 3 again, 1 nets kept from pass 2
   route: after trunk pass 3, 1 nets below M6 beyond pin access
   route: trunk pass 4, 1 nets below M6 beyond pin access
   route: trunk on M6 and M7, 7172.3 um on middle tracks, 118.9 um beside a reserved track
   route: after trunk pass 4, 0 nets below M6 beyond pin access

Results
-------

Build of 2a46b42 from the global route of the 3b68e9f build (same inputs
up to that stage), 8 threads.

=====================================  =============  =============
nets below M6 beyond pin access        3b68e9f        2a46b42
=====================================  =============  =============
after pass 0 (44 short nets drawn)     85             85
after pass 1                           19             19
after pass 2                           13             13
after pass 3                           13 (dropped)   1 (rerun)
after pass 4                           --             0
trunk beside a reserved track          0 um           118.9 um
=====================================  =============  =============

The rerun writes its router report over the first run's. The report
lines above come from the 3b68e9f build, where the pass was not run
again. The wires of the last two
passes may use the tracks beside reserved ones, which 118.9 um of the
7,291 um of trunk on M6 and M7 now do.

Keep-out in the later passes
----------------------------

The build of 2a46b42 ran on to ``make signoff``. Its trunk passed the
manufacturability check, and the sign-off routing check found one marker,
the same one as on the LVT-tree build of 0f4ab5c:

.. code-block:: text

   fail rules/Corner_Spacing/M4: 1: clknet_0_g_block[0].u_block.readback_clk_split7
     and g_block[0].u_block.u_word_gate.gated_clk_split3 at 81.299 33.828 um

Both nets are trunk nets. ``gated_clk_split3`` is one of the short nets
that ``trunk_stubs.tcl`` finds no clear M6 track for, so it strays in pass
0 and is routed again in pass 1 while the other net is held. Its M4 patch
(81.213 to 81.240, 33.840 to 33.864 um) and the held net's M4 patch
(81.357 to 81.384, 33.792 to 33.816 um) stand 117 nm apart along the
track and on the next track, which the router does not judge against held
wiring. Commit f7fe88a gives the held trunk in passes 1 to 4 the same
keep-out that the logic sees in the route stage and the ECO. On its build
the two patches stand on tracks 120 nm apart, and the sign-off routing
check found no marker (record *Development builds for release 1.1*).
