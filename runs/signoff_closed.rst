Sign-off of the closed block
============================

The block was built by ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout with an empty build folder (4 threads up to placement, 8 from
global routing on). The run started at commit bbe2c7d. It stopped twice in
the ECO stage, on ``sta::max_fanout_violation_count`` (signal 11) and on a
pin without access point (DRT-1231); each time the ECO was mended and
``make signoff`` ran on in the same checkout, which reused every stage
before the ECO by its content stamp. The ECO, the GDS, the hand-off views
and the sign-off run come from commit 3f37b83. Before the sign-off run,
``make handoff-refresh`` copied the views just built into ``handoff/``,
and those copies are committed with this record.

.. code-block:: text

   Global route, slow corner setup: WNS -47.8 ps, TNS -3056.7 ps
   Global route, fast corner hold: WNS 10.7 ps, TNS 0.0 ps
   route: after trunk pass 3, 2 nets below M6 beyond pin access
   Routed, slow corner setup: WNS -60.6 ps, TNS -2482.1 ps
   Before round 1, reserved tracks filled: slow corner setup (scan enable low) WNS -100.1 ps, TNS -1392.7 ps, fast corner hold WNS -1.5 ps, 41 slew or capacitance misses
   Before round 2, reserved tracks filled: slow corner setup (scan enable low) WNS -17.4 ps, TNS -117.9 ps, fast corner hold WNS -9.5 ps, 9 slew or capacitance misses
   eco round 2: the router found no access point on g_block\[3\].u_block.segment\[41\]$_SDFF_PP0_/SI, routing again
   SIGNOFF FAIL exact_match_table (not signed off): 25 passed; failed: routing, drc, slack,
     electrical; not applicable: frozen, antenna, levels, faults, record

Timing
------

Setup and hold slack in ps, from the sign-off command for the empty
tracks (whole run) and for the filled tracks (``make filled-timing``, its
own ``--only timing`` run on the filled copy). The flow's own
``make closing-timing`` gave the same figures to 0.1 ps.

=====  ======  ===============  ===============
mode   corner  empty tracks     filled tracks
               setup / hold     setup / hold
=====  ======  ===============  ===============
func   SS      -29.0 / +24.4    -51.9 / +24.1
func   TT      +112.4 / +15.9   +94.1 / +14.5
func   FF      +170.8 / +4.7    +155.7 / +1.0
shift  SS      +507.7 / +24.4   +469.3 / +24.1
shift  TT      +627.9 / +15.9   +599.8 / +14.5
shift  FF      +692.8 / +4.7    +672.3 / +1.0
=====  ======  ===============  ===============

The only setup misses are the paths from the ``scan_enable`` port through
its buffer tree to the SE pins of the management domain's flops, which the
functional constraints bound by one core period with the other crossings.
The last ECO rounds repaired setup with scan enable held low, on the
belief that sign-off holds it there in the functional mode; it does not,
and those paths were left as routed. With scan enable held low, the same
database reads +16.0 ps empty and +10.2 ps filled at SS. The ECO repairs
with scan enable free again since commit 41b33f8, which has not been run
end to end.

Slew, capacitance and fanout are within their limits at every corner, and
the ``electrical`` check failed only on the two slew rows still listed as
pending, which are now dropped: the worst slew is 314.4 ps against 320 ps
at SS
(``g_block[1].u_block.segment[66]$_SDFF_PP0_/D``), and the worst
capacitance 19.0 fF against 23.0 fF.

Clock, layout and the project's own scripts
-------------------------------------------

Routing and DRC fail where the logic was routed round the clock trunk held
as special wiring. The sign-off router check finds 301 markers (corner,
end-of-line and metal spacing on M2 to M6), each between a net of the
logic and a clock net, and the kit deck 28 spacing violations (M4.S.2,
M5.S.2, M6.S.2) at the same places, where the flow's own router runs had
ended with none, so the router did not judge those rules against the
held wiring. A last router pass with the trunk released, on the routed block,
is the next step.

Other figures of the run: 48,975 cells synthesized, 61,576 placed and
routed, 52.3% utilization, die 431.616 x 99.584 um (42,982 um2, goal at
most 42,983), static IR drop 2.57% (18.0 mV) at 87.2 mW, clock skew
70.1 ps and port skew 45.5 ps, 100% of the mutants and of the control
mutants caught, 99.47% of lines and 99.06% of branches covered, bench
16 of 16 and gate-level simulation 24 of 24.

``make checks`` in the same run:

=========================== ======================================================
script                      result
=========================== ======================================================
``check-cells``             PASS, SLVT 1,690 of 61,576 cells (2.74%)
``check-manufacturing``     FAIL, 2 trunk nets with a shape below M6 beyond pin
                            access; padding (43,977 cells) and reserved tracks
                            (61,102 M6 and M7 shapes) pass
``check-manufacturing-fault`` FAIL, its clock case needs a clean trunk; the padding
                            and reserved-track cases fail as expected
``check-clock``             PASS, skew 77.5 ps (limit 80), insertion 348.0 ps from
                            the pin (limit 350), with the reserved tracks empty
``check-clock-fault``       PASS, the spoiled tree fails on skew
``scan-shift-routed``       PASS, 8 chains (7 of 1,434 or 1,435 flops and one of
                            79), 10,123 flops, and its spoiled copies fail
``xcheck``                  PASS, and its fault copy fails
``sram-clock-report``       SRAM clocks from 65.2 ps before to 15.7 ps after the
                            mean register at SS, filled extraction
=========================== ======================================================

``make handoff`` in the same run: the abstract check passed its 21 items
and each of its six spoiled copies failed on its own item; the timing
model check passed 18 arcs for each of the six models, and its two
spoiled models failed.

The cut between logic columns 1 and 2 takes 89.6% of its free M4 and M6
tracks at placement (``build/place/reports/cuts.txt``), over the aim of
60%, and global routing has no overflow there (0 overflow on every
layer). The filled-track run lost setup there too, but the misses sit on
the scan enable paths to the west region, so no logic was moved.

The whole ``make signoff`` from an empty build folder to the end of the
sign-off run took about 2 h 50 min of run time: 81 min to the end of
routing, 58 min for two ECO rounds and the extraction, 10 min for the
hand-off views and 23 min for the sign-off run beside the project's own
scripts.
