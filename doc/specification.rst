Kosciusko-EMT specification
===========================

Kosciusko-EMT is the exact-match table of one match-action stage. In every
core cycle it can take a 416-bit key and a 12-bit packet tag from the
stage's match crossbar. It hashes the masked key to one row in each way,
reads that row from every SRAM block, corrects each word, compares the
stored key segments with the key, and returns hit, way, action pointer and
tag to the action engine seven cycles later. A write unit installs entries
in the cycles that carry no key. A register port on the management clock
holds the configuration and the counters.

The block is one level, ``exact_match_table``, built flat on ASAP7 with
about 50,000 standard cells and eight ``fakeram_256x128`` macros. A
hardened slice was rejected because the key bus and the chained read cross
every slice, and each slice edge would then need feedthroughs and its own
budgets.

What you see at the ports and in the registers, including the outcome
wherever two requests meet, is given in *Kosciusko-EMT interface*. This
document says how the block is built.

Data flow
---------

A key enters on the north edge and is captured next to its pins. It is
masked (key mask AND mode mask) and copied once into each logic column,
where the hash units and the table blocks of that column take it. Each
hash unit is a CRC-8 over the 416 masked key bits, with its own primitive
polynomial and its own seed. A chain uses the row of its head's unit, and
the units of its tails are idle. Each table block selects its key segment
by position, reads its SRAM at the chain's row, corrects the word with a
Hsiao SEC-DED decoder and compares segment, valid and error state. The
way selection at the south middle ANDs the blocks of each chain, checks
that every block carries the head's version, picks the lowest hitting way
and registers the result next to the south pins.

The write unit in the west region stages one entry and writes it in SRAM
cycles that carry no looked-up key. The register port, also in the west,
passes each access to the control registers in the core domain through a
four-phase handshake.

Parameters
----------

==================== ======= =============================================
parameter            default range
==================== ======= =============================================
``NUM_BLOCKS``       8       6 to 10 (this floorplan serves 8 to 10)
``PRE_SRAM_STAGES``  3       3 or 4
``POST_SRAM_STAGES`` 1       1 or 2
``SCAN_CHAINS``      8       chains 0 to 6 core, chain 7 management
==================== ======= =============================================

Every other count follows from these, and none is typed in separately in
the RTL. With ``PRE`` and ``POST`` for the two stage parameters:

================================= ======================= =======
derived value                     rule                    default
================================= ======================= =======
way and block index width ``W``   ``$clog2(NUM_BLOCKS)``  3
logic columns                     ``(NUM_BLOCKS+1)/2``    4
latency, key to result            ``PRE + POST + 3``      7
free-slot look-ahead tap          stage ``PRE - 2``       stage 1
read-to-write distance ``R``      ``POST + 3``            4
segment delay after stage ``PRE`` ``POST + 1``            2
tag delay before the result stage ``POST + 3``            4
================================= ======================= =======

The latency budget of the stage is nine cycles. The spare-stage settings
(``PRE`` = 4, ``POST`` = 2, or both) give 8 or 9, so there is room for one
stage on each side of the SRAM if placed timing asks for it. Only the
defaults are built into the layout.

Pipeline
--------

A key sampled at edge ``n`` loads the register of stage ``k`` at edge
``n + k - 1``. The receiver samples the result at edge ``n + 7``.

===== ============================= ========================================= ===============
stage unit                          work                                      registered
===== ============================= ========================================= ===============
1     ``key_input``                 capture at the north pins                 valid, lookup
                                                                              (key_valid AND
                                                                              enable), tag,
                                                                              key
2     ``key_input``                 apply both masks, drive the key along     one masked key
                                    the north band                            copy per column,
                                                                              valid, lookup,
                                                                              tag
3     ``hash_unit``,                CRC tree, segment select by mode          row per head
      ``table_block``                                                         unit, segment
                                                                              per block
4     ``table_block``               select lookup row or write command        SRAM address
                                                                              latch
5     ``table_block``               SRAM read, syndrome, correction           corrected word
6     ``table_block``               segment, valid and error compare          match, version,
                                                                              action, error
                                                                              flags
7     ``way_select``                version check, chain AND, priority pick,  result
                                    action select
===== ============================= ========================================= ===============

With ``PRE`` = 4 a second copy stage follows stage 2, and with ``POST`` = 2
a raw-word register stands before the decoder. The result registers are
on the ungated clock and load zeros when their stage is not valid, so the
outputs other than ``result_valid`` are 0 without a result.

The segment register of stage 3 is delayed by two registers so that it
meets the corrected word of its own key. The tag waits in four registers
inside ``way_select`` before the result register.

Units
-----

Every module has its own file under ``rtl/``, named after the module.

======================== ==========================================================
module                   contents
======================== ==========================================================
``exact_match_table``    top level, port list of the interface
``key_input``            capture registers, key mask (reset all ones), mode mask,
                         column copies, free-slot look-ahead
``hash_unit``            CRC-8 tree, polynomial as a parameter, seed register,
                         row register
