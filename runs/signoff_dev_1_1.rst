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

The 0f4ab5c build has the same marker. The lock check is not applicable
in a clone outside the project's folder.

Figures of the 2a46b42 build
----------------------------

===============================================  ==========================
figure                                           2a46b42
===============================================  ==========================
setup, func, SS / TT / FF                        +30.4 / +128.1 / +172.3 ps
hold, func, SS / TT / FF                         +24.0 / +17.0 / +5.8 ps
setup, shift, SS / TT / FF                       +548.1 / +650.4 / +705.9 ps
filled, func setup SS / TT / FF                  +11.4 / +104.8 / +151.5 ps
filled, func hold SS / TT / FF                   +26.8 / +17.3 / +9.8 ps
filled, shift setup SS / TT / FF                 +534.4 / +640.7 / +698.6 ps
core skew / insertion, SS, empty                 74.2 / 305.2 ps
core skew / insertion, SS, filled                73.8 / 308.9 ps
port registers against the mean clock, SS        37.9 ps (limit 47.6)
static IR drop, VDD / VSS                        1.54% (10.8 mV) / 1.43%
power, workload at TT                            88.3 mW (leakage 1.2 mW)
placed cells, utilization                        60,400, 52.2%
SLVT share                                       6.65% (4,015 cells)
threshold swap                                   7 cells
trunk nets below M6 beyond pin access            0 (20,986 pin-access shapes)
reserved tracks / reserved spacing               0 shapes on them / 0 of
                                                 389 M6 and 1,686 M7
filled copy DRC (sign-off deck, 88 windows)      pass
own checks (``make checks``)                     9 passed, 0 failed
===============================================  ==========================

The threshold swap stage now swaps 7 cells (3 logic gates, 2 buffers and
2 scan flops), against 51 in release 1.0, because the ECO rounds end with
setup met on the filled extraction (+5.1 ps before round 3).
