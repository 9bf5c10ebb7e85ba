Sign-off of the threshold-swapped block
=======================================

Build
-----

A clean checkout of commit 011e9fd with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` at 4 threads up to placement and 8
from global routing on. While its ECO rounds ran, the checkout was brought
to commit fe7eb33, which changes only the threshold swap stage's two
scripts (``flow/threshold_swap.tcl``, ``flow/threshold_swap.sh``), the
documents and the committed hand-off views; the make files and every
input of the stages before the swap are the same, and the stage read the
scripts of fe7eb33 when it ran. The views in ``handoff/`` of fe7eb33 had
been built by ``make handoff`` from the same routed block in an earlier
build (see below), so the sign-off run's ``rebuilt`` check compares them
with the views that this build made.

The synthesis netlist and the placed, clocked, globally routed, trunk,
detailed-routed, ECO round 1 and repaired databases of this build are
byte for byte those of the 7d2e902 build (record *Sign-off and release
1.0 of the repaired block*), compared by SHA-256, since every stage runs
at a fixed thread count.

``make signoff`` started at 17:22 UTC on the build machine; the swap stage
ended at 20:20, the sign-off command started at 20:36 and ended at 20:53,
and the whole ``make signoff`` took 12,728 s (3 h 32 min). Other runs shared the machine meanwhile (an earlier build
at 4 threads and CI).

Stage times:

=======================================  ==========
stage                                    time
=======================================  ==========
synthesis, floorplan, placement          651 s
clock trees                              543 s
global route                             927 s
trunk alone, four passes                 926 s
detailed route round the trunk           2,163 s
ECO rounds 1 and 2                       3,294 s
last router pass                         782 s
ECO round 3                              1,017 s
extraction of the routed block           121 s
threshold swap                           338 s
extraction of the swapped block          135 s
GDS                                      19 s
hand-off views                           about 12 min
=======================================  ==========

ECO and last router pass, as in the 7d2e902 build:

.. code-block:: text

   Before round 1, reserved tracks filled: slow corner setup WNS -100.1 ps, TNS -8120.4 ps, fast corner hold WNS -1.5 ps, 41 slew or capacitance misses
   ECO round 1: 26385 cells new, resized, moved or beside them, 796 wires cleared by the global route, 31383 more cleared
   Before round 2, reserved tracks filled: slow corner setup WNS -24.9 ps, TNS -275.3 ps, fast corner hold WNS -11.6 ps, 3 slew or capacitance misses
   ECO round 2: 2562 cells new, resized, moved or beside them, 69 wires cleared by the global route, 3898 more cleared
   final route: before, 2 trunk nets below M6 beyond pin access
   final route: after, 4 trunk nets below M6 beyond pin access
   Before round 3, reserved tracks filled: slow corner setup WNS -9.2 ps, TNS -69.1 ps, fast corner hold WNS 9.7 ps, 3 slew or capacitance misses
   ECO round 3: 1003 cells new, resized, moved or beside them, 24 wires cleared by the global route, 1529 more cleared

Threshold swap
--------------

``build/eco/threshold_swap.log`` (stage summary lines; each pick or check
is an OpenROAD session of its own):

.. code-block:: text

   Threshold swap, pass 1, 320-10 ps slew limit, filled tracks func slow: setup WNS -11.8 ps, TNS -50.4 ps, hold WNS 22.5 ps, 12 slew or capacitance misses
   Threshold swap, pass 2, 320-10 ps slew limit, filled tracks func slow: setup WNS -3.6 ps, TNS -6.2 ps, hold WNS 22.5 ps, 1 slew or capacitance misses
   Threshold swap, pass 3, 320-10 ps slew limit, filled tracks func slow: setup WNS 3.9 ps, TNS 0.0 ps, hold WNS 22.5 ps, 1 slew or capacitance misses
   Threshold swap: clock pass 1, 10044 registers, mean arrival 339.4 ps, latest +51.2 ps, window 45 ps
   Threshold swap: clock pass 2, 10044 registers, mean arrival 339.4 ps, latest +48.0 ps, window 45 ps
   Threshold swap: clock pass 3, 10044 registers, mean arrival 339.4 ps, latest +44.9 ps, window 45 ps
   Threshold swap, pass 1, 320-10 ps slew limit, empty tracks func slow: setup WNS 19.1 ps, TNS 0.0 ps, hold WNS 20.7 ps, 0 slew or capacitance misses
   Threshold swap: clock pass 1, 10044 registers, mean arrival 324.8 ps, latest +39.3 ps, window 45 ps
   Threshold swap, after the hold check, empty tracks func fast: setup WNS 185.4 ps, TNS 0.0 ps, hold WNS 6.8 ps, 0 slew or capacitance misses
   Threshold swap, after the hold check, filled tracks func fast: setup WNS 167.1 ps, TNS 0.0 ps, hold WNS 3.2 ps, 0 slew or capacitance misses
   Threshold swap, after the hold check, empty tracks shift fast: setup WNS 689.3 ps, TNS 0.0 ps, hold WNS 6.8 ps, 0 slew or capacitance misses
   Threshold swap, after the hold check, filled tracks shift fast: setup WNS 669.5 ps, TNS 0.0 ps, hold WNS 3.2 ps, 0 slew or capacitance misses
   threshold swap: 51 cells swapped, listed in build/eco/swap/swaps.txt

51 cells were swapped to SLVT and none swapped back: 28 logic cells and
buffers (the slew drivers, the core reset fanout tree to the key gates,
the way pick's path to ``result_action[5]``), 2 registers
(``g_block[1]...delay_segment[35]`` for the slew on its output net, and
``g_block[3].u_block.u_compare.version[2]`` on that path), 8 ICGx2 clock
gates at the ends of the scan enable gating checks (``g_block[7]``'s
segment delay and word gates, ``g_block[6]``'s readback gate) and 13
clock buffers above the latest registers (the write port's
``port_clk`` branches, ``g_block[6]``'s word gate branch and the write
unit's segment branches). The list is the same, byte for byte, as that of
the same stage on the 7d2e902 build. The flow's last pick pass reads
+3.9 ps at SS filled before the clock drivers were swapped; the swapped
clock drivers move the mean arrival that the port budgets count from, and
the final figure is +3.3 ps (``make closing-timing`` and sign-off).

Timing
------

Setup and hold slack in ps. Empty tracks: the sign-off command's whole
run. Filled tracks: ``make filled-timing``, the sign-off command's
``--only timing`` run on the filled copy. ``make closing-timing`` gave the
same figures to 0.1 ps in every mode and corner on both copies, so the
flow's last timing report predicts the sign-off figure with no difference
at SS, TT or FF.

=====  ======  ===============  ===============
mode   corner  empty tracks     filled tracks
               setup / hold     setup / hold
=====  ======  ===============  ===============
func   SS      +19.1 / +20.7    +3.3 / +21.7
func   TT      +129.6 / +13.8   +107.9 / +14.2
func   FF      +185.4 / +6.8    +167.1 / +3.2
shift  SS      +501.8 / +22.7   +463.4 / +21.7
shift  TT      +622.6 / +14.0   +595.1 / +14.2
shift  FF      +689.3 / +6.8    +669.5 / +3.2
=====  ======  ===============  ===============

Registers on port paths against the mean clock arrival (sign-off
``clocks``, limit 5% of the period, 47.6 ps): 35.7 ps empty, 41.1 ps
filled. Clock skew in the sign-off figures 59.2 ps empty, 66.1 ps filled.

Electrical: no pin over a slew, capacitance or fanout limit at any corner,
empty or filled.

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record:
   SIGNOFF PASS exact_match_table: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make filled-timing (signoff run signoff/exact_match_table_filled.toml --only timing):
   SIGNOFF PARTIAL exact_match_table_filled (not signed off): 8 passed; not run: lock, design, bench, ...

``rebuilt`` passed: the nine committed text views equal the views that
this build made. ``runs/signoff.csv`` holds the figures of the
``--record`` run: setup +19.1 ps, hold +6.8 ps, 87.2 mW, 48,975
synthesized cells, 645,100 um of wire. ``make signoff`` itself ended with
exit status 1, because the project's own ``make checks`` failed on the
clock trunk rule (below) and on ``scan-shift-routed``, whose clock gate
models lacked the SLVT ICGx2; with that model added (commit dc80bd1),
``make scan-shift-routed`` on the same build passed.

With the checkout brought to commit d0d1bc3, which adds this build's
``runs/signoff.csv``, the documents and the SLVT clock gate's simulation
model:

.. code-block:: text

   signoff run signoff/exact_match_table.toml --release -j 6 --out build/signoff/release:
   SIGNOFF PASS exact_match_table: 30 passed; not applicable: frozen, antenna, levels, faults

The release run took 1,026 s; its ``record`` check passed, so its figures
equal those of the ``--record`` run. Release 1.0 is commit d0d1bc3.

Own checks on the same build
----------------------------

* ``make check-clock``: core clock skew 66.0 ps (limit 80), insertion
  340.5 ps from the pin (limit 350); the fault case fails as it should.
* ``make sram-clock-report`` (filled tracks): SRAM clocks from 63.3 ps
  before to 16.0 ps after the mean register arrival; every SRAM keeps at
  least 18.5 ps of setup into it, 15.7 ps out of it and 9.8 ps of hold.
* ``make check-manufacturing``: trunk 21,167 shapes below M6, 21,152 of
  them pin access, 15 beyond it in 4 nets (``clknet_5_12__leaf_core_clk``
  2, ``g_block[2].u_block.u_compare.compare_clk`` 1,
  ``g_block[1].u_block.g_segment_delay[1].delay_clk_split1`` 1,
  ``clknet_0_u_key_input.g_mask[6].mask_clk_split1`` 11), unchanged by the
  swap; padding 43,977 cells clean; 65,890 M6 and M7 shapes, none on a
  reserved track. The fault target's clock case proves nothing while the
  trunk is not clean.
* ``make check-cells``: 2,006 SLVT cells of 61,575 (3.26%).
* ``make scan-shift-routed`` (commit dc80bd1, on this build): 8 chains
  (seven of 1,434 or 1,435 flops and one of 79), no mismatch; both fault
  copies fail.
* ``make check-abstract`` and ``make check-timing-model``: pass, each with
  its fault cases failing; the output tables of the models came out 0.8
  to 2.8 ps earlier than the block at 5 fF.
* ``make closing-timing``: equal to the sign-off figures above to 0.1 ps.

Hand-off views
--------------

``make handoff-manifest`` on the same build (size in bytes, SHA-256):

.. code-block:: text

   exact_match_table.gds 134886818 685a1bebbef95119eac5a88b43aebbbb47b4ca3136c29e913d1dbf46bed200ff
   exact_match_table.lef 237181 6f204aba961e6a792ff6b37eefb89a44eb05c261553db7c583842560b87af85b
   exact_match_table.v 7822218 fba135899aea3cce256d6ccd92fcd9b598d62c2c5cfd753274b430f7f2fb164e
   exact_match_table.spef 122816860 2f7cbbb937cf1e5d0fb7ff46fd91a2a76699e450bc7c8821cc789db834b0e481
   exact_match_table_filled.spef 121146939 2b93c44ccac9d86700ab063ea9f7de46d1f85ee02ae4f9fb106e408f75cec92e
   exact_match_table_slow.lib 438657 c77d68a08dccd874f9ef19e7a98ce8115a75b29f223ffcc0d91e6507e4c0cbe1
   exact_match_table_typical.lib 438207 bceff7c996bd985f6d3f540c6eee3db7179d9c93d5dde14b227cf620841b8997
   exact_match_table_fast.lib 437503 5842d74812d20d6f5194570bc88b96bda61a21a50cb42d7f21a5c0e676e71844
   exact_match_table_slow_filled.lib 438849 5ee8da57723a21c842043d687392f8e4a14bc45c08e97aa31f695ad05b9f8a91
   exact_match_table_typical_filled.lib 438530 3d70a5cf05752162daedf41b15846b36c5fdab942e9cbe0a788d3637b586c3e4
   exact_match_table_fast_filled.lib 438062 f3bd1d36c0d47c13dc61e5cef8a675b130471318b1ebb58335b673b065c8b909
   func.sdc 333830 d78d75901060b402e594d12f9285958d04c12c3b5203265cd5ca586ef30e4d67
   shift.sdc 327185 79e2a5fed94431e3fd8020ccb1867b25c49e7baa88519c88bd00e402552b9c85

The abstract and the shift SDC are the same as those of the 7d2e902
build; the swap changed the netlist (masters), the GDS (threshold
layers), the models and the functional SDC's reference pin.
