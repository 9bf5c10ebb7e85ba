Sign-off and release 1.0 of the repaired block
==============================================

Build
-----

The layout was built from a clean checkout with an empty build folder at
4 threads up to placement and 8 from global routing on. The run began as
``make signoff SIGNOFF_FLAGS=--record`` at commit 0c01140 (record *Scan
enable tree*, section "Clean build of 0c01140"), whose sign-off found one
pin over the slew limit. Commit 7d2e902 added an ECO round after the last
router pass. Its build took the synthesis, floorplan, placement, clock
and routing stages of the 0c01140 build (copied with their content stamps
into a clean checkout of 7d2e902; none of their inputs had changed) and
ran the ECO, the last router pass, the new round, the GDS and the
hand-off views. ``make handoff-refresh`` then copied the views into
``handoff/`` (commit 4648b92), and ``make signoff SIGNOFF_FLAGS=--record``
ran the sign-off command, the closing timing, the filled-track timing, the
hand-off checks and the project's own checks on that build. The pending
list of commit 07200bd was in place for the release run.

The whole ``make signoff`` of commit 0c01140 took 3 h 03 min from the
empty build folder to its last check (11:15 to 14:18 UTC on the build
machine). For 7d2e902 the stages after routing took 89 minutes and the
sign-off part of ``make signoff`` 24 minutes, other runs sharing the
machine meanwhile.

Stage times:

=======================================  ==========
stage                                    time
=======================================  ==========
synthesis, floorplan, placement          597 s
clock trees                              598 s
global route                             969 s
trunk alone, four passes                 977 s
detailed route round the trunk           1,779 s
ECO rounds 1 and 2                       3,251 s
last router pass                         603 s
ECO round 3                              871 s
extraction, GDS                          136 s
hand-off views                           about 9 min
=======================================  ==========

ECO and last router pass:

.. code-block:: text

   Before round 1, reserved tracks filled: slow corner setup WNS -100.1 ps, TNS -8120.4 ps, fast corner hold WNS -1.5 ps, 41 slew or capacitance misses
   scan_enable: 79 mgmt_clk pins of scan_enable moved to scan_enable_mgmt_buffer, 16 buffers left without loads removed
   scan_enable: 2 single-load buffers of scan_enable removed, 394 of 589 buffers resized, each with under 40 ps of setup slack
   ECO round 1: 26385 cells new, resized, moved or beside them, 796 wires cleared by the global route, 31383 more cleared
   Before round 2, reserved tracks filled: slow corner setup WNS -24.9 ps, TNS -275.3 ps, fast corner hold WNS -11.6 ps, 3 slew or capacitance misses
   final route: before, 2 trunk nets below M6 beyond pin access
   final route: after, 4 trunk nets below M6 beyond pin access
   Before round 3, reserved tracks filled: slow corner setup WNS -9.2 ps, TNS -69.1 ps, fast corner hold WNS 9.7 ps, 3 slew or capacitance misses
   ECO round 3: 1003 cells new, resized, moved or beside them, 24 wires cleared by the global route, 1529 more cleared

Round 3 routed with 0 router markers at its end.

Timing
------

Setup and hold slack in ps. Empty tracks: the sign-off command's whole
run. Filled tracks: ``make filled-timing``, the sign-off command's
``--only timing`` run on the filled copy. ``make closing-timing`` gave the
same figures to 0.1 ps in every mode and corner, so the flow's last timing
report predicts the sign-off figure with no difference at SS, TT or FF.

=====  ======  ===============  ===============
mode   corner  empty tracks     filled tracks
               setup / hold     setup / hold
=====  ======  ===============  ===============
func   SS      +17.3 / +20.8    -11.8 / +22.5
func   TT      +127.0 / +14.0   +107.3 / +15.7
func   FF      +183.4 / +6.6    +165.4 / +3.2
shift  SS      +501.7 / +22.8   +464.0 / +22.5
shift  TT      +622.8 / +14.0   +596.5 / +15.7
shift  FF      +689.0 / +6.6    +669.4 / +3.2
=====  ======  ===============  ===============

The filled copy misses setup at SS in the functional mode on 12
endpoints (50.4 ps in all), worst ``u_core_reset.stage1`` to the ENA of
``u_key_input.g_stage[2].g_column[2]``'s key gate, and the SE pins of the
clock gates at the east end from ``scan_enable``. The ECO round 3 had
judged these at -9.1 ps on its own view and found no move; routing its
changes cost 2.7 ps more.

Electrical
----------

