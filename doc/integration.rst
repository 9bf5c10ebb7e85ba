Kosciusko-EMT integration notes
===============================

``exact_match_table`` is the exact-match table unit of one match-action
stage. The chip has eight pipes of twelve stages with four units each, so
you place this block 384 times. Each copy sits between the stage's match
crossbar on the north and its action engine on the south, takes one key
per core cycle and returns its result seven cycles later.

The block is routed and its hand-off views are built, but it is not signed
off. The open items are listed at the end of this document and in
``signoff/pending``. Figures that change with each build of the routed
block are collected in the section "Figures of the current build", each
with the run that made it.

Outline and grid
----------------

The die is 431.616 x 99.584 um with its origin at (0, 0). The core,
427.248 x 95.04 um, is derived in *Kosciusko-EMT specification*, section
"Floorplan". Both sides of the die are multiples of 0.256 um, which is four
M6 or M7 tracks.

Every fourth M6 and M7 track, counted from the die origin, is reserved for
your routes across the stage. With the kit's track offset of 0.016 um and
pitch of 0.064 um these are the tracks at 0.208 um + k x 0.256 um, in y on
M6 (389 tracks) and in x on M7 (1,686 tracks). Each is open in the LEF
abstract at the layer's wire width of 0.032 um over the whole length of the
block, and the block has no wire, via or pin on it.

Each reserved track can carry a minimum-width wire over its whole length.
The block's M6 and M7 supply straps are ladders of three 0.032 um wires on
the free tracks between two reserved ones, 32 nm from the reserved track
on either side, which is the kit's spacing between two minimum-width
wires. A wider wire on a reserved track needs 72 nm from its neighbours and
does not fit (*Kosciusko-EMT specification*, section "Power grid").

Placement
---------

A copy keeps its reserved tracks on your grid when these rules hold:

* Place each copy in R0 with its origin on a multiple of 0.256 um, counted
  from a chip origin whose M6 and M7 tracks use the same offset and pitch.
* A mirrored copy (MX, MY or R180) with its origin on that multiple lands
  its tracks half a pitch off your grid. Move its origin by 0.160 um from
  the 0.256 um grid in each mirrored direction (y for MX, x for MY, both
  for R180).
* Copies placed by these rules line up whether they abut or leave a
  channel between them, because the die size is itself a multiple of
  0.256 um.

Only the east edge carries no pins. A neighbour may abut it, but the west
edge needs a routing channel for the write, register, scan, reset and
management-clock pins, so two copies in R0 can't abut east to west without
one.

Pins
----

Signal pins sit on the die edge and are 0.024 um wide. They are on M5 at
the north edge (0.192 um deep) and the south edge (0.084 um deep), and on
M4 at the west edge (0.084 um deep). The table is printed by ``make
integration-figures`` (see "Figures of the current build").

===== ===================== ===== ====== ======================= ==========
edge  pins                  count layer  span (um)               closest
===== ===================== ===== ====== ======================= ==========
north ``key_data``          416   M5     x 2.652 to 428.892      0.960 um
north ``key_tag``           12    M5     x 210.300 to 222.252    0.960 um
north ``key_valid``         1     M5     x 209.340
north ``core_clk``          1     M5     x 216.300
south ``result_tag``        12    M5     x 207.756 to 212.844    0.096 um
south ``result_valid``      1     M5     x 212.748
south ``result_way``        3     M5     x 213.036 to 213.324    0.096 um
south ``result_action``     12    M5     x 213.228 to 215.340    0.096 um
south ``result_hit``        1     M5     x 150.156
west  ``write_*``           135   M4     y 82.092 to 97.452      0.096 um
west  ``reg_*``             75    M4     y 74.988 to 97.548      0.096 um
west  ``scan_in``           8     M4     y 13.836 to 85.260      0.384 um
west  ``scan_out``          8     M4     y 10.092 to 37.452      0.288 um
west  ``scan_enable``       1     M4     y 82.764
west  ``mgmt_clk``          1     M4     y 81.708
west  ``core_rst_n``        1     M4     y 57.036
west  ``mgmt_rst_n``        1     M4     y 77.004
east  none
===== ===================== ===== ====== ======================= ==========

The write and register ports share the top 23 um of the west edge, so
their pins interleave there.

Supplies
--------

