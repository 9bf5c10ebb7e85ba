Scan enable tree
================

The whole sign-off of commit 3f37b83 (record *Sign-off of the closed
block*) missed setup at SS in the functional mode by 29.0 ps on 74
endpoints, every one an SE pin of the management domain reached from the
``scan_enable`` port. This record gives the cause, the runs that tried to
remove it and what the flow does now. It also covers the router markers
and deck violations of the same run.

Cause of the setup miss
-----------------------

The worst path of that run (func, SS, sign-off timing): port
``scan_enable`` at x 0 on the west edge, ``fanout1923`` at x 2.6, then
``place10842`` at x 71.4, four single-fanout BUFx6f rebuffers between
x 71.7 and x 73.2, ``place10649`` at x 72.2, ``rebuffer12185`` back at
x 20.1 and its clones, ending on SE pins between x 9.6 and x 22.9 (the 77
management flops lie at x 9.6 to 22.9, y 75.9 to 89.9). Arrival 935.1 ps
against 906.1 ps required, with the port's input delay of 381 ps counted
from the mean clock arrival. The tree went about 70 um east and came back,
and repair had added single-load stages on the way.

Runs
----

All on commit 48e78db's flow unless named, slack at SS in the functional
mode.

======================================================  ==========================================
what was run                                            result
======================================================  ==========================================
ECO ``repair_timing`` with scan enable free, on the     -62.4 ps before and after on the ECO's
routed block of 3f37b83                                 filled two-corner view (about 10 ps more
                                                        pessimistic than sign-off, whose corners
                                                        move the port budgets apart); repair
                                                        has no move that removes the detour
management SE pins (79) moved to a buffer of their      placement estimate of the worst path from
own on the port's net, 16 buffers left without loads    ``scan_enable``: -80.2 to +82.4 ps; on the
removed (``scan_enable::split``)                        routed round 1, filled extraction: +59.7 ps
                                                        at those pins, 161.8 ps slew, 79 loads on
                                                        one buffer. Kept.
wide SE leaf nets split by 20 um tiles (58 nets over    clock-gate SE worst -81.0 to -121.6 ps
40 um, 211 buffers)                                     (placement estimate). Not kept.
one net for every core clock gate's SE pin, rebuffered  -93.7 to -103.4 ps (placement estimate).
by ``repair_design`` and ``repair_timing``              Not kept.
clean build of 48e78db, ECO round 1                     before -100.1 ps (filled, two corners),
                                                        hold -1.5 ps, 41 slew or capacitance
                                                        misses; repair reported -15.7 ps; the
                                                        round's routed result re-extracted:
                                                        -56.3 ps setup, -9.6 ps hold. Repair's
                                                        SE-tree clones were weak (for example a
                                                        BUFx2 driving 16 loads, 71.8 ps)
on that round-1 block, every SE-tree buffer given       setup -45.1 to -15.2 ps, TNS -2.464 to
BUFx12f or BUFx16f and 15 single-load buffers within    -0.100 ns, clock-gate SE worst -16.8 to
20 um of their load removed (filled extraction, one     +29.4 ps; hold at FF from ``scan_enable``
corner)                                                 +9.3 to -35.7 ps (TNS -1.088 ns) at write
                                                        unit flops near the port, which lost the
                                                        weak levels' delay
======================================================  ==========================================

The clean build of 48e78db was stopped in its second ECO round when the
machine was shut down; it has no sign-off figures.

What the flow does now
----------------------

In each ECO round, after the incremental global route and before repair:

* ``scan_enable::split`` gives the management domain's SE pins a BUFx12f
  of their own on the port's net.
* ``scan_enable::strengthen`` reads the setup slack through every buffer
  of the tree once. Where it is under 40 ps, a single-load buffer whose
  load is a buffer within 20 um is removed, and every other buffer
  becomes a BUFx12f, or a BUFx16f above 16 loads or where it was already
  x16 or x24. No buffer is made weaker. Buffers with more slack keep their
  size, so the flops near the port keep the hold that the weak levels
  give them.

Repair of slew, capacitance, setup and hold follows as before (record
*ECO in rounds on the filled extraction*).

Router markers and deck violations
----------------------------------

The same sign-off run found 301 router markers and 28 deck spacing
violations (M4.S.2, M5.S.2, M6.S.2), each between a logic net and a clock
trunk net. The logic and the ECO were routed with the trunk held as
special wiring, and the router does not judge its spacing rules against
held wiring. ``flow/final_route.tcl`` now runs one more detailed routing
pass on the repaired block with the trunk released. On the final
database of 3f37b83 at 7 threads, that pass found 210 violations in its
first iteration and 0 after three iterations, in 10.5 minutes, and the
trunk nets with a wire below M6 beyond pin access went from 2 to 4.

