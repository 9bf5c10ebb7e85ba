Development builds for release 1.1
==================================

Three builds of this session's flow ran ``make signoff`` on the build
machine, each in a clean clone of its commit, 4 threads up to placement
and 8 from global routing on, two of them side by side at any time.

* LVT tree, commit 0f4ab5c: empty build folder, 2 h 10 min from synthesis
  to the last check while a second build shared the machine.
* SLVT upper tree, commit 2a46b42: stages up to global routing from a
  build of 3b68e9f (no input of those stages differs), the rest its own.
  The out-of-memory killer stopped its second ECO round while the LVT
  build's sign-off ran beside it. Rounds 2 and 3, whose input
  ``round1.odb`` was complete, were run again by hand with the recipe's
  commands, and ``make signoff`` went on from the routed database.
* SLVT upper tree with the keep-out in the later trunk passes, commit
  f7fe88a: stages up to global routing from the 2a46b42 build, the rest
  its own.

None of them is a run of record. ``rebuilt`` fails on each, because
``handoff/`` held release 1.0's views while they ran.

Sign-off command
----------------

.. code-block:: text

   0f4ab5c  SIGNOFF FAIL exact_match_table (not signed off): 27 passed; failed: routing, rebuilt
   2a46b42  SIGNOFF FAIL exact_match_table (not signed off): 27 passed; failed: routing, rebuilt
            fail rules/Corner_Spacing/M4: 1: clknet_0_g_block[0].u_block.readback_clk_split7
              and g_block[0].u_block.u_word_gate.gated_clk_split3 at 81.299 33.828 um

The 0f4ab5c build has the same marker. The f7fe88a build has none:

.. code-block:: text

   f7fe88a  SIGNOFF FAIL exact_match_table (not signed off): 28 passed; failed: rebuilt
            checks: 9 passed, 0 failed

With that build's views copied into ``handoff/`` (the commit after
f7fe88a's documents), ``signoff run --only rebuilt`` on the same build
passed 10 of 10 items. The lock check is not applicable in a clone
outside the project's folder. The f7fe88a build took 2 h 48 min from its
first trunk pass to the last check (15:32 to 18:20 UTC), with its ECO
rounds at 2,582, 1,102 and 1,695 s, the first and last of them routed
twice after DRT-1231. The stages before it took 1,129 s on the 3b68e9f
build (synthesis 41 s, floorplan 15 s, placement 383 s, clock 302 s,
global route 388 s).

Figures
-------

===============================================  ==========================  ==========================
figure                                           2a46b42                     f7fe88a
===============================================  ==========================  ==========================
setup, func, SS / TT / FF                        +30.4 / +128.1 / +172.3 ps  +30.5 / +120.3 / +164.9 ps
hold, func, SS / TT / FF                         +24.0 / +17.0 / +5.8 ps     +25.7 / +15.6 / +9.0 ps
setup, shift, SS / TT / FF                       +548.1 / +650.4 / +705.9    +546.3 / +649.1 / +704.8
filled, func setup SS / TT / FF                  +11.4 / +104.8 / +151.5 ps  +6.2 / +96.5 / +143.4 ps
filled, func hold SS / TT / FF                   +26.8 / +17.3 / +9.8 ps     +27.0 / +16.2 / +10.0 ps
filled, shift setup SS / TT / FF                 +534.4 / +640.7 / +698.6    +531.9 / +639.4 / +697.4
core skew / insertion, SS, empty                 74.2 / 305.2 ps             74.3 / 305.3 ps
core skew / insertion, SS, filled                73.8 / 308.9 ps             73.6 / 309.0 ps
port registers against the mean clock, SS        37.9 ps                     38.0 ps (limit 47.6)
static IR drop, VDD / VSS                        1.54% / 1.43%               1.55% (10.8 mV) / 1.43%
power, workload at TT                            88.3 mW                     88.3 mW (leakage 1.2 mW)
placed cells, utilization                        60,400, 52.2%               60,402, 52.2%
SLVT share                                       6.65%                       6.66% (4,024 cells)
threshold swap                                   7 cells                     8 cells
router markers (sign-off)                        1                           0
trunk nets below M6 beyond pin access            0                           0 (20,999 pin-access shapes)
trunk beside a reserved track                    118.9 um                    61.7 um of 7,290.9 um
reserved tracks unable to carry a wire           0 of 389 M6, 0 of 1,686 M7  0 and 0 (155,683 shapes)
filled copy DRC (sign-off deck, 88 windows)      pass                        pass
own checks (``make checks``)                     9 passed, 0 failed          9 passed, 0 failed
===============================================  ==========================  ==========================

The threshold swap stage now swaps 8 cells on the f7fe88a build (3 logic
gates, 4 buffers and 1 scan flop), against 51 in release 1.0, since the
ECO rounds end close to met setup on the filled extraction (-8.4 ps
before the last round, +5.1 ps on the 2a46b42 build).