``VDD`` and ``VSS`` are the block's M9 straps, 20 of each, 1.6 um wide and
running in y from 2.151 to 97.209 um. Straps of one net are 21.504 um
apart, the first ``VSS`` strap starting at x = 5.36 um and the first
``VDD`` strap at x = 16.112 um. Connect your grid to every strap. Signals use M1 to M7,
and M8 and M9 carry only power. Below M9 the block has its own mesh: M8
straps 1.6 um wide every 5.376 um for each net, M6 and M7 ladders of three
minimum-width wires, and M5 straps over the rows and the SRAMs.

The block's limit is a static drop of 3% of the supply on each rail
(21 mV at 0.7 V), measured from its M9 pins with the workload's activity
and 3.5 mW for each SRAM. The drops of the levels add, so what the block
uses comes out of the chip's own 3%. The block's drop is given under
"Figures of the current build", and the rest of the 3% is the share left
for your grid from the bumps to the M9 straps.

Clocks
------

=============== ================================================================
clock           requirement
=============== ================================================================
``core_clk``    952 ps (1.05 GHz), from a pin, not divided
``mgmt_clk``    4.0 ns (250 MHz), asynchronous to ``core_clk``, with no phase
                relation assumed
scan shift      both clocks at 100 MHz
=============== ================================================================

The block's own trees run from the pins. Balance your tree against the
insertion delay of the block at each corner, which the timing models
carry as ``max_clock_tree_path`` and ``min_clock_tree_path`` and which
is listed under "Figures of the current build". The SRAM clock pins
arrive earlier than the registers on purpose, which eases their hold and
the read stage. The specification's targets at the slow corner are 80 ps
of skew and 350 ps of insertion delay.

Resets and bring-up
-------------------

Both resets are active low and may be asserted and released at any time
after power-up. Each asserts at the first edge of its own clock that
samples its pin low, through one flip-flop, and releases through two, so
its clock must run while it is low. Hold ``core_rst_n`` low for at least
four ``core_clk`` cycles and ``mgmt_rst_n`` for at least four ``mgmt_clk``
cycles (16 ns). Either reset can be applied alone while the other domain
runs.

At power-up, keep ``core_rst_n`` low until ``mgmt_rst_n`` has been low for
four ``mgmt_clk`` cycles with ``mgmt_clk`` running. The core's request
synchronizer is not reset and follows the request, so a core that leaves
reset first can perform the access that the powered-up register port
names, which no master made.

============== =================================================================
reset          effect
============== =================================================================
``core_rst_n`` The pipeline, the staged entry and every register and counter
               return to their reset values. ``result_valid`` and
               ``write_ready`` are 0, and ``STATUS.clear_required`` is 1, so a
               table clear must run before lookups resume. The SRAMs keep their
               words. A register request waits and is performed after the core
               leaves reset.
``mgmt_rst_n`` The register port returns to idle with ``reg_ack`` at 0. An
               access that the core has not performed yet is dropped, and one
               that it has keeps its effect. Lookups, writes and the
               configuration are not affected. If the register port owned
               the staging buffer, it keeps it and ``write_ready`` stays 0:
               after a management reset alone, write an abandon (``IND_CMD``
               code 5) when ``STATUS`` bit 3 is 1.
============== =================================================================

After power-up or any core reset, software brings the block up in this
order. Registers and their rules are in *Kosciusko-EMT interface*, section
"Registers".

1. Write ``CONTROL.enable`` = 0.
2. Write ``MODE.chain``.
3. Write the seeds (``SEED0`` to ``SEED2``) and the key mask
   (``KEY_MASK0`` to ``KEY_MASK12``).
4. Write ``COMMAND`` bit 0 to start a table clear, and poll ``STATUS``
   until ``clear_required`` and ``clear_running`` are both 0 (256 core
   cycles).
5. Install entries over the write port, or with ``IND_ADDR``, ``IND_DATA``
   and ``IND_CMD``, polling ``IND_STATUS.busy`` after each command.
6. Write ``CONTROL.enable`` = 1.

Read ``FLAGS`` after steps 3, 4 and 6. A set bit there means that a write
was ignored, and you clear it by writing 1 to it. To change the mode or the
seeds later, start again at step 1. Entries can be installed, updated and
deleted at any time while enabled. ``LOOKUP_COUNT`` wraps at 2^32, every
4.36 s at the full rate of 984.8 M lookups/s, so read it at least that
often.