``table_block``          local command register, address and write select,
                         ``secded_encoder``, ``sram_256x128``, ``secded_decoder``,
                         segment delay, ``segment_compare``, readback register
``segment_compare``      104-bit segment compare with valid and error terms
``way_select``           version check, chain AND, priority pick, tag delay, result
                         registers, lookup events
``write_unit``           staging buffer, free-slot use, version sequence, action
                         update, table clear, indirect operations, command bus
``control_registers``    core-side registers and counters, indirect commands,
                         core side of the handshake
``register_port``        management side of the handshake, acknowledge synchronizer
``clock_gate``           wrapper of the ICG cell
``synchronizer``         two-flop level synchronizer with a reset value
``reset_synchronizer``   two-flop reset synchronizer
``sram_256x128``         wrapper of ``fakeram_256x128``
``secded_encoder``,      Hsiao (128,120) check bits, syndrome and correction
``secded_decoder``
======================== ==========================================================

The encoder sits in each table block, after the merge that an action
update needs, because the merged word exists only there. The write unit
sends 120 data bits, or all 128 for a raw write.

Write unit
----------

Command timing
~~~~~~~~~~~~~~

In each cycle the write unit looks at the lookup bit of stage ``PRE - 2``
(``slot_busy_ahead``). That key will own the SRAM cycle that a command
issued now would reach, because the command passes two registers (the
write unit's command register and the block's local command register)
before the SRAM address latch, while the key passes from stage
``PRE - 2`` to stage ``PRE + 1``. If the bit is 0 the write unit may issue
one command. The command names a set of blocks, a row, read or write, and
the word.

The write port has an input register. Every transfer is captured at the
edge that takes it and decoded in the next cycle, because the port's
inputs arrive 520 ps into the cycle and the ownership and completeness
logic behind them is deeper than the 400 ps that are left. For the same
reason the staging owner that the register port's refusal logic reads is
purely registered. A register-port staging command that meets a
write-port transfer at the same edge is refused one cycle later, and
``write_ready`` is held low for that cycle.

Where the commands fall, with either spare stage and for every operation:

* Each SRAM cycle is numbered by the edge that loads its address, which is
  edge ``n + PRE`` for a key sampled at edge ``n``.
* A write-port operation whose last transfer is at edge ``T`` takes the
  first free cycle from ``T + 5`` on. Each later command takes the first
  free cycle after the one before, and a write that depends on a read
  takes none earlier than ``R`` cycles after it.
* Unless something else holds it low, ``write_ready`` is sampled 1 again
  at the edge before the cycle of the operation's last command.

With the defaults and every SRAM cycle free, ``write_ready`` is low for 10
cycles after the last transfer of an L = 4 entry, 8 for L = 2, 3 for an
L = 1 entry or a delete, and 7 for an action update. For L = 4 the head
read takes cycle ``T + 5``, the tails ``T + 9`` (``R`` = 4 after the
read), ``T + 10`` and ``T + 11``, and the head ``T + 12``, so
``write_ready`` is low from edge ``T + 1`` to ``T + 10`` and sampled 1 at
``T + 11``. A key sampled at that edge reaches the SRAM at ``T + 14``,
after the head write, so it already sees the new table.

A read returns through the block's readback register, which is separate
from the corrected-word register of the lookup path. The readback register
holds the corrected word and its error flags until the next internal read,
and the write unit takes it over a 32-bit return bus, 32 bits at a time
for indirect reads, or only the version and flags during a commit.

The read-to-write distance ``R`` counts the SRAM cycle of the read, the
``POST`` stages to the readback register, one cycle for the trip west and
the write unit's decision, and the two command registers. A write that
depends on a read reaches the SRAM no earlier than ``R`` cycles after it.

Sequences
~~~~~~~~~

================================ =========================================================
operation                        SRAM cycles used
================================ =========================================================
entry, ``L`` = 1                 one write, version 0
entry, ``L`` = 2 or 4            head read, then from ``R`` cycles on the tails one per
                                 free cycle, highest position first, with version
                                 ``v + 1`` (mod 8), then the head with ``v + 1``
entry, head uncorrectable        head read, head written invalid with version 0, tails
                                 and head with version 1
action update                    head read, head rewritten ``R`` or more cycles later with
                                 its own segment, valid bit and version and the new action
                                 pointer, merged in the block
action update, head              head read, head written invalid with version 0
uncorrectable
delete                           head written all zero
table clear                      256 writes of an all-zero word, every block at once
indirect read                    one read, four 32-bit beats into ``IND_DATA``
indirect raw write               one write of the whole word
================================ =========================================================

No operation reads a word twice, so each ends after at most ``L + 2``
free cycles and the wait of ``R`` after its read. At full load there is
one free cycle in sixteen, and a commit at ``L`` = 4 takes about 80 core
cycles. ``write_ready`` is sampled 1 again at the edge before the cycle
of the operation's last command, so every key sampled at or after that
edge finds the new table.