One pin is over the slew limit at SS in both modes: ``_61982_/B`` at
336.2 ps against 320 ps, on net ``_27193_``, an AND3x1 (RVT) driving
20.4 fF over about 42 um in the way pick. The same pin read 336.2 ps in
the 0c01140 build, so the ECO round after the last router pass left the
net as it was, although it counted 3 slew or capacitance misses on its
filled extraction before its repair. Why its repair passed over the net
was not found. The filled copy has three pins over the limit, worst the
same pin at 341.1 ps.

A probe on the final database with its empty extraction, in a session of
its own, gave the driver ``_61981_`` the SLVT AND3x1, which has the same
footprint and pins, so no wire changes: no pin was left over the slew
limit at SS, and the path through the pin gained setup slack (+79.0 to
+157.6 ps). Hold through it and the filled extraction were not looked at.
The flow has no stage for such a swap yet; it is the next step for the
slew row.

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record (pending list of 4648b92):
   SIGNOFF FAIL exact_match_table (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record
   signoff run signoff/exact_match_table.toml --release --out build/signoff/release (pending list of 07200bd):
   SIGNOFF FAIL exact_match_table (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

The release run took 1,455 s at ``-j 6``. Its figures equal those of the
``--record`` run in ``runs/signoff.csv`` (setup +17.3 ps, hold +6.6 ps,
87.2 mW, 48,975 synthesized cells). Release 1.0 is commit 07200bd with the
pending rows listed; it is not a sign-off pass.

Own checks on the same build
----------------------------

* ``make check-clock``: core clock skew 72.2 ps (limit 80), insertion
  346.7 ps from the pin (limit 350), 10,044 registers arriving 298.1 to
  370.3 ps; the fault case fails as it should.
* ``make sram-clock-report``: SRAM clocks from 63.5 ps before to 15.9 ps
  after the mean register arrival.
* ``make check-manufacturing``: trunk 21,167 shapes below M6, 21,152 of
  them pin access, 15 beyond it in 4 nets (``clknet_5_12__leaf_core_clk``
  2, ``g_block[2].u_block.u_compare.compare_clk`` 1,
  ``g_block[1].u_block.g_segment_delay[1].delay_clk_split1`` 1,
  ``clknet_0_u_key_input.g_mask[6].mask_clk_split1`` 11); padding 43,977
  cells clean; 65,890 M6 and M7 shapes, none on a reserved track. The
  fault target's clock case proves nothing while the trunk is not clean.
* ``make check-cells``: 1,955 SLVT cells of 61,575 (3.17%).
* ``make scan-shift-routed``: 8 chains (seven of 1,434 or 1,435 flops and
  one of 79), every chain shifts.
* ``make check-abstract`` and ``make check-timing-model``: pass, each with
  its fault cases failing.

Hand-off views
--------------

``make handoff-manifest`` on the same build (size in bytes, SHA-256):

.. code-block:: text

   exact_match_table.gds 134857778 92afc35cf36f14730a817c3220bb50cf8248d9b6b7a2e5fb4a2d92f4a69f5e51
   exact_match_table.lef 237181 6f204aba961e6a792ff6b37eefb89a44eb05c261553db7c583842560b87af85b
   exact_match_table.v 7822167 bb1986bc9814df9e1a617b53bcefaf2915e47e17abd6479469edd57c86300b7d
   exact_match_table.spef 122816709 44300877426af19efcdc84f2a88a23ce27151bcbab99876a73714bfe3e2b4a01
   exact_match_table_filled.spef 121146788 bfac680d8ffec5928c190bd07670f70c72c0771f91cb322230a6094670305a13
   exact_match_table_slow.lib 438683 bc5f9422506fcf5b3bcb65aa833940000be21cd9a74cf06afbfe159965d226d6
   exact_match_table_typical.lib 438229 0eed4ed2dc7d1cabc8ce612f5d991568ec7fdc82ab06840e5440e9dfe48d3657
   exact_match_table_fast.lib 437511 db150c83719c8f8e89e707f1f542f4457823efcb52cc2cd3d924fa5dfafcbb25
   exact_match_table_slow_filled.lib 438870 d1b7b0af6a401dbabe6f24c0f2ffdaf5157bc31ffabd81f8509b265c34528d09
   exact_match_table_typical_filled.lib 438539 ab361eab69e2357a2ead3f08b3d0f7bef5fe62435572811b11dbd724f253facf
   exact_match_table_fast_filled.lib 438069 9eb39735ca0aafb3a17ffc103f58adda07148f78e7e2656674c0690a6185089a
   func.sdc 328962 a55a8465cae17244c78f1729449867629f5c5e72ac0b315f14dfdefd38053d7a
   shift.sdc 327185 79e2a5fed94431e3fd8020ccb1867b25c49e7baa88519c88bd00e402552b9c85

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 7d2e902 with an empty HOME, at 4
threads: 15 passed, 0 failed in 863 s.