Clean build of 0c01140
----------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
0c01140 with an empty build folder, 4 threads up to placement and 8 from
global routing on. Synthesis to the end of routing matched the earlier
builds (routing ended with 0 router markers after 1,779 s).

========================================  ==========================================
step                                      figures
========================================  ==========================================
ECO round 1, before (filled, ECO's        setup -100.1 ps, TNS -8.120 ns, hold
two-corner view)                          -1.5 ps, 41 slew or capacitance misses
``scan_enable::split``                    79 management SE pins moved, 16 buffers
                                          left without loads removed
``scan_enable::strengthen`` (20 um,       2 single-load buffers removed, 394 of 589
40 ps)                                    buffers resized
round 1 repair                            61 buffers for slew and capacitance;
                                          setup repair ended at +10.2 ps with 57
                                          cells resized; hold -5.3 ps (write unit
                                          SE pins near the port) repaired with 101
                                          hold buffers
round 1 routing                           26,385 cells new, resized, moved or beside
                                          them; 32,179 wires cleared and routed
                                          again; 1,820 s
ECO round 2, before                       setup -24.9 ps, TNS -0.275 ns, hold
                                          -11.6 ps, 3 slew or capacitance misses;
                                          worst ``u_core_reset.stage1`` to the key
                                          gates' ENA in column 2, then SE pins of
                                          clock gates in ``g_block[6]`` and
                                          ``g_block[7]``
round 2 repair and routing                repair ended at -2.3 ps; 2,562 cells,
                                          3,967 wires; 933 s
last router pass, trunk released          259 markers in the first iteration, 0
                                          after the fourth; trunk nets below M6
                                          beyond pin access 2 to 4; 718 s
========================================  ==========================================

Sign-off command on that block (``build/signoff`` of the run): setup
+18.8 / +132.9 / +190.8 ps in the functional mode at SS / TT / FF, hold
+20.6 / +14.0 / +6.8 ps; the scan mode +501.6 / +622.7 / +689.3 ps setup.
Routing and DRC passed (their pending rows were still in place and failed
the run as stale). The slew check found one pin over its limit,
``_61982_/B`` at 336.2 ps against 320 ps at SS, in both modes, on wires
that the last router pass drew after the ECO had judged them. The
``rebuilt`` check failed because the committed views were those of the
earlier block. Verdict SIGNOFF FAIL, 24 checks passing.

With the reserved tracks filled (``make filled-timing``): setup -9.1 ps at
SS in the functional mode, 7 endpoints, 26.1 ps in all, worst
``u_core_reset.stage1`` to ``u_key_input.g_stage[2].g_column[2]`` key
gate ENA; TT +113.1 ps, FF +172.1 ps; hold +21.8 / +14.3 / +2.9 ps; three
pins over the slew limit (worst 341.1 ps). ``make closing-timing`` gave
the same figures to 0.1 ps in every mode and corner.

Probes on that block
--------------------

Each on ``build/eco/final.odb`` of the run with its filled extraction,
both corners loaded, in a session of its own; none was kept in the flow.

=====================================================  =========================================
probe                                                  result
=====================================================  =========================================
a third ECO round as the flow runs it (repair on the   before -9.2 ps, TNS -69.1 ps; setup
filled extraction)                                     repair ended at -9.1 ps with 1 cell
                                                       resized: no move left on these paths;
                                                       slew repair inserted 1 buffer on 18 nets
the reset tree from ``u_core_reset.stage1`` (87        3 buffers resized at 40 ps, 5 at 60 ps;
buffers) strengthened like the scan enable tree        worst slack unchanged (-9.1 ps), hold
                                                       +9.7 ps, or +5.6 ps at 60 ps
hold buffer ``hold19779`` (BUFx2, 40.9 ps) at the      TNS -69.1 to -43.1 ps, the key gate paths
reset register's output removed                        no longer worst, hold +8.0 ps; worst
                                                       stays -9.2 ps on ``scan_enable`` to the
                                                       SE pin of ``g_block[7]``'s segment gate
=====================================================  =========================================

The worst filled-track path left is ``scan_enable`` to the clock gates at
the east end: nine BUFx12f and BUFx16f stages across about 300 um and a
last BUFx8 clone driving four gates over 88 um, 356.9 ps from the port
pin, against a clock gate whose clock arrives 135 ps before the mean
register arrival that the port budget counts from.
