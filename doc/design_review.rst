Kosciusko-EMT design review
===========================

The plan of the block was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it.
Rows R1 to R11 are the faults found then, S1 to S5 come from a second
review of the plan, F1 to F5 were found while the specification was
written, and F6 and F7 came from the protocol models and the testbench.
G1 to G5 come from a review of the plan to change the supply grid and the
clock trunk after release 1.0. Every fix marked as made is part of *Kosciusko-EMT
specification* and *Kosciusko-EMT interface*. ``L`` is the chain length,
and test names are runs of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``L`` = 2, row 7 of way 0 holds (A0, A1) at version 3, and
       (A0, B1) is installed in free SRAM cycles 100 and 101. The head
       read at 100 never reached the write unit, which took version 2 from
       an older word and wrote the tail at 101 with version 3. Lookups of
       (A0, B1) then hit with A's action pointer until the head was
       written.
     - high
     - Internal reads load a readback register whose version returns to
       the write unit, and a dependent write reaches the SRAM no earlier
       than ``R`` = ``POST_SRAM_STAGES`` + 3 cycles after its read.
     - entry-update model, ``test=update``
   * - R2
     - An indirect read waits behind a commit and ``mgmt_rst_n`` pulses.
       The core then finishes the old read, and its acknowledge answers the
       first request after the reset with the wrong word. A write in that
       place is reported done and lost.
     - high
     - Indirect commands are posted and polled. The core drops an access
       not yet performed when the request falls, and after a management
       reset the port waits until the acknowledge is seen low through the
       whole synchronizer.
     - register-handshake model, ``test=mgmt_reset``
   * - R3
     - A head word with two stuck bits reads as uncorrectable every time.
       The commit wrote it invalid and read it again for ever, so
       ``write_ready`` stayed low and every indirect access waited.
     - high
     - After the head is written invalid with version 0, the commit goes
       on with version 1 and never reads again. Indirect commands are
       posted.
     - ``test=errors``, entry-update model (every operation ends)
   * - R4
     - After a reset with ``key_valid`` low, the clock gate of the result
       registers never opened, so ``result_hit``, ``result_way`` and
       ``result_action`` stayed unknown, or kept stale values after a
       reset in mid-traffic.
     - high
     - Every clock gate opens while its domain is in reset. Valid bits and
       result registers are on the ungated clock.
     - four-state reset simulation, ``test=core_reset``
   * - R5
     - Enable could not be cleared once set. After a switch from ``L`` = 2
       to ``L`` = 1 with entries installed, block 1 became the head of way
       1, and a key equal to an old tail segment could hit on that tail. A
       seed or mask written while enabled moved every key to another row.
     - high
     - Clearing enable always takes effect. Mode, mask and seeds change
       only while disabled. After reset or a mode write, enable is refused
       and ``write_ready`` is low until a table clear has run.
     - ``test=mode``
   * - R6
     - A stage added before the SRAM moved every key's SRAM cycle one
       later, while the write unit still wrote in the old one and took the
       cycle of a live key. A stage added after it left the segment delay
       one short, so key k+1 was compared with the word of key k.
     - medium
     - ``PRE_SRAM_STAGES`` and ``POST_SRAM_STAGES`` set the pipeline, and
       the look-ahead tap, ``R``, the segment delay and the tag delay are
       derived from them.
     - spare-stage regression
   * - R7
     - A new action pointer for a live key K went through a full commit.
       The tail was rewritten with a new version and the head about 16
       cycles later, and every lookup of K in between missed.
     - medium
     - An action update rewrites the head alone, with its stored segment,
       valid bit and version.
     - ``test=update``
   * - R8
     - Software installed an entry by raw word writes, tail first. At 25 to
       30 ns per register access, about 25 lookups saw the new tail beside
       the old head at the same version and hit half an entry.
     - medium
     - Indirect entry writes go through the staging buffer and the commit
       sequence. Raw word writes are refused while lookups are enabled.
     - ``test=indirect``
   * - R9
     - NAND2, XOR2 and every flip-flop have five pins in the kit LEF once
       VDD and VSS are counted. Counting signal pins only left about
       13,000 CRC XOR cells unpadded under the rule as written.
     - medium
     - Pins are counted as the kit LEF lists them. About 38,000 cells are
       padded (about 1,100 um²), and the outline allows for it.
     - manufacturability check on the routed database, floorplan check in
       CI
   * - R10
     - At the cut between B1 and B2 the key bus (416), the mask (about
       270), three tail words written at once (384), 128-bit indirect read
       data, seeds, results and addresses needed about 1,310 wires against
       984 free M6 tracks over the macros and about 360 in the north band.
     - high
     - Tails are written one per free cycle over one 128-bit word bus,
       mask and seeds are held where they are used, and read data returns
       32 bits at a time. Each cut is kept near 60% of its free tracks
       (see F3).
     - congestion report of the trial placement and of the first full
       pass, track count in the specification (section "Floorplan")
   * - R11
     - The upright macros fix the core height at about 95 um. Six blocks
       give a 50% core of 320 to 367 um by 95 um (3.4 to 3.9:1), or only
       37 to 43% utilization at 4.5:1.
     - medium
     - This floorplan serves 8 to 10 blocks. A count of 6 or 7 from trial
       synthesis needs another macro arrangement before RTL freeze.
     - trial-synthesis record in ``runs/``
   * - S1
     - The write port and the register port could both put segments into
       the one staging buffer, and the commit then mixed two entries.
     - high
     - One owner holds the buffer from its first segment to the end of its
       operation. ``write_ready`` is low while the register port owns it,
       the register port's staging is refused while the write port owns
       it, and an abandon command releases it.
     - ``test=indirect``
   * - S2
     - Sign-off extracts the block with the reserved tracks empty, but the
       chip later routes wires on them, so the coupling on the neighbouring
       M6 and M7 tracks is optimistic.
     - medium
     - A copy with a VSS wire on every reserved track is extracted and
       timed by the sign-off command (``make filled-timing``), and timing is
       closed on both.
     - ``make filled-timing`` and ``make closing-timing``; the ECO repairs
       on the filled extraction, and the threshold swap after the last
       router pass picks on it too (records *Scan enable tree*,
       *Threshold swap* and *Sign-off of the threshold-swapped block*).
       Closed: setup, hold, slew and the port-register clock window are
       met in both modes at SS, TT and FF on both copies (filled setup at
       SS +3.3 ps)
   * - S3
     - After a core reset the write port accepted entries that the
       required clear then erased.
     - medium
     - ``write_ready`` is low, and indirect entry commands are refused,
       whenever a clear is required or running, from core reset on.
     - ``test=mode``, ``test=core_reset``
   * - S4
     - The write port had no way to change only an entry's action pointer.
     - medium
     - ``write_operation`` selects entry, delete or action update.
     - ``test=update``
   * - S5
     - The result of a key that arrives while lookups are disabled was not
       defined.
     - low
     - It gives ``result_valid`` with its tag and a miss at the normal
       latency, and its SRAM cycle is free for the write unit.
     - ``test=mode``
   * - F1
     - With ``L`` = 4 the write port sends segments 0 and 1 of entry E for
       way 1, row 40. A ``MODE`` write (or a clear, or a core reset that
       the sender does not see) drops them. After the clear the sender
       goes on with segments 2 and 3 and ``write_last``, and the block
       commits (0, 0, E2, E3). A key with zero segments 0 and 1 and E's
       segments 2 and 3 then hits with E's action pointer, E itself
       misses, and nothing tells the sender.
     - medium
     - Fixed. An entry commits only if every segment up to ``L - 1`` was
       received since the buffer was last emptied. Otherwise it is dropped
       at its last transfer and ``FLAGS.entry_dropped`` is set.
     - ``test=chain2``, ``test=chain4``, ``test=indirect``
   * - F2
     - A copy placed MY at x = 0 with a die width of 426.24 um puts its
       first reserved M7 track at 426.032 um, half a pitch between the
       chip's tracks at 426.000 and 426.064 um, because the kit's tracks
       start 0.016 um from the origin. Mirrored copies don't line up with
       the chip's reserved grid.
     - medium
     - Copies are placed in R0 on the 0.256 um grid, and a mirrored copy
       is moved by 0.160 um in each mirrored direction (integration notes,
       section "Placement").
     - no block test, a placement rule for the chip
   * - F3
     - Counted wire by wire, the cut between B1 and B2 needs about 822
       wires and the cut between B3 and B4 about 816, 61% of the 1,341
       free tracks, before the north band's own wiring and the clock trunk
       are subtracted.
     - low
     - Open. If the trial placement shows overflow there, the seed and
       mask read data move onto the return bus, which brings the cut to
       about 55%. The cut between columns 1 and 2 takes 89.6% of its free
       M4 and M6 tracks at placement, and global routing has no overflow
       there, so the data was not moved.
     - cut report of the placement (``build/place/reports/cuts.txt``) and
       the global-route congestion report of the closed block
   * - F4
     - An action update whose head read is uncorrectable writes the head
       invalid, which deletes the entry. The write port shows the
       operation as ended, no counter or flag records it, and the sender
       still believes the entry is present.
     - low
     - Fixed. ``FLAGS.head_invalidated`` is set whenever an operation
       finds its head uncorrectable and writes it invalid.
     - ``test=errors``
   * - F5
     - ``core_rst_n`` falls just before edge e. The interface counts the
       core as in reset from e, but the reset synchronizer asserts only
       after e, so ``write_ready`` is still 1 there. A transfer at e is
       taken and then lost with the staged entry.
     - low
     - Fixed. The interface counts the reset from the edge after ``E``,
       gates ``write_ready`` and the acknowledges with the synchronized
       reset, and states that a transfer or key taken at ``E`` is dropped.
     - ``test=core_reset``
   * - F6
     - The core is reset while the port holds ``reg_ack`` high and the
       master lowers ``reg_req``. The reset clears the acknowledge, the
       port returns to idle, but the core's request synchronizer still
       shows the request at the end of the reset, so the core performs
       the access again and raises an acknowledge that answers no
       request. The next request can then take the old access's data.
     - high
     - Fixed. The core's request synchronizer, acknowledge and response
       registers are not cleared by the core reset. They follow the
       request, so an access performed before a core reset is answered
       once with its own data and never repeated.
     - register-handshake model (its failing variant keeps the old rule),
       ``test=core_reset``
   * - F7
     - With eight blocks, ``SEED2`` names units 8 and 9, which do not
       exist, and the read value was not defined.
     - low
     - Fixed. Seed bytes of units at or above ``NUM_BLOCKS`` read 0 and
       ignore writes.
     - ``test=chain4``
   * - G1
     - Three minimum-width M6 or M7 wires carry 60% of a 0.16 um strap's
       metal, so at the old strap pitch the drop rises from 2.57% to about
       3.2%, denser straps take tracks from the crowded cut between columns
       1 and 2, and via cuts on neighbouring minimum-width wires stand
       closer than the V5 to V7 spacing.
     - high
     - Fixed. M8, which carries only power, is four times as dense, the
       M6 ladders stand further apart than the old straps, and the cuts
       are staggered (specification, section "Power grid").
     - OpenROAD's drop analysis of six grids on one placement, the kit
       deck on the placed block, the sign-off IR drop group on the routed
       block, and the track count in the specification
   * - G2
     - The router does not judge every rule against held special wiring,
       which left 301 markers beside the held trunk. Routing the trunk
       again with the logic held would move the markers to the logic.
     - high
     - Fixed (no router marker on the f7fe88a build; one corner marker
       between two trunk nets on the 2a46b42 build, before the keep-out
       reached the trunk passes). The held trunk's wires and via pads are
       grown, on M4 and M5
       also across, and extended along their layer by the difference
       between the kit's 40 nm line-end spacing and the plain spacing, as
       obstructions that the logic sees in the route stage and every ECO
       round, and that the stray trunk nets see in trunk passes 1 to 4.
       No router pass releases the trunk, and a trunk pass with a router
       violation runs again without the nets named in it.
     - the sign-off routing check and the kit deck on the routed block
       (run records *Power grid ladders and trunk keep-out* and *Trunk
       pass rerun*)
   * - G3
     - A clock gate's output that drives a buffer about 1.1 um away is
       joined on M2 across the obstruction between the two pin windows,
       because the router treats the obstruction as a cost near a pin.
     - medium
     - Fixed. After the first trunk pass, stray nets with one load within
       3 um are drawn by script, a via stack at each pin and one M6 wire
       on a middle track between (44 of 46 on the f7fe88a build). The
       rest are routed again in the later passes.
     - the manufacturability check's trunk count (0 nets), then its clock
       fault case, which fails it
   * - G4
     - Insertion and skew were measured with the reserved tracks empty
       only. An 83% fill added about 14 ps of insertion, which from
       340.5 ps passes the 350 ps limit.
     - high
     - Fixed. The clock gates and the tree buffers above the last level
       are SLVT, and ``make check-clock-filled`` measures the tree on the
       filled extraction. With the trunk on the middle tracks an LVT tree
       reached 357.4 ps (361.9 ps filled).
     - ``make check-clock`` and ``make check-clock-filled`` (run record
       *SLVT upper clock tree*)
   * - G5
     - The abstract leaves the reserved tracks open, where the
       requirements name them as blockages, which serves a chip that routes
       across the stage on them but not one that lays those routes as
       pre-routes.
     - medium
     - Fixed. Two abstracts come from the same database, one with the
       tracks open and one with them obstructed (integration notes,
       "LEF abstract").
     - ``make check-abstract`` on both, each with a spoiled copy that
       fails it
