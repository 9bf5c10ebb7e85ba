Run of record for release 1.1
=============================

Build
-----

A clean clone of commit 234a589, placed beside the project folder and
with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``
once, at 4 threads up to placement and 8 from global routing on, with an
empty HOME. No stage was run or resumed by hand and the checkout did not
change during the run. ``make signoff`` started at 06:51:37 UTC and ended
at 09:57:50 UTC (11,173 s, 3 h 6 min); no other build or CI run shared the
machine.

The flow of 234a589 was last changed in 73769c6. Every database of this
build equals, by SHA-256, the one of the same name in the development
build of the run record *Clock trunk through clock gates*: the synthesis
netlist, the floorplan, placed, clocked and globally routed databases,
the five trunk passes, the routed database, each ECO round's cleared and
repaired database and the final database. The hand-off views equal that
build's views byte for byte, except the GDS and the two SPEF files, which
differ only in their date fields (the SPEF ``*DATE`` line; in the GDS the
BGNLIB record and the 141 BGNSTR records, compared record by record).
The pictures in ``doc/images/`` drawn again from this build
(``make picture clock-picture``) are the committed files byte for byte.

Stage times (``make signoff`` log):

=======================================  ==========
stage                                    time
=======================================  ==========
synthesis, floorplan, placement          659 s
clock trees                              435 s
global route                             547 s
trunk alone, five passes                 1,406 s
detailed route round the trunk           1,339 s
ECO rounds 1 to 4                        4,784 s
extraction, threshold swap, extraction   379 s
GDS                                      12 s
hand-off views, sign-off, own checks     about 27 min
=======================================  ==========

ECO rounds
----------

.. code-block:: text

   Before round 1, reserved tracks filled: slow corner setup WNS -58.9 ps, TNS -635.7 ps, fast corner hold WNS -8.5 ps, 38 slew or capacitance misses
   ECO round 1: 13918 cells new, resized, moved or beside them, 556 wires cleared by the global route, 17660 more cleared
   Before round 2, reserved tracks filled: slow corner setup WNS -90.8 ps, TNS -41238.8 ps, fast corner hold WNS 6.7 ps, 3 slew or capacitance misses
   ECO round 2: 13981 cells new, resized, moved or beside them, 312 wires cleared by the global route, 18125 more cleared
   Before round 3, reserved tracks filled: slow corner setup WNS 10.8 ps, TNS 0.0 ps, fast corner hold WNS 8.8 ps, 5 slew or capacitance misses
   ECO round 3: 1239 cells new, resized, moved or beside them, 22 wires cleared by the global route, 1770 more cleared
   Before round 4, reserved tracks filled: slow corner setup WNS 11.1 ps, TNS 0.0 ps, fast corner hold WNS 7.3 ps, 5 slew or capacitance misses
   ECO: 9 long nets split for slew
   ECO round 4: 463 cells new, resized, moved or beside them, 8 wires cleared by the global route, 629 more cleared
   Threshold swap: 1 cells swapped in all, listed in build/eco/swap/swaps.txt

The one swapped cell is ``_64276_``, an AOI21x1 taken from RVT to SLVT.

Verdict
-------

The last lines of the ``make signoff`` log:

.. code-block:: text

   checks: failed targets: none
   checks: 9 passed, 0 failed
   SIGNOFF PASS exact_match_table: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: own scripts and hand-off done, exit 0

``record`` is not applicable in a ``--record`` run, which writes the
figures to ``runs/signoff.csv`` instead of comparing them; that file is
committed from this run. ``rebuilt`` passed: the views in ``handoff/``
equal the views this build made. The filled copy (``make filled-timing``
and ``make filled-drc``, the sign-off command with ``--only``) passed its
8 timing checks and its DRC.

Own scripts (``make checks``):

.. code-block:: text

   PASS  check-cells in 7 s
   PASS  check-cells-fault in 38 s
   PASS  check-manufacturing in 43 s
   PASS  check-manufacturing-fault in 265 s
   PASS  check-clock in 41 s
   PASS  check-clock-filled in 46 s
   PASS  check-clock-fault in 97 s
   PASS  scan-shift-routed in 316 s
   PASS  xcheck in 2 s

The manufacturability check on the routed block, and its fault cases
(each spoils the routed block in a copy; every one fails its item):

.. code-block:: text

   Clock nets: 2537, of which 1378 lie above the last buffer level (222 feed clock gates, 0 also feed registers or SRAMs)
   PASS  clock trunk routed     1378 trunk nets (222 into clock gates), 0 without wires
   PASS  clock trunk layers     24785 shapes below M6, 24785 of them pin access, 0 outside in 0 nets
   PASS  padding                43981 padded cells, 0 without a free site beside them
   PASS  reserved M6            389 tracks of the flow, 389 in the notes, the same, 0 not obstructed over their whole length
   PASS  reserved M7            1686 tracks of the flow, 1686 in the notes, the same, 0 not obstructed over their whole length
   PASS  reserved tracks        156492 M6 and M7 shapes, 0 on a reserved track
   PASS  reserved spacing       M6 0 of 389 tracks cannot carry a wire, M7 0 of 1686 tracks cannot carry a wire, 156492 shapes measured
   FAIL  clock trunk layers     24786 shapes below M6, 24785 of them pin access, 1 outside in 1 nets (clknet_leaf_257_core_clk (1))
   FAIL  clock trunk layers     24786 shapes below M6, 24785 of them pin access, 1 outside in 1 nets (clknet_0_core_clk (1))
   FAIL  padding                43981 padded cells, 1 without a free site beside them (_57337_|hold17059)
   FAIL  reserved tracks        156493 M6 and M7 shapes, 1 on a reserved track (M6 signal wire 1; _00000_ wire on M6 at 4.160 5.312)
   FAIL  reserved spacing       M6 2 of 389 tracks cannot carry a wire, M7 0 of 1686 tracks cannot carry a wire, 156493 shapes measured (...)