Between the first tail write and the head write the head and the tails
disagree on the version, so neither the old nor the new key hits. Every
lookup reads all blocks of a chain in one SRAM cycle and cannot see a word
half written. The ordering between the write port, the register port and
a clear is given in *Kosciusko-EMT interface*, section "Where requests
meet".

Clocks and resets
-----------------

Both clocks come from pins and are used undivided. ``core_clk`` runs at
1.05 GHz (952 ps) and ``mgmt_clk`` at 250 MHz (4.0 ns), asynchronous to
each other. In scan shift both run at 100 MHz.

The core clock rate follows from the traffic. 600 Gb/s of minimum-size
Ethernet is 893 Mpps, the write slot raises it by 16/15 to 952 Mpps, and
about 10% for recirculation gives 1,048 MHz, rounded to 1.05 GHz.

Every flip-flop has a synchronous reset from its domain's reset
synchronizer. The SRAMs have no reset. The crossings are these:

====================== ============= ================================ ===========
synchronizer           domain        input                            reset value
====================== ============= ================================ ===========
core reset             core          ``core_rst_n``                   in reset
management reset       management    ``mgmt_rst_n``                   in reset
request                core          request level of the port        none, follows the request
acknowledge            management    acknowledge level of the core    1
====================== ============= ================================ ===========

The reset synchronizers assert and release synchronously, so a reset pin
is only seen while its clock runs. Write, address and data of a request
are held by the management side while the request is high, and the
response data by the core while the acknowledge is high, so these buses
cross without synchronizers.

A reset of one domain alone does this:

=============== ====================================================================
reset           effect
=============== ====================================================================
core alone      The pipeline, the staged entry, the command bus and every register
                and counter return to their reset values. ``result_valid`` and
                ``write_ready`` are 0, and ``STATUS.clear_required`` is 1, so a
                clear must run before lookups resume. The SRAM keeps its words. A
                register request waits and is performed after the core leaves
                reset.
management      The register port returns to idle with ``reg_ack`` at 0. The core
alone           drops an access that it has not yet performed when the request
                falls, and keeps the effect of one that it has. The port takes no
                request until the acknowledge has been seen low through the whole
                synchronizer. Lookups, writes and the configuration are not
                affected.
=============== ====================================================================

Clock gating
------------

Every pipeline data register group is clocked through ``clock_gate``
(``ICGx1_ASAP7_75t_L``) with the enable "stage valid OR domain reset".
The reset term lets the synchronous reset reach every gated flip-flop.
Valid bits and the result registers are on the ungated clock. The test
enable of every gate is ``scan_enable``.

The readback register opens only for internal reads, and the
corrected-word register only for lookups. A hash unit that is not a head
in the current mode never loads its row register, and a block beyond the
last way never sees a lookup, so both stay gated.

Scan
----

Every flip-flop becomes ``SDFHx1``. Its only output is QN, so each cell
inverts and a chain of odd length inverts its pattern. Chains are stitched
by location after placement, each within one clock domain, so no lockup
latch is needed. Chains 0 to 6 hold the core domain and chain 7 the
management domain. No chain ends on the first flip-flop of a synchronizer.
``scan_enable`` also holds the chip enable and write enable of every SRAM
off, so shifting never changes the table. The scan ports sit on the west
edge.

In the functional mode ``scan_enable`` is timed as a core-domain input
and its tree must reach every SE pin within one core period. Two things
in its tree are set by the ECO rather than left to repair. The 79 SE pins
of the management domain, which the placed tree reached only by a detour
to the east and back, get a buffer of their own on the port's net. Where
the rest of the tree has under 40 ps of setup slack, single-load buffers
within 20 um of their buffer load are removed and the remaining buffers
become SLVT ``BUFx12f`` (``BUFx16f`` above 16 loads); elsewhere the weak
levels stay, because the flops near the port need their delay for hold at
FF (record *Scan enable tree*).

Floorplan
---------

The outline is a strip between the crossbar (north) and the action engine
(south). The macros stand upright against the south core edge in mirrored
pairs, with their pin edges facing a shared logic column. In R0 the pins
of ``fakeram_256x128`` are on the west edge, with clock, enables and
address at the north end and read data at the south end, which follows
the flow from key to result. Even blocks are placed MY and odd blocks R0.
Neighbouring pairs abut back to back, every macro sits flush with the
south core edge, and the last one also with the east edge, because a row
shorter than 14 um beside a macro cannot hold a tap.

.. code-block:: text

                       north: key pins, core_clk, key_valid
   +--------+---------------------------------------------------------------+
   |        | capture registers, masks, key bus (north band, 11 um)         |
   | west   +----+----------+---------+----------+---------+-------+---------+
   | region | B0 | column   | B1 | B2 | column   | B3 | B4 | ...   | B7      |
   |        | MY | 0-1      | R0 | MY | 2-3      | R0 | MY |       | R0      |
   | write  |    | hash,    |    |    | way      |    |    |       |         |
   | unit,  |    | decode,  |    |    | select   |    |    |       |         |
   | control|    | compare  |    |    |          |    |    |       |         |
   +--------+----+----------+----+----+--result--+----+----+-------+---------+
                       south: result pins

