Trial synthesis and block count
===============================

The trial synthesis sets ``NUM_BLOCKS``, which the requirements allow from
6 to 10, to the count whose synthesized standard-cell instances come
nearest the planned 50,000. Each count was synthesized from one RTL
snapshot with ``make synth NUM_BLOCKS=N`` (Yosys with ``read_slang``, the
SS Liberty of all three threshold flavours, flops mapped to LVT
``DFFHQNx1``). Cells are standard-cell instances, macros not counted.

==============  ==========  =======  ======  ==========================
``NUM_BLOCKS``  std cells   flops    SLVT    std-cell area (um2)
==============  ==========  =======  ======  ==========================
6               38,474      8,214    1,829   5,950
7               43,741      9,370    2,139   6,803
8               48,760      10,119   2,335   7,502
9               53,416      11,278   2,483   8,329
10              58,382      12,029   2,585   9,014
==============  ==========  =======  ======  ==========================

Each block adds about 4,900 cells and 850 um2: a hash unit of about 1,300
XOR gates, the decoder and encoder, the segment delay, the corrected-word
and readback registers and the compare. Eight blocks give 48,760 cells,
2.5% under the estimate, and nine give 53,416, 6.8% over, so
``NUM_BLOCKS`` stays at 8. That count also keeps the floorplan of the
plan, which serves 8 to 10 blocks, so the arrangement for 6 or 7 blocks
(design review, R11) is not needed.

Later RTL changes moved the count a little. The RTL of commit d6cc4ad
(write-port input register and decoder parity) gave 48,754 cells, and the
RTL of commit d22cf83 (chain setting copied next to the way pick), which
the trial placement used, gives 48,983 cells with 10,123 flops. The eight
macros add 11,236 um2.

Outline
-------

The floorplan script sizes the core so that utilization is 50% after scan
(five more sites for each flop) and 10% of repair growth. That gives a
core of 427.248 x 95.04 um (352 rows, 4.50:1) inside a die of
431.616 x 99.584 um, both multiples of 0.256 um. Utilization at placement,
counted as cells, taps and macros over the core, is 47%.