Figures
-------

From ``build/signoff/exact_match_table/report.json`` of this run, the
filled copy's ``build/signoff/filled/report.json`` and the own scripts'
lines in the log:

===============================================  ==========================
figure                                           this run
===============================================  ==========================
setup, func, SS / TT / FF                        +30.9 / +124.8 / +169.5 ps
hold, func and shift, SS / TT / FF               +27.5 / +16.8 / +7.2 ps
setup, shift, SS / TT / FF                       +543.9 / +647.6 / +703.6 ps
filled, func setup SS / TT / FF                  +9.1 / +99.5 / +146.6 ps
filled, hold SS / TT / FF                        +27.9 / +17.2 / +7.3 ps
filled, shift setup SS / TT / FF                 +530.1 / +638.0 / +696.3 ps
core skew / insertion, SS, empty                 72.1 / 305.7 ps (limits 80 / 350)
core skew / insertion, SS, filled                71.8 / 309.4 ps
sign-off clock skew, port skew                   65.5 ps, 36.2 ps (limit 47.6)
mean register clock arrival, SS / TT / FF        core_clk 268.9 / 206.2 / 173.4 ps, mgmt_clk 62.2 / 46.4 / 38.1 ps
SRAM clocks against the mean (filled)            -58.3 to +2.5 ps
static IR drop                                   1.63% (11.4 mV), 88.3 mW
placed cells, cell area, utilization             60,432, 9,816.3 um2, 52.2%
SLVT share                                       6.79% (4,101 cells)
synthesized cells, registers                     48,975, 10,123
scan chains                                      8, of 79 to 1,435 flops, 0 mismatches
router markers, DRC                              0, 0
===============================================  ==========================

Hand-off views (``make handoff-manifest`` on this build, bytes, SHA-256):

.. code-block:: text

   exact_match_table.gds 138908466 82824c09186a4ac9645deaeef3638fc1d286bed2809a644e4d1ccf5a3d74e359
   exact_match_table.lef 238403 08f5fd5a97b5918bc4454c2fe8be4e84779bdfdb9036967ad606338ba63ac9c0
   exact_match_table_obstructed.lef 161938 4c7767b2504a901bcdcc701781488d27b5ae39ba58092f6613829861910380d9
   exact_match_table.v 7740370 78a68cd588f48fbb19c7f180b7aba43db2fe1aca022f432185bf0eb35b42b40b
   exact_match_table.spef 125068727 93f717a96957d14a9f742daf5f4b0390505a95a1bf6851b3c7532a2b5f354510
   exact_match_table_filled.spef 123352398 1bd1b4bf22a736c91ab333568b533e96aacfcd1d15881315dc2c2eaad03efbad
   exact_match_table_slow.lib 437711 0bf98b12dfd7c846e70478453307bd73f886001a8d87186eb08896e3cb1174a9
   exact_match_table_typical.lib 437291 a0ebad425bd5008fc5e628e27e80bea7fa236706f31160c2061fc40ea1e64309
   exact_match_table_fast.lib 437103 41a840a19e0b38433322e5abb22d8e48f34b09345426bf12918e96de917c0fe7
   exact_match_table_slow_filled.lib 437727 169fa205b333c1caee1f347b2b1d34f9980b513a4c1275f3e94be3a52b73e69a
   exact_match_table_typical_filled.lib 437294 879149908e69e33ef8ad0e3f8fbb6124c63f766c7fc3d43ed94e6c397cb1582f
   exact_match_table_fast_filled.lib 437152 0816266a903b1148c618e478a0443fb2eb7927d2d20455353a24e0aa12682823
   func.sdc 323428 4da0f0cfe1a5c3dd5889e74741fb29bd54ac67e44ab14811d21859c9f4ee3132
   shift.sdc 342340 f983c2b86a8be3d8ba679692ed26015a5a58ab1fd93e1fcba0c96fb4c1500d9a

Each corner's timing model is written in an OpenROAD session with that
corner's Liberty alone. The model check of this run reads a clock to
``result_valid`` rise of 424.8 ps in the slow model and 249.7 ps in the
fast one, each within 2 ps of the block's own timing at that corner
(426.5 and 250.8 ps).

Release run
-----------

Commit 77f98d4 adds this run's ``runs/signoff.csv`` and the documents to
234a589. With the clone brought to 77f98d4 and the build left as the run
of record made it, ``signoff run signoff/exact_match_table.toml --release
-j 6`` ran from 10:05:45 to 10:22:36 UTC (about 1,010 s; a CI run shared
the machine for most of it):

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS exact_match_table: 30 passed; not applicable: frozen, antenna, levels, faults

with exit status 0. Its report lists the same SHA-256 for the final
database, the GDS, the synthesis netlist and every hand-off view as the
run of record. Release 1.1 is commit 77f98d4.