Size
~~~~

The figures below are the first estimates of the plan. The trial
synthesis gave 48,760 cells and 7,502 um² of standard cells at
``NUM_BLOCKS`` = 8, and the floorplan script sizes the core from the
synthesized area with the scan flops and a repair allowance. The result
is a core of 427.248 x 95.04 um in a die of 431.616 x 99.584 um, which
the trial placement fills to 49% (run records *Trial synthesis and block
count* and *Trial placement*).

============================ =====================================================
item                         derivation
============================ =====================================================
macro area                   16.72 x 84.0 = 1,404.5 um², eight = 11,236 um²
cell area                    about 9,000 um² (50,000 cells after scan and repair)
core at 50% utilization      2 x (11,236 + 9,000) = 40,472 um²
core height                  84.0 um of macro + 11 um north band = 95 um, which is
                             352 rows of 0.27 um (95.04 um)
core width                   40,472 / 95.04 = 426 um
aspect                       426 / 95 = 4.5
padding                      38,000 cells x 2 sites x 0.01458 um² = 1,108 um²
row area                     40,472 - 11,236 = 29,236 um²
row density                  9,000 / 29,236 = 31%, or 35% with the padding
============================ =====================================================

Utilization is counted as the sign-off command counts it (cells, taps and
macros over the core), so the padding sites are not in it. They come out
of the rows' free area, which the table shows has room for them.

The die is the core rounded up to a multiple of 0.256 um in each
direction (426.24 um is 1,665 such steps). The macros leave 426 - 8 x 16.72
= 292 um of full-height logic, shared by the west region and the four
columns in proportion to their cell area at trial synthesis.

With 10 blocks, and the cell area scaled to about 11,250 um², the core
grows to 2 x (14,045 + 11,250) = 50,590 um², and the strip keeps 4.5:1 at
about 477 x 106 um with a wider north band. With 6 or 7 blocks the
upright macros still fix the height at 95 um, and the strip can't be both
4.5:1 and 50% full, so those counts need another macro arrangement before
RTL freeze.

Pins
~~~~

====== ===================================================================
edge   pins
====== ===================================================================
north  ``key_data``, ``key_tag`` spread over the width, ``key_valid`` and
       ``core_clk`` at the middle
south  ``result_*`` under column 2-3, where ``way_select`` sits
west   write port, register port, ``scan_*``, ``mgmt_clk``, both resets
east   none
====== ===================================================================

``key_valid`` drives the enables of the capture clock gates along the
whole strip, so it is placed at the middle of the edge to halve its
longest wire.

East-west tracks
~~~~~~~~~~~~~~~~

A wire between logic columns crosses a macro pair on M6 or runs through
the north band. The macros obstruct M1 to M4 only.

============================= ==================================================
route                         free tracks
============================= ==================================================
M6 over the macros            84.0 / 0.064 = 1,312 tracks, less every fourth = 984
north band, M4                11 / 0.048 = 229
north band, M6                11 / 0.064 = 171, less every fourth = 128
total                         1,341
============================= ==================================================

The demand at the cut between B1 and B2 is:

================================================================ =====
group                                                            wires
================================================================ =====
key bus from the capture registers to the column copies          416
key mask write data (32), word strobes (13) and read data (32)   77
command bus: word 128, row 8, block selects 6, controls 4        146
return bus: data 32, status 6, block selects 6, beat 2           46
seeds: write data 8, strobes 6, read data of units 2 to 7 (48)   62
compare results of blocks 0 and 1, 18 each                       36
head row of a chain of four                                      8
pipeline control, tag, mode, reset, scan enable, events (about)  24
scan chains                                                      7
total                                                            822
================================================================ =====

That is 61% of the free tracks, and the cut between B3 and B4 comes to
about the same (816) because it carries the results of four blocks. Both
are just above the aim of 60%, before the capture registers' own wiring in
the north band and the clock trunk are subtracted. The seed and mask read
data (80 wires) can move onto the return bus if the congestion report of
the trial placement shows overflow at these cuts, which brings them to
about 55%.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 straps over rows and
macros (the macro supply pins are on M4), ladders on M6 and M7, and a mesh
of M8 and M9 straps. The block's supply pins are its M9 straps. No supply
wire or via lands on a reserved track, and every reserved track keeps the
kit's spacing to the grid, so that a minimum-width wire can follow it from
die edge to die edge.

That spacing sets the width of the M6 and M7 straps. Two reserved tracks
are 0.256 um apart, the kit allows M6 and M7 widths of 0.032 um, 0.16 um,
0.288 um and wider, and any wire wider than 0.032 um needs 72 nm to its
neighbour. A 0.16 um strap with a minimum-width wire on each side would
take 0.16 + 2 x 0.072 + 0.032 = 0.336 um, more than the 0.256 um between
the reserved tracks, so no strap wider than a track fits. Each M6 and M7
strap is therefore a ladder of three 0.032 um wires on the three free
tracks of one group of four, 32 nm from each other and from the reserved
tracks. A ladder carries 0.096 um of metal, 60% of a 0.16 um strap.

