Clock trunk through clock gates
===============================

The trunk rule of the requirements covers every clock net from the root to
the last buffer level. After the gates are split by location, each gated
register sits behind its clock gate and one more buffer, so the net from a
tree buffer into a clock gate lies above the last buffer level for those
registers. The flow's trunk selection (``trunk::nets``) and the
manufacturability check called a net trunk only when it fed a clock buffer
or inverter itself, so these nets were routed with the logic and never
measured. Commit cc67569 makes a net trunk when it feeds a clock buffer or
inverter, or a clock gate whose output net is trunk, in the flow (trunk
passes, hold and keep-out in logic routing and the ECO rounds, drawn short
nets, clock picture) and in the checks (``check::clock_nets``, used by the
manufacturability check and the leaf report).

All runs below are of one development build in a clean clone of the
project beside its folder, ``make signoff`` with an empty build folder, 4
threads up to placement and 8 from global routing on. Synthesis to
placement ran from eb41a54, whose inputs to those stages are the same as
cc67569's; the stages up to the third ECO round ran from cc67569, and
the fourth ECO round and every stage after it from 73769c6. The ECO
changes between the two touch only the fourth round.

Trunk nets
----------

On the clock stage's database of that build (``check-manufacturing`` run
by ``tests/check_fault/run.sh`` with the check of b0a5a7c and with the
mended check):

.. code-block:: text

   b0a5a7c check   FAIL  clock trunk routed     1220 trunk nets, 1220 without wires
   mended check    FAIL  clock trunk routed     1378 trunk nets (222 into clock gates), 1378 without wires

``trunk routed`` fails on a database before routing, as it must. Of the
1,378 trunk nets, 222 feed clock gates; 158 of them were leaves under the
old rule. On the routed block the check reads:

.. code-block:: text

   Clock nets: 2537, of which 1378 lie above the last buffer level (222 feed clock gates, 0 also feed registers or SRAMs)
   PASS  clock trunk routed     1378 trunk nets (222 into clock gates), 0 without wires
   PASS  clock trunk layers     24785 shapes below M6, 24785 of them pin access, 0 outside in 0 nets

Fault case
----------

``tests/cases/manufacturing_clock_gate_net_low.tcl`` draws an M3 wire on
a net that a clock buffer drives into clock gates and that feeds no buffer
itself, at the end of the core farther from the net's pins. On the clock
stage's database:

.. code-block:: text

   b0a5a7c check   check_fault: manufacturing_clock_gate_net_low was not caught (exit 1)
   mended check    FAIL  clock trunk layers     1 shapes below M6, 0 of them pin access, 1 outside in 1 nets (clknet_leaf_257_core_clk (1))
                   check_fault: manufacturing_clock_gate_net_low failed as expected