Timing at the ports
-------------------

The block was closed to these budgets at SS, 0.63 V, 100 C with 5% OCV,
with hold also at FF. They count from the mean arrival of the clock at the
block's port registers. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs loaded with 5 fF.

=================== ======= ================= ==================================
ports               clock   outside the block inside the block
=================== ======= ================= ==================================
``key_*``           core    380 ps input      543 ps to the capture registers
``result_*``        core    430 ps output     493 ps from the result registers
``write_*``         core    520 ps both ways  403 ps
``reg_*``           mgmt    2.0 ns both ways  1.88 ns
``scan_*``, shift   both    40% of 10 ns      60% of 10 ns
=================== ======= ================= ==================================

The uncertainty is 29 ps for setup and 8 ps for hold on ``core_clk``, and
120 ps and 8 ps on ``mgmt_clk``. The register port crosses into the core
domain inside the block, so no path between the two clocks leaves it, and
no path runs from an input to an output without a register.

The Liberty models come in two sets, each with one model for each corner,
written from the block's extracted wires with only that corner's cell
views loaded. ``exact_match_table_slow.lib`` and its typical and fast
siblings have the reserved tracks empty, and the ``_filled`` models have a
grounded minimum-width wire on every reserved track, as your router may
leave them. Time your paths through the block with both sets, since your
wires on those tracks slow the block's M6 and M7 nets beside them. Each
model contains:

* a setup and a hold constraint from every input to its clock, as one
  value at a sharp input edge, since the models have no driving cell;
* a clock-to-output delay and slew for every output, as tables over your
  load;
* the clock insertion of each clock (``max_clock_tree_path`` and
  ``min_clock_tree_path``) and the capacitance of every pin.

The models carry no OCV derate and no clock uncertainty, so apply your own
as for any cell. This includes the SRAM's extra 10%, which the block's
constraints add because the SRAM has a typical view only. ``make
check-timing-model`` holds each model to the block's own timing on the same
netlist and parasitics, to within 1% or 0.5 ps on setup and 1% or 3 ps on
outputs. The output tables came out 0.8 to 2.8 ps earlier than the block at
5 fF in that check on the build of commit fe7eb33, because they leave out
the port wire's own capacitance.

The hand-off SDC for ``func`` and ``shift`` is the block's own constraints
written back out, with each budget's reference set to the port register
whose clock arrival is nearest the mean. It keeps every exception but not
its reason, which is in ``constraints/func.sdc`` and
``constraints/shift.sdc``.

Scan
----

The block has eight scan chains. Chains 0 to 6 hold the core domain's
flip-flops on ``core_clk`` and chain 7 the management domain's on
``mgmt_clk``. Every scan cell (``SDFHx1``) has only an inverting output,
so a chain of odd length inverts the data that you shift through it. No
chain crosses a clock domain, so the block has no lockup latches. Add one
wherever you join chains of different clocks.

===== ============ =========== ============
chain clock        flip-flops  inverting
===== ============ =========== ============
0     ``core_clk`` 1,435       yes
1     ``core_clk`` 1,435       yes
2     ``core_clk`` 1,435       yes
3     ``core_clk`` 1,434       no
4     ``core_clk`` 1,435       yes
5     ``core_clk`` 1,435       yes
6     ``core_clk`` 1,435       yes
7     ``mgmt_clk`` 79          yes
===== ============ =========== ============

Hold ``scan_enable`` at 0 in functional operation. At 1 it enables every
clock gate and holds the chip enable and write enable of every SRAM off,
so the table keeps its contents through a shift. Functional outputs are
undefined during shift.

LEF abstract
------------

The block comes with two abstracts, written from the same database. They
differ only on M6 and M7.

====================================== =========================================
abstract                               serves
====================================== =========================================
``exact_match_table.lef``              a chip whose router lays its routes
                                       across the stage on the reserved tracks,
                                       which are open over the whole block
``exact_match_table_obstructed.lef``   a chip that lays those routes as
                                       pre-routes before it routes the rest, and
                                       keeps its router off the reserved tracks
====================================== =========================================

The first abstract tells your router where it may go over the block.

