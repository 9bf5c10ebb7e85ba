Threshold swap
==============

The sign-off of the 7d2e902 block (record *Sign-off and release 1.0 of
the repaired block*) left three classes open that the ECO rounds could
not mend without routing again:

* one pin over the slew limit at SS, ``_61982_/B`` at 336.2 ps against
  320 ps, on a net that an AND3x1 (RVT) drives over about 42 um, and on
  the filled copy three pins, worst 341.1 ps;
* setup at SS in the functional mode on the filled copy, -11.8 ps on 12
  endpoints, all clock gates' ENA or SE pins reached through the core
  reset and scan enable trees;
* on the filled copy, the registers on port paths more than 5% of the
  period (47.6 ps) after the mean clock arrival at SS in the functional
  mode: 47.9 ps, 4 registers (``g_block[6].u_block.word[25]`` first).
  This third miss was in the filled run of that sign-off but was left
  out of the pending list and the README; it was found while reading the
  filled run of this record's first attempt.

Each of the three is a few ps, on wires that the last ECO round's router
drew. A repair by resizing or buffering would need another round of
routing, whose new wires could again leave such misses. The kit's cells
come in three threshold flavours of the same layout: a cell swapped from
RVT or LVT to its SLVT twin keeps its footprint and pins, so no wire
changes and the extraction stays valid.

The stage (``flow/threshold_swap.sh`` and ``flow/threshold_swap.tcl``)
runs after the last ECO round, in sessions of one corner, one mode and
one extraction each, as the sign-off command times them:

1. SS, functional mode, filled extraction, then the empty one: swap the
   driver of every pin within 10 ps of the 320 ps slew limit, and every
   cell on the worst path to each endpoint within 5 ps of setup. Once no
   data-path cell is left, swap the clock gate at the end of a gating
   check. Then swap, for every register clocked more than 45 ps after the
   mean arrival at the core clock's registers (SRAMs left out), the
   nearest clock driver above it that has a faster twin.
2. FF, both modes, both extractions: swap back any swapped cell whose own
   pins, or for a clock driver the outputs of its registers, keep less
   than 3 ps of hold.

Runs on the routed block of 7d2e902
-----------------------------------

On the round-3 database of the 7d2e902 build (the same routed block as
the record above), flow figures from the stage's own sessions, which use
the sign-off command's method (one corner, mode and extraction a
session, the same SDC and extraction), equal to the closing timing
report:

.. list-table::
   :header-rows: 1

   * - what was run
     - filled extraction, SS, func
     - effect
   * - before the stage
     - setup -11.8 ps (TNS -50.4 ps), 12 slew or capacitance misses within
       10 ps of the limit
     - empty: setup +17.3 ps, hold at FF +6.6 ps
   * - data-path cells only (the first pass of commit 56e0fc3's pick,
       before its clock gates)
     - setup -3.6 ps, TNS -6.2 ps; no slew miss at 320 ps
     - 30 cells; the rest of the misses end on clock gates whose scan
       enable trees were SLVT already
   * - with clock gates at the ends of gating checks (commit 56e0fc3)
     - setup +3.9 ps, TNS 0; no slew miss
     - 38 cells (8 ICGx2); hold at FF unchanged, 6.8 ps empty and 3.2 ps
       filled, none swapped back. Sign-off: ``electrical`` passes, filled
       setup +3.7 ps, the filled port-register window still 47.9 ps
   * - with late register clocks (commit e229a40)
     - latest register +51.2 to +44.9 ps after the mean (flow measure);
       setup +3.9 ps
     - 51 cells (13 of them clock buffers); empty +39.3 ps; hold at FF
       unchanged, none swapped back. Sign-off: filled port-register
       window 41.1 ps, filled setup +3.3 ps

The flow measures the late registers against the mean of all the core
clock's registers, and the sign-off command against the registers on
port paths from a different reference; on the 7d2e902 filled block the
flow read +51.2 ps where the sign-off command read +47.9 ps. The 45 ps
window in the flow's measure therefore leaves about 6 ps to the limit.

The whole sign-off of the clean build that carries this stage is in the
record *Sign-off of the threshold-swapped block*.