(exit 1 there is the base's ``trunk routed`` failure on an unrouted
database; the case's item passed.) On the routed block the mended check
fails the case in the same way.

Clock stage and trunk passes
----------------------------

The clock stage is unchanged in what it builds: 105 gates split into 506,
506 gates and 757 upper buffers swapped to SLVT, 35 buffers split with 37
copies (24 last-level buffers and 11 buffers into clock gates), 5 moved,
175 balance buffers. The trunk passes route 158 more nets:

================================  ==============  ==============
trunk nets below M6 beyond        f7fe88a build   this build
pin access
================================  ==============  ==============
after pass 0 (short nets drawn)   85 (44)         125 (52 of 53)
after pass 1                      19              34
after pass 2                      13              20 (rerun without 1 net)
after pass 3                      1 (rerun)       2 (rerun without 2 nets)
after pass 4                      0               0
================================  ==============  ==============

The trunk on M6 and M7 is 8,538.7 um, 157.8 um of it beside a reserved
track (f7fe88a: 7,290.9 and 61.7 um). The passes took 342, 193, 264, 389
and 38 s, the logic routing 1,285 s (0 router violations), after which the
flow read +2.5 ps setup at SS and -10.7 ps hold at FF.

ECO rounds
----------

.. code-block:: text

   Before round 1, reserved tracks filled: slow corner setup WNS -58.9 ps, TNS -635.7 ps, fast corner hold WNS -8.5 ps, 38 slew or capacitance misses
   Before round 2, reserved tracks filled: slow corner setup WNS -90.8 ps, TNS -41238.8 ps, fast corner hold WNS 6.7 ps, 3 slew or capacitance misses
   Before round 3, reserved tracks filled: slow corner setup WNS 10.8 ps, TNS 0.0 ps, fast corner hold WNS 8.8 ps, 5 slew or capacitance misses

Round 1 inserted 263 hold buffers. On its result, timed alone at SS with
the filled extraction by ``flow/closing_timing.tcl``, the worst path was
the scan enable into a clock gate, 103.9 ps short, through two of them
on the scan enable tree (``hold18239`` and ``hold18243``, 54.3 and 78.5
ps). Round 2 repaired from there; its first repair step read -20.1 ps
after the scan enable pass, and the extraction before round 3 read
+10.8 ps. The rounds took 1,123, 1,864 and 963 s, rounds 2 and 3 each
routed twice after DRT-1231.

After the threshold swap (8 cells), ``make signoff`` gave:

.. code-block:: text

   SIGNOFF FAIL exact_match_table (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL exact_match_table_filled (not signed off): 7 passed; failed: electrical
     slew/func/SS  1 pins over; worst u_key_input.g_stage[2].g_column[3].key_copy[49]$_DFF_P_/D 0.3297 ns (at most 0.32)
   checks: 9 passed, 0 failed

``rebuilt`` failed because ``handoff/`` held the f7fe88a build's views.
The filled miss is a BUFx6f (already swapped to SLVT) whose net reaches
three registers up to 134.9 um away; the slew at that pin was 318.0 ps at
TT and 313.2 ps at FF, so the wire sets it, and no threshold swap can
mend it.

Fourth ECO round
----------------

A fourth round now repairs slew and capacitance alone. With
``repair_design`` only (7c7a0be), it found 23 pins over its margin and
changed nothing: on extracted wires the resizer buffers no net whose slew
comes from the wire. The round therefore also splits each net with a pin
within 10 ps of the limit with one BUFx6f halfway between its driver and
its far loads (2a8099c, with the buffer found as the new driver of its
first load in 73769c6, from which the round ran). On this build it split 9 nets, one of them twice
(the far half of the first split still held a listed pin):

.. code-block:: text

   ECO: net7946 split at (226.3, 56.7) um, 2 of 3 loads behind long_net_buffer_018568, farthest load 134.9 um away
   ECO: long_net_018567 split at (254.5, 53.3) um, 2 of 2 loads behind long_net_buffer_418572, farthest load 71.8 um away
   ECO: 9 long nets split for slew
   ECO round 4: 463 cells new, resized, moved or beside them, 8 wires cleared by the global route, 629 more cleared

Round 4 was run by hand with the recipe's command on the build's
``round3.odb`` (rounds 1 to 3 run the same at 73769c6), then
``make signoff`` went on from it. It routed in 687 s with 0 violations.

Result
------

``make signoff`` went on from round 4 (threshold swap: 1 cell, an
AOI21x1 to SLVT):

.. code-block:: text

   SIGNOFF FAIL exact_match_table (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   filled timing: 8 passed (slack, electrical and the rest); filled DRC: passed
   checks: 9 passed, 0 failed

With the views of this build committed (ff0e3e5), ``signoff run
signoff/exact_match_table.toml -j 6`` on the same build, in the same
clone at ff0e3e5:

.. code-block:: text

   SIGNOFF PASS exact_match_table: 30 passed; not applicable: frozen, antenna, levels, faults

This is a development build, not the run of record: its stages were
resumed by hand at round 4, and the sign-off that passed ran on a build
made before its views were committed.

===============================================  ==========================  ==========================
figure                                           f7fe88a build               this build (73769c6)
===============================================  ==========================  ==========================
setup, func, SS / TT / FF                        +30.5 / +120.3 / +164.9 ps  +30.9 / +124.8 / +169.5 ps
hold, func, SS / TT / FF                         +25.7 / +15.6 / +9.0 ps     +27.5 / +16.8 / +7.2 ps
setup, shift, SS / TT / FF                       +546.3 / +649.1 / +704.8    +543.9 / +647.6 / +703.6
filled, func setup SS / TT / FF                  +6.2 / +96.5 / +143.4 ps    +9.1 / +99.5 / +146.6 ps
filled, func hold SS / TT / FF                   +27.0 / +16.2 / +10.0 ps    +27.9 / +17.2 / +7.3 ps
filled, shift setup SS / TT / FF                 +531.9 / +639.4 / +697.4    +530.1 / +638.0 / +696.3
core skew / insertion, SS, empty                 74.3 / 305.3 ps             72.1 / 305.7 ps
core skew / insertion, SS, filled                73.6 / 309.0 ps             71.8 / 309.4 ps
port registers against the mean clock, SS        38.0 ps                     36.2 ps (limit 47.6)
SRAM clocks against the mean (filled)            -58.9 to +3.2 ps            -58.3 to +2.5 ps
static IR drop, VDD / VSS                        1.55% / 1.43%               1.63% (11.4 mV) / 1.43%
power, workload at TT                            88.3 mW                     88.3 mW (leakage 1.2 mW)
placed cells, utilization                        60,402, 52.2%               60,432, 52.2%
SLVT share                                       6.66% (4,024 cells)         6.79% (4,101 cells)
threshold swap                                   8 cells                     1 cell
trunk nets (into clock gates)                    not counted                 1,378 (222)
trunk shapes below M6, all pin access            20,999                      24,785
trunk on M6 and M7, beside a reserved track      7,290.9 um, 61.7 um         8,538.7 um, 157.8 um
reserved tracks unable to carry a wire           0 and 0 (155,683 shapes)    0 and 0 (156,492 shapes)
leaf nets (routed length <10/10-20/20-40/40-80)  --                          426 / 615 / 115 / 3, none past an SRAM
router markers, DRC                              0, 0                        0, 0
===============================================  ==========================  ==========================

The leaf report (``make clock-leaf-report``) now counts 1,159 leaf nets
against 1,378 trunk nets; the f7fe88a figures of the clock leaf split
record counted the nets into clock gates as leaves and are not comparable.
Flow timing (``make closing-timing``) equals the sign-off command's
figures to 0.1 ps in every mode and corner, empty and filled.

Hand-off views of this build (``make handoff-manifest``, bytes, SHA-256):

.. code-block:: text

   exact_match_table.gds 138908466 29b404aac99db25fd768b1716b9224167183980fdea0c710aac655c6b4d2d35d
   exact_match_table.lef 238403 08f5fd5a97b5918bc4454c2fe8be4e84779bdfdb9036967ad606338ba63ac9c0
   exact_match_table_obstructed.lef 161938 4c7767b2504a901bcdcc701781488d27b5ae39ba58092f6613829861910380d9
   exact_match_table.v 7740370 78a68cd588f48fbb19c7f180b7aba43db2fe1aca022f432185bf0eb35b42b40b
   exact_match_table.spef 125068727 42af0c32e2b9b87a90bd743aee4dd867595c6ed5020148ca56d71f0a63521e9c
   exact_match_table_filled.spef 123352398 16e303389dad0f769a62bd17e19b4a17990a8edcaacaf9f3833be6c29ec2352c
   exact_match_table_slow.lib 437711 0bf98b12dfd7c846e70478453307bd73f886001a8d87186eb08896e3cb1174a9
   exact_match_table_typical.lib 437291 a0ebad425bd5008fc5e628e27e80bea7fa236706f31160c2061fc40ea1e64309
   exact_match_table_fast.lib 437103 41a840a19e0b38433322e5abb22d8e48f34b09345426bf12918e96de917c0fe7
   exact_match_table_slow_filled.lib 437727 169fa205b333c1caee1f347b2b1d34f9980b513a4c1275f3e94be3a52b73e69a
   exact_match_table_typical_filled.lib 437294 879149908e69e33ef8ad0e3f8fbb6124c63f766c7fc3d43ed94e6c397cb1582f
   exact_match_table_fast_filled.lib 437152 0816266a903b1148c618e478a0443fb2eb7927d2d20455353a24e0aa12682823
   func.sdc 323428 4da0f0cfe1a5c3dd5889e74741fb29bd54ac67e44ab14811d21859c9f4ee3132
   shift.sdc 342340 f983c2b86a8be3d8ba679692ed26015a5a58ab1fd93e1fcba0c96fb4c1500d9a