The ladders' vias are staggered to keep the deck's cut spacing, which is
33 nm on V5 and 45 nm on V6 and V7:

======  =============================================================
cut     placement
======  =============================================================
V5      M5 strap to M6 ladder: two cuts on each outer wire, 36 nm either
        side of the strap's centre, one on the middle wire at the centre
V6      M6 ladder to M7 ladder: the four corners and the middle of the
        nine crossings, 45.3 nm apart corner to corner
V7      M7 ladder to M8 strap: one cut every 160 nm along each wire, the
        middle wire's 80 nm out of step with its neighbours'
======  =============================================================

The limit is a static drop of 3% per rail (21 mV at 0.7 V), computed from
the workload's activity with 3.5 mW added for each macro. The macros
alone draw 28 mW, 40 mA at 0.7 V. Narrow ladders at the pitch of the
0.16 um straps would raise the drop, so the current is given a short way
to M8 instead. M8 carries only power, so its straps cost no signal track,
and at 5.376 um for each net (VDD and VSS 2.688 um apart) no point of an
M7 ladder is more than 2.7 um from an M8 strap of its net. The ladders
are spaced as follows:

=====  ==============================  ===========================  ==============
layer  ladders of one net              signal tracks taken          before (0.16 um)
=====  ==============================  ===========================  ==============
M6     32 groups (8.192 um) apart      69 of 1,167 free tracks      102
M7     22 groups (5.632 um) apart      456 of 5,058 free tracks     456
=====  ==============================  ===========================  ==============

The M6 ladders stand further apart than the M7 ones because M6 carries the
east-west routes through the crowded cuts between the logic columns. On one
placement, OpenROAD's drop analysis (default activity, so lower in absolute
terms than the sign-off figure) gave these drops per rail:

==========================================================  ============
grid                                                        VDD / VSS
==========================================================  ============
0.16 um straps every 22 groups, M8 every 21.504 um          1.78 / 1.78%
ladders every 22 groups, M8 every 21.504 um                 2.03 / 1.75%
ladders every 22 groups, M8 every 10.752 um                 1.72 / 1.52%
ladders on M6 every 32 groups, M7 every 22, M8 10.752 um    1.84 / 1.71%
ladders every 22 groups, M8 every 5.376 um                  1.54 / 1.48%
ladders on M6 every 32 groups, M7 every 22, M8 5.376 um     1.67 / 1.63%
==========================================================  ============

The last row is built. With the 0.16 um straps the sign-off command
measured 2.57% on the routed block of release 1.0. On the routed block of
release 1.1 it measures 1.63% on VDD and 1.43% on VSS (run record *Run of
record for release 1.1*), which leaves 1.37% of the 3% to the chip.

Clock tree
----------

The ``core_clk`` root is at the middle of the north edge. The trunk runs
east and west along the north band on M6 and drops on M7 into each logic
column and the west region. Leaf nets use M2 to M5. The targets at the slow
corner are 80 ps of skew and 350 ps of insertion delay. The clock gates
and every buffer above the last level are SLVT, and the last-level
buffers are LVT. An RVT tree would exceed the insertion limit, and an LVT
tree with the trunk on the middle tracks came to 358.8 ps once routed.
With the upper levels SLVT, the placement estimate of the latest register
group falls from 360.0 to 310.9 ps (run record *SLVT upper clock tree*).
The leaves stay LVT so that the threshold swap after routing can still
speed up the clock of a late register group (last paragraph of this
section).

Each SRAM takes its clock from a copy of the tree buffer that, by the
placement estimate, clocks it about 40 ps ahead of the mean register
arrival, which helps both its 50 ps hold and the read stage at the cost
of the address path. On the routed block the SRAM clocks land from
63.3 ps before to 16.0 ps after the mean register
arrival at SS. That window is accepted rather than trimmed to 40 ps,
because every SRAM keeps positive setup slack on both its address side
(at least 18.5 ps) and its read side (at least 15.7 ps) at
SS, and positive hold at its inputs (at least 9.8 ps) at FF, with
the reserved tracks filled (``make sram-clock-report``, record *Sign-off
of the threshold-swapped block*).

Every clock gate that clocks more than 24 registers, or registers more
than 40 um apart, is copied by location before the tree is built, and
each copy is an ICGx2. The gates are then plain sinks of the core tree,
and register groups that arrive more than 60 ps before the latest get
one buffer each until none does (run record *Clock tree with split
gates*).
Each tree buffer that feeds no other clock buffer and whose sinks spread
over more than 20 um, or lie on both sides of an SRAM, is then split into
one copy for each group of nearby sinks, placed among them, and the
groups are evened out again (run record *Clock leaf split*). Such a
buffer is a last-level buffer when it drives registers or SRAMs only,
and a buffer above that level when it drives clock gates, whose nets are
trunk.
``mgmt_clk`` has a small tree in the west region under the same layer
rule.