====== ===================================================================
layer  in the abstract
====== ===================================================================
M1-M3  obstructed over the whole block
M4     obstructed except the west pins
M5     obstructed except the north and south pins
M6     obstructed except the 389 reserved tracks
M7     obstructed except the 1,686 reserved tracks
M8     obstructed over the whole block, which carries the block's own mesh
M9     obstructed except the ``VDD`` and ``VSS`` straps, which are pins
====== ===================================================================

Around each pin the obstruction is cleared for one pitch of its layer,
so that your router can reach the pin from the edge. The block's own
wires inside that clearing, such as the wire that leaves the pin, stay
obstructed. The reserved tracks are the only way across the block for
your signals, and they are open exactly where the block has nothing, so
you can route them without checking the block's layout.

In the second abstract M6 and M7 are obstructed over the whole block,
reserved tracks included. Your pre-routes on the reserved tracks are then
drawn against the first abstract or the grid in "Outline and grid".

``make check-abstract`` reads both abstracts against the routed database.
It fails unless every pin matches its port in name, layer and place, every
reserved track is open over the whole block at the grid given in "Outline
and grid" (obstructed over its whole length in the second abstract), every
layer from M1 to M7 is covered elsewhere, and every shape of the block on
M1 to M7 lies under an obstruction or a pin.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
routed database and runs the abstract and model checks, each with its
spoiled copies.

============== ==============================================================
view           contents
============== ==============================================================
GDS            full layout with the kit's cells merged. The SRAMs stay black
               boxes, since the kit ships no layout for them.
LEF abstract   two, as in "LEF abstract" above
Liberty        one model for each corner (SS, TT, FF) with the reserved
               tracks empty and one with them filled, as in "Timing at the
               ports"
netlist        Verilog after scan insertion, repair and the ECO, without fill
               and tap cells
SPEF           one file for every corner, since the kit has one set of
               extraction rules, with the reserved tracks empty, and one
               with them filled
SDC            ``func`` and ``shift``, as in "Timing at the ports"
============== ==============================================================

The views that you read as text (both abstracts, the six models and both
SDC files) are also committed in ``handoff/``, each under a first line
that says it is generated. ``make handoff-refresh`` copies them there from
``build/handoff/``, and every whole sign-off run fails unless they equal
the views that it finds built.

Figures of the current build
----------------------------

Every figure below was measured on the routed database of release 1.1,
built by the run of record from commit 234a589 (run record *Run of record
for release 1.1*). Update this section whenever the routed block changes.

================================== ==================================
figure                             value
================================== ==================================
static IR drop, worst rail         1.63% (11.4 mV) on VDD at 88.3 mW
share of the 3% left to your grid  1.37% (9.6 mV)
setup slack, func, SS / TT / FF    +30.9 / +124.8 / +169.5 ps
hold slack, func, SS / TT / FF     +27.5 / +16.8 / +7.2 ps
the same, reserved tracks filled   setup +9.1 / +99.5 / +146.6 ps,
                                   hold +27.9 / +17.2 / +7.3 ps
mean register clock arrival,       ``core_clk`` 268.9 / 206.2 / 173.4 ps,
SS / TT / FF (sign-off command)    ``mgmt_clk`` 62.2 / 46.4 / 38.1 ps
core clock skew, insertion at SS   72.1 ps, 305.7 ps from the pin
                                   (``make check-clock``, with the
                                   5% derate and the driving cell);
                                   71.8 ps, 309.4 ps filled
SRAM clocks against the mean       58.3 ps before to 2.5 ps after
register at SS                     (``make sram-clock-report``, filled
                                   tracks)
================================== ==================================

The pin map is printed by ``make integration-figures``, and the chain
lengths by ``make scan-shift-routed``. The clock arrivals at each corner
for your clock balancing are printed by ``make integration-figures`` too,
without the OCV derate, as the models carry them.

Open items
----------

* With every reserved track filled, setup at SS is met by 9.1 ps. Your
  scan enable must reach the block within the 381 ps budget of the
  constraints.
* Up to 157.8 um of the clock trunk runs on M6 and M7 tracks beside a
  reserved track, where the last two trunk passes found no middle track.
* Hold constraints and setup constraints are single values at a sharp
  input edge. A slow edge from your driver is not in them.
* Arcs through the SRAM rest on its typical view, so they are estimates at
  every corner.
* The SRAM power in the IR drop is an estimate, since the macros carry no
  power data.
