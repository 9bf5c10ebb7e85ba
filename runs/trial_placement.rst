Trial placement
===============

This run placed the full design with scan flops and clock gates in, using
the flow of commit 43fbe63 on the RTL of commit d22cf83, at 4 threads
(``make place``). Timing is at SS in the ``func`` mode with ideal clocks,
the 29 ps setup uncertainty and 5% derates on cells and nets (10% on the
SRAM, whose view is typical only).

.. code-block:: text

   Before repair: setup WNS -279.1 ps, TNS -7242.5 ps at the slow corner, hold WNS -10.9 ps at the fast corner
   After design repair: setup WNS -40.3 ps, TNS -8660.7 ps at the slow corner, hold WNS -10.9 ps at the fast corner
   After timing repair: setup WNS 0.0 ps, TNS 0.0 ps at the slow corner, hold WNS -10.9 ps at the fast corner
   Design area 19901 um^2 49% utilization.
   Cells by threshold: SL 673 R 35455 L 14877, SLVT 1.3% of 51005

Before repair the worst paths started at ``scan_enable``, which reaches
about 10,000 scan-enable pins, the clock gates and the SRAM enables from a
381 ps input delay. A fanout limit of 32 in design repair gives it a
buffer tree; without the limit, repair built a chain of slew buffers and
the enable arrived more than 2 ns late. Setup repair then ran twice, the
first time without SLVT cells, and ended with 1.3% SLVT.

Worst path of each pipeline stage after repair:

=======================  ==========  ===================================
stage                    slack (ps)  start
=======================  ==========  ===================================
1 key capture            3.7         ``scan_enable``
2 key bus                0.7         ``scan_enable``
3 row and segment        9.6         ``scan_enable``
4 SRAM address           33.6        ``scan_enable``
5 corrected word         0.0         ``g_block[6]`` SRAM ``rd_out[106]``
6 compare                17.0        ``scan_enable``
7 result                 24.1        ``u_way_select.chain_local[0]``
write unit               0.5         ``scan_enable``
control registers        622.7       ``request_address[7]``
=======================  ==========  ===================================

The SRAM read stage is 239.8 ps of macro, eight XOR levels of syndrome
(seven of them still RVT), the column match and the correction into the
scan flop's 36.9 ps setup. It has no margin left for the clock tree, so
the next placement run repairs with a setup margin. Hold at FF before any
repair is -10.9 ps, on the SRAM address latch, which the clock-tree stage
repairs.

Congestion at the macro-pair cuts
---------------------------------

``scripts/report_cuts.tcl`` counts the global-route wires that cross the
line between two logic columns, per layer, against the free tracks: M6
over the macros (84 um, less every fourth track and the power straps) and
M4 and M6 in the north band. M2 wires in the north band are counted as
demand with no free tracks of their own.

==========================  ================  ==========  ==========  ============
cut                         M6 over macros    north M4    north M6    M4 and M6
==========================  ================  ==========  ==========  ============
west region, column 0       54 / 940          93 / 230    38 / 123    14.3%
column 0, column 1          422 / 940         186 / 230   83 / 123    53.4%
column 1, column 2          564 / 940         184 / 230   86 / 123    64.5%
column 2, column 3          332 / 940         89 / 230    11 / 123    33.4%
==========================  ================  ==========  ==========  ============

The cut between columns 1 and 2 is over the aim of 60% (design review,
R10), and the north band's M4 is at about 80% at both middle cuts. The
picture shows why: the placer crowds the middle columns and leaves the
west region and the east column thin, so logic of the outer blocks sits
away from its macros and its wires cross the middle cuts. Synthesis is
flat, so only the registers keep their block's name. The next step is a
placement region for the registers of each block and of the write unit,
which pulls their logic after them.

Checks on this database: ``make check-place`` passes its seven items
(constraints, constrained endpoints, macros, supply pins, VDD and VSS
grids), and ``make check-floorplan`` with the chains stitched passes.

The sign-off command's logic checks were also run on this placed
database, through a copy of the configuration whose ``files.odb`` named
it (``signoff run ... --only size,structure,crossings``): all three pass,
with 46,490 logic cells against the planned size of 100,000 that the
locked limits give (the requirements estimate 50,000), no latch,
loop or undriven net, and every crossing matching its listed scheme in
``func`` mode. Shift mode is not searched for crossings.

The scan shift simulation (``tests/scan_shift/run.sh``) passes on this
database: seven core chains of 1,434 or 1,435 flops and a management
chain of 79, all 10,123 scan flops on a chain, each output matching its
input after exactly the traced length with the traced polarity, and no
unknown value.