The trunk is routed before the logic and alone. While it is routed, M2 to
M5 are obstructed everywhere except in a window of half the pin-access
distance around each trunk pin, and trunk nets that still leave a shape
below M6 beyond pin access are routed again with only their own windows
open, in four more passes. The first pass and the next two keep the
trunk off the tracks beside reserved ones. The fourth opens every free
track and narrows the windows to a quarter of the distance, and the fifth
keeps the tracks open with half-size windows again. A pass whose result has a router violation runs
once more in a new session without the stray nets named in the
violation, which keep their wires of the pass before. The routed trunk is then held as fixed wiring while the logic is
routed, and every ECO round holds it the same way (record *Clock trunk
layers*). The router keeps only the plain spacing to held wiring and not
the kit's end-of-line and corner rules, so each held trunk shape is grown
by an obstruction that only the logic sees: 64 nm along the wire and one
pitch across on M4 and M5, 20 nm along it on M2 and M3, and along it to
40 nm on M6 and M7. No routing pass releases the trunk, and a trunk pass
that leaves a router violation is replaced by the pass before it (record
*Power grid ladders and trunk keep-out*).

A clock gate often drives one buffer whose input stands about 1.1 um from
the gate's output, and the router joins such a pair on M2 straight through
the obstruction between their windows. After the first routing pass, each
trunk net that strays in this way, with one load and both pins within
3 um, is drawn by ``flow/trunk_stubs.tcl`` instead. At each pin a stack of
the kit's default vias rises from the router's access point to M5, with
short steps on M2, M3 and M4 that keep every wire on a track and above its
layer's minimum area, and one M6 wire on the middle track of a group of
four joins the two stacks. Each shape is checked with the kit's spacings
against the supply wiring, the routed trunk, the obstructions and the cell
shapes before it is written. A net that finds no room is left to the later
router passes, and a drawn net carries the property ``trunk_drawn`` and is
never routed again.

After the logic is routed, the timing ECO repairs on the extraction with
the reserved tracks filled, in up to four rounds, each of which routes
again only the nets whose pins changed or moved, with the trunk held. The
first three repair slew, capacitance, setup and hold. The fourth repairs
slew and capacitance alone, so that it leaves no new setup or hold miss
behind, and splits each net whose long wire keeps a pin within 10 ps of
the 320 ps limit with one buffer halfway between the driver and the far
loads, which the resizer does not do on extracted wires (run record
*Clock trunk through clock gates*).

The last round's wires can still leave a pin over the slew limit or a setup
path short, which only more routing could mend by resizing. The last
stage therefore swaps cells to their SLVT twins, which have the same
footprint and pins in the kit, so that no wire changes: at SS in the
functional mode, on the filled and then on the empty extraction, the
driver of every pin within 10 ps of the 320 ps slew limit and every cell
on the worst path to every endpoint within 5 ps of setup. A clock gate at
the end of a gating check is swapped only once no cell on the data paths
is left to swap. The registers on port paths must stand within 5% of the
period (47.6 ps) of the mean clock arrival, and the filled tracks slow
some leaf branches, so every register clocked more than 45 ps after the
mean of the core clock's registers at SS has the nearest clock driver
above it that has a faster twin swapped, at most four levels up. Both
moves shift the clock of some registers by a few ps, which the clock
report measures. At FF in both
modes and on both extractions, a swapped cell whose own pins, or for a
clock gate the outputs of its registers, keep less than 3 ps of hold is
swapped back (record *Threshold swap*).

Manufacturability rules
-----------------------

The rules are built by script from the installed kit and only tighten it.

* Clock nets from the root to the last buffer level are routed on M6 and
  M7, except for pin access. These trunk nets are every net from a clock
  pin to the input of a last-level buffer: a net is trunk when it feeds a
  clock buffer or inverter, or a clock gate whose output net is trunk, so
  the net from a tree buffer into a clock gate is trunk whenever a buffer
  follows the gate. Pin access is a wire or via below M6 that
  lies wholly within 1 um of a pin of its own net, which holds the via
  stack and the short jog onto the first free M6 or M7 track.
* Every cell with five or more pins in the kit LEF, supply pins included,
  has one free site on each side, where only filler, tap or decap cells
  may stand. This pads NAND2, XOR2 and every flip-flop, about 38,000
  cells.
* Every fourth M6 and M7 track, counted from the die origin, stays clear.
  The die's origin and size are multiples of four tracks (0.256 um), so
  the reserved tracks of abutted copies in R0 line up. Mirrored copies
  need an offset, given in *Kosciusko-EMT integration notes*, section
  "Placement".

The LEF abstract obstructs M1 to M7 over the whole block except on the
reserved tracks, which are left open for the chip's router. A script on
the routed database measures the three rules: no clock trunk wire below
M6 outside pin access, padding beside every listed cell, and no wire on a
reserved track.

Timing budgets
--------------

All figures are at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and
10% on the SRAM, which has only a typical view. Port budgets count from
the mean clock arrival at the port registers.

======================================= =======================================
item                                    budget
======================================= =======================================
core cycle                              952 - 29 uncertainty = 923 ps
key inputs, pin to capture register     952 - 380 - 29 = 543 ps
result outputs, register to pin         952 - 430 - 29 = 493 ps
write port, both directions             952 - 520 - 29 = 403 ps
register port, both directions          4,000 - 2,000 - 120 = 1,880 ps
SRAM read stage                         240 ps macro (218 ps typical + 10%),
                                        683 ps for wire, syndrome, correction
                                        and setup
SRAM inputs                             50 ps setup and 50 ps hold
core hold uncertainty                   8 ps, also at FF
management cycle                        4,000 - 120 = 3,880 ps
SLVT share                              at most 32% of cells
scan shift                              10 ns, ports at 40% of the period
======================================= =======================================

The block's database has the reserved M6 and M7 tracks empty, but the
chip routes its own wires there, so a wire on the track beside a reserved
one sees a switching neighbour in the chip that the block's extraction
does not. Timing is therefore closed twice: once on the block as routed,
and once on a copy with a minimum-width wire on every reserved track, in
both modes at SS and FF. The hand-off timing views come as two sets for
each corner, one extracted with the reserved tracks empty and one with
them filled, and the chip times its paths through the block with both.

The wires of the filled copy are drawn as VSS special wiring, so the
extraction counts the coupling of each neighbour to them as capacitance to
ground. The chip's nets on these tracks, their drivers and their switching
windows are not known at the block, and the sign-off timing counts every
coupling capacitance as capacitance to ground at a factor of one, so nets
of their own would only add undriven nets to the netlist. Every reserved
track is filled from die edge to die edge, which the ladder grid allows
(section "Power grid"). The clock trunk runs on the middle track of each
group of four where it can, so that the filled tracks are never its
direct neighbours.

Throughput is one key per cycle outside the write slots. With one cycle
in sixteen free, 15/16 x 1.0504 GHz = 984.8 M lookups/s, against the
required 980 M (0.98 G) lookups/s. The workload run reports it as lookups
per microsecond.

Verification
------------

A reference model package (``emt_model_pkg``) comes before the RTL. It
computes the CRC rows, the Hsiao check bits and the expected result of
every key from its own copy of the table, and it applies the visibility
rules of the interface to writes in flight. The self-checking testbench
drives the ports from *Kosciusko-EMT interface* alone and compares every
result with the model.

======================== ======================================================================
test                     what it does
======================== ======================================================================
``workload``             keys in 15 of 16 cycles with installs, deletes and action updates
                         throughout. It measures lookups per microsecond and gives the activity
                         for power
``chain1``,              lookups and installs in each chain length over every way
``chain2``,
``chain4``
``update``               installs sharing segment 0 with live entries in back-to-back free
                         cycles, action updates under full traffic, deletes, every
                         ``write_operation`` code
``errors``               single and double errors injected by raw writes, a double error in a
                         head followed by an update of that entry, the error counters
``mode``                 mode change with entries installed, enable before and after the
                         clear, mask and seed writes while enabled, keys while disabled,
                         ``write_ready`` from reset and mode write until the clear ends
``indirect``             indirect installs under traffic, raw write while enabled, staging
                         contention between the ports, abandon
``core_reset``           core reset alone in mid-traffic and mid-commit, with an access in
                         the first cycle after it
``core_reset_access``    core reset under full traffic with commits in flight. An entry is
                         offered on the write port from inside the reset, and a register
                         write is raised inside the reset, at its release or just after it.
                         Entries at rest are read back before the clear
``core_reset_handshake`` register reads and writes that the core answered before its reset,
                         with the request held through the reset or lowered inside it
``mgmt_reset``           management reset alone with an access pending, and an access in the
                         first cycle after it
``mgmt_reset_access``    register requests raised inside a management reset, dropped there
                         or held through its release, with writes in flight or the write
                         port idle, and a key, a transfer and a register access in the first
                         cycle after it
``random``               random mix of all of the above, seed 7
``seeds``                seed writes read back at once and back to back, installs and lookups
                         under new seeds, a seed write while enabled. It runs the management
                         clock at 0.1 ns, so that a seed write that takes too many core
                         cycles shows in the next access. The domains are asynchronous, so
                         any clock ratio is a legal case
======================== ======================================================================

Each run of the testbench names one test, or several joined by ``+``, which
then run in turn and each start from a reset of both domains. The sign-off
command allows twelve runs, so the reset tests share two of them
(``core_reset+core_reset_access+core_reset_handshake`` and
``mgmt_reset+mgmt_reset_access``).

Each reset is tested alone in mid-traffic, and every port is offered an
access in the first cycle after each reset ends, which is edge ``H + 2`` of
*Kosciusko-EMT interface*, section "Clocks and resets". The tests that show
each case are these:

=========================== ========================== ================================================
case                        tests                      outcome checked
=========================== ========================== ================================================
core reset alone, in        ``core_reset``,            ``result_valid`` and ``write_ready`` are 0,
mid-traffic                 ``core_reset_access``,     registers and counters read their reset values
                            ``core_reset_handshake``   and ``STATUS`` reads 1. Entries at rest read back
                                                       unchanged. An access that the core answered
                                                       before the reset keeps ``reg_ack`` and its data,
                                                       and it is not performed again
management reset alone, in  ``mgmt_reset``,            ``reg_ack`` and ``reg_rdata`` are 0, and a
mid-traffic                 ``mgmt_reset_access``      pending access is dropped or kept. Lookups,
                                                       write-port operations and the configuration
                                                       are not changed, and ``write_ready`` stays 1 on
                                                       an idle write port
first cycle after the core  ``core_reset_access``,     the key at ``H + 2`` gives its result. The
reset                       ``core_reset``             offered entry is held off by ``write_ready`` = 0
                                                       until the clear ends and is then taken and
                                                       found. A register write raised inside the reset
                                                       or at its release is answered only after it and
                                                       takes effect once
first cycle after the       ``mgmt_reset_access``,     the key and a write-port transfer offered in the
management reset            ``mgmt_reset``             first core cycle after ``H + 2`` are taken and
                                                       give correct results. A register access sampled
                                                       at ``H + 2`` returns or writes the right value
no transfer while the logic ``core_reset``,            keys sampled in a core reset give no result, and
behind a port is in reset   ``core_reset_access``,     an entry offered through it is not taken.
                            ``mgmt_reset_access``      Register requests raised in a core reset are not
                                                       answered before it ends. A request held inside a
                                                       management reset is never performed
=========================== ========================== ================================================

Each check of ``core_reset_access``, ``core_reset_handshake`` and
``mgmt_reset_access`` was seen to fail once on a scratch copy of the RTL
with a reset fault, or of the testbench with a wrong expected outcome (run
record *Reset tests*).

Known weaknesses of the testbench, found by drawing mutants with other
seeds (``signoff run --only mutants --seed 2`` and ``--seed 3``):

* A wrong comparator bit in one block's decoder is caught only by a
  single error at that bit in that block. The bench injects 43 single-error
  positions and one double error in each block, not all 1,024.
* A management reset synchronizer that releases one edge early, and held
  request fields that a management reset corrupts, change no outcome that
  the interface specifies, because the acknowledge synchronizer resets
  high and a dropped access is an allowed outcome.
* A register write to ``IND_DATA`` in the same cycle as a read-result beat
  cannot be told apart from a write just before the copy.
* An entry whose last transfer meets a ``MODE`` write or a clear at one
  edge is erased by the clear that follows, so only ``COMMIT_COUNT`` could
  show the difference, and the bench allows either count.
* The ``CONTROL.enable`` ordering check compares the keys of one enable
  write. A block that let some keys see the new value 12 cycles late is
  caught, but one that lets them see it 3 cycles late is not.

The testbench drives the register port and both resets through
edge-triggered copies. Verilator does not wake combinational logic that
reads a variable written inside a class method, so a netlist gate on such
an input would otherwise keep its old value for a clock, and the
gate-level runs would fail where silicon would not.

Further runs:

* The spare-stage regression builds the RTL once with ``PRE`` = 4 and once
  with ``POST`` = 2, and runs the workload and the longest chain against
  the model at latency 8.
* A filled-track timing run (``make filled-timing``), on a copy of the
  routed database with a wire on every reserved M6 and M7 track,
  extracted and timed by the sign-off command in both modes at SS, TT
  and FF. The ECO repairs on the same filled extraction.
* A four-state reset simulation in Icarus starts from unknown inputs and no
  initial values, releases both resets, and fails if any control output is
  still unknown.
* A scan shift simulation on the scan-inserted netlist shifts a pattern
  through every chain in shift mode and checks it at ``scan_out``,
  inverted where the chain length is odd.
* Two Murphi models run by ``make model``, checked with rumur and its C
  compiled at ``-O2 -mcx16``. The entry-update model follows one row of one way at ``L`` =
  2, cycle by cycle, with the lookup pipeline, the look-ahead, ``R``, the
  readback register and the free-slot pattern, and checks that no lookup
  hits a mixture of two entries, that every operation ends and that the
  staging buffer has one owner. The register-handshake model has both
  synchronizers, a reset of each side and the posted indirect command, and
  checks that every acknowledge answers its own request and that no access
  is lost or performed twice except as the interface allows. Keys are
  reduced to a few values and counters are left out. Each model must end
  within five minutes.

CI runs the lock, design, testbench, mutant and coverage checks of the
sign-off command, the four-state reset simulation, the flow through global placement, the
early sign-off on the placed design, and a script that holds the placed
design to the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers). ``make signoff``
rebuilds the block to GDS and runs the whole sign-off and the scripts
above. Which of these runs has been made, and with what result, is
recorded in the run table in ``runs/``.
