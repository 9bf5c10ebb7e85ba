# Kosciusko-EMT

Kosciusko-EMT is the exact-match table of one match-action stage of a
4.8 Tb/s switch. Every core cycle it takes a 416-bit key and a packet tag,
hashes the masked key to a row in each way with eight CRC-8 units, reads
that row from eight 256x128 SRAM blocks, corrects each word with a Hsiao
SEC-DED code, compares the stored key segments and returns hit, way,
action pointer and tag seven cycles later. The boot configuration makes
the table eight ways of one block, four of two or two of four. A write
unit installs versioned entries in the cycles without a key, and a
register port on an asynchronous 250 MHz clock holds configuration,
counters and indirect access. The block is one flat level,
`exact_match_table`, on ASAP7 at 1.05 GHz, and is placed 384 times in the
chip.

![Routed layout](doc/images/routed.png)

*The routed block, drawn from its GDS by `flow/routed_picture.py` with
the signal layers M2 to M7 only: eight SRAMs (black boxes, dark with
their supply grid) against the south edge, the logic columns between
them and the north band above.*

![Clock nets](doc/images/clock.png)

*The clock nets alone, drawn by `make clock-picture` from the routed
database: the trunk from each clock pin to the last buffer level, through
the clock gates, on M6 and M7 in red, trunk pin access below M6 in
orange, and the leaf nets to the registers and SRAMs in blue.*

## Status

**The block is signed off.** One `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit 234a589, with an empty build folder, gave
**SIGNOFF PASS** (29 passed; not applicable: frozen, antenna, levels,
faults, and record, which a `--record` run writes instead of comparing)
and the project's own scripts passed 9 of 9, exit status 0, in 11,173 s
(run record "Run of record for release 1.1"). `runs/signoff.csv` holds
that run's figures. Release 1.1 is commit 77f98d4, whose release
run on that build gave SIGNOFF PASS (section "Release 1.1"); release 1.0
is commit d0d1bc3 (section "Release 1.0").
No item is pending.

The table gives the targets against that run; the last column names the
check or report within it, and the CI row its own run.

| target | limit | measured | run |
|---|---|---|---|
| standard cells at `NUM_BLOCKS` = 8 | about 50,000 (limits plan 50,000; the size check allows 75,000 synthesized) | 48,975 synthesized, 60,432 placed and routed | sign-off |
| die area (outline at RTL freeze) | at most 42,983 um2 | 42,982 um2, 431.616 x 99.584 um | sign-off, goals |
| lookups per us (testbench workload) | at least 980 | 984.8 | sign-off, bench |
| latency | at most 9 cycles | 7 | testbench, every result |
| setup slack, func, SS / TT / FF | met | +30.9 / +124.8 / +169.5 ps | sign-off; `make closing-timing` |
| hold slack, func, SS / TT / FF | met | +27.5 / +16.8 / +7.2 ps | sign-off |
| setup and hold slack, shift, SS / TT / FF | met | setup +543.9 / +647.6 / +703.6 ps, hold +27.5 / +16.8 / +7.2 ps | sign-off |
| the same with the reserved tracks filled | met | func setup +9.1 / +99.5 / +146.6 ps, hold +27.9 / +17.2 / +7.3 ps; shift setup +530.1 / +638.0 / +696.3 ps, hold as func; slew and capacitance met | `make filled-timing` (sign-off command, filled copy) |
| flow timing against sign-off | same figures | equal to 0.1 ps in every mode and corner, empty and filled | `make closing-timing` |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner, empty and filled | sign-off |
| router markers, DRC | 0 | 0 router markers, 0 DRC violations, filled copy too | sign-off, `make filled-drc` |
| static IR drop | 3% per rail | 1.63% VDD (11.4 mV), 1.43% VSS, 88.3 mW | sign-off, workload activity |
| registers on port paths against the mean clock arrival | within 5% of the period (47.6 ps) | 36.2 ps | sign-off |
| core clock skew, insertion at SS | 80 ps, 350 ps | 72.1 ps, 305.7 ps empty; 71.8 ps, 309.4 ps filled | `make check-clock`, `make check-clock-filled` |
| SRAM clocks against the mean register | window in the specification | 58.3 ps before to 2.5 ps after (filled tracks), each SRAM with positive setup and hold slack | `make sram-clock-report` |
| SLVT share | at most 32% | 6.79% (4,101 of 60,432 cells) | `make check-cells` |
| utilization | 50% at RTL freeze | 49% placed, 52.2% routed | `make check-floorplan`, sign-off |
| clock trunk on M6 and M7 apart from pin access | 0 shapes beyond 1 um of a pin | 0 in 1,378 trunk nets, 222 of them into clock gates (24,785 shapes below M6, all pin access) | `make check-manufacturing` |
| padding, reserved tracks, spacing beside them | clean | 43,981 padded cells clean; 156,492 M6 and M7 shapes, none on a reserved track; 0 of 389 M6 and 0 of 1,686 M7 reserved tracks unable to carry a wire | `make check-manufacturing` |
| scan shift through every chain | every chain shifts | 8 chains of 79 to 1,435 flops, 10,123 flops, no mismatch | `make scan-shift-routed` |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | sign-off |
| line and branch coverage | 90% | 99.47%, 99.06% | sign-off |
| east-west wires at the worst macro-pair cut | under 60% of free tracks | 89.9% (column 1 to 2, at placement), no global-route overflow | placement cut report |
| CI time | about 20 minutes | 13.6 minutes at 4 threads (15 passed, 0 failed), with the release run sharing the machine | `.ci/run` on a clean clone of 77f98d4, empty HOME |

Every figure names its run. The run records in `runs/` give the tool
lines behind them.

## Building

The project needs these tools, as installed on the build machine:
`signoff` (the sign-off command, which judges the design), OpenROAD with
the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and rumur (Debian package
`rumur`), which `.ci/run` installs with apt-get when it is missing.

| command | what it does |
|---|---|
| `make ci` | the landing checks below; this is the test command |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage into `build/` |
| `make clock`, `make global-route`, `make route`, `make eco`, `make gds` | clock trees, routing (the clock trunk alone first, on the middle tracks of each group of four, then the logic round it with the trunk held and kept clear of the logic), the timing ECO in up to four rounds on the extraction with the reserved tracks filled (the fourth for slew and capacitance alone, splitting long nets), the threshold swap of cells short of slew, setup or clock arrival to their SLVT twins without any wire change, and the GDS |
| `make closing-timing` | each mode and corner timed in a session of its own on the flow's extraction, with the reserved tracks empty and filled, as the sign-off command times them |
| `make sram-clock-report` | each SRAM's clock arrival against the mean register, with the slack of its paths |
| `make picture`, `make clock-picture` | the routed layout and the clock nets alone, as in `doc/images/` |
| `make handoff` | GDS, two LEF abstracts (reserved tracks open, and obstructed), Liberty for each corner with the reserved tracks empty and filled, netlist, SPEF (empty and filled) and SDC into `build/handoff/`, then the abstract and model checks with their fault cases |
| `make handoff-refresh` | copies the abstract, the models and the SDC from `build/handoff/` into `handoff/`, which the sign-off run compares with the views it finds built |
| `make check-abstract`, `make check-timing-model` | both abstracts against the routed database, and each corner's model against the block's own timing |
| `make integration-figures` | the pin map and each corner's clock arrivals quoted in the integration notes |
| `make signoff` | the layout from a clean checkout, then `signoff run` on the whole block beside the closing timing, the hand-off views and their checks, the filled-track timing and DRC, and `make checks` |
| `make handoff-manifest` | each hand-off view with its size and SHA-256, into `build/handoff_manifest.txt` |
| `make checks` | the project's own scripts on the routed block, each with its fault cases: SLVT share, manufacturability rules (clock trunk layers, padding, reserved tracks and the spacing beside them), clock skew and insertion delay with the reserved tracks empty and filled, scan shift, four-state reset |
| `make filled`, `make filled-timing`, `make filled-drc` | a copy of the routed block with every reserved M6 and M7 track filled from edge to edge, the sign-off command's timing on it in `build/signoff/filled/`, and its DRC on the copy's GDS in `build/signoff/filled_drc/` |
| `make check-floorplan`, `make check-place` | the placed design against the floorplan, utilization, scan and constraint targets |
| `make xcheck`, `make spare-stage` | the four-state reset simulation and the spare-stage regression, each with its fault copy |
| `make scan-shift` | a four-state shift through every scan chain of the placed netlist in Icarus, and two spoiled copies |
| `make model` | the Murphi models of the entry update and the register handshake |

Each stage reruns when the content of its inputs changes. `THREADS`
(default 4) pins the thread count up to placement and `ROUTE_THREADS`
(default 8) from global routing on, since runs repeat exactly only at a
fixed count. `NUM_BLOCKS` can be set for a trial build, which goes to
`build/blocksN`.

`make ci` runs `signoff run signoff/exact_match_table.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation and
the spare-stage regression with their fault copies, the protocol models,
the flow through placement, the placement and floorplan checks with their
fault cases, and `signoff run --early` on the placed database. Steps that
do not depend on each other run side by side in lanes sized so that no
more than `THREADS` threads are busy, and every check after placement reads
the database that the place step built. Each step keeps its log in
`build/ci/`. The run ends with the time of each step and a line of the form
`N passed, N failed`. It took 13.6 minutes (814 s) at 4 threads on a
clean clone of commit 77f98d4 through `.ci/run` with an empty HOME (15
passed, 0 failed), of which placement took 8.0 minutes, while the release
run of the sign-off command shared the machine.

## RTL freeze

RTL freeze is declared with the RTL as last changed in commit df35a0b. The
routed block, its timing and the sign-off runs above called for no RTL
change, and the gate-level failures were the testbench's own (run record
"Gate-level simulation"). From this
point CI also runs coverage, and every RTL change needs a reason from a
report, a review or a failing test.

The outline at RTL freeze is die 431.616 x 99.584 um (42,982 um2), core
427.248 x 95.04 um, at 49.1% utilization after placement.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model package and testbench |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, pins, power grid, rules, placement, clock tree, routing, ECO, GDS, hand-off |
| `scripts/` | CI driver and the project's own checks |
| `tests/` | four-state, spare-stage, scan-shift and check fault tests, with `tests/cases/` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `handoff/` | the text views for chip integration, generated by `make handoff-refresh` |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and run records |

## Open items

- The cut between logic columns 1 and 2 uses 89.9% of its free M4 and M6
  tracks at placement, over the aim of 60%. Global routing has no
  overflow there.
- The SRAM clocks land from 58.3 ps before to 2.5 ps after the mean
  register arrival at SS (filled tracks), not at the intended 40 ps
  before. Every SRAM keeps positive setup and hold slack
  (`make sram-clock-report`).
- Trunk passes 3 and 4 may use the tracks beside reserved ones, and
  157.8 um of the 8,539 um of trunk on M6 and M7 does.
- The testbench scoreboard checks visibility from the edge after the one
  at which `write_ready` is sampled 1 again. The stricter rule in the
  interface, that a key sampled at that edge already sees the operation,
  follows from the command timing in the specification and is not checked
  by a test.
- The fourth ECO round lists the pins near the slew limit once and splits
  the net each of them is on when it reaches it, so a net already split
  can be split again at its far half (one net in release 1.1).
- The held trunk is rebuilt from its wires' segments and vias, without
  the router's small patch shapes, and the drawn short trunk nets use
  spacings taken from the kit's tables by hand, with M1 not checked. The
  sign-off routing check and the kit deck judge the result.
- A trunk pass that runs again writes its router report over the first
  run's, so the first report survives only in the log.
- The DRC of the sign-off command and of the filled copy runs on 88 of
  the die's 440 windows (the command's sample).
- The chip's wires on the reserved tracks are modelled as grounded wires
  (specification, section "Timing budgets").
- Flat timing across a hierarchy does not apply: the block is one flat
  level.
- Figures for paths and power through the SRAMs are estimates, because
  the SRAM has a typical timing view only and no power data.

## Release 1.1

Release 1.1 is the layout of the run of record above. Against release
1.0 it has:

- M6 and M7 supply straps built as ladders of three minimum-width wires,
  M8 four times as dense, and every reserved track able to carry a
  minimum-width wire from die edge to die edge; the manufacturability
  check measures the spacing beside every reserved track.
- The clock trunk, from each clock pin through the clock gates to the
  last buffer level, routed alone in five passes on M6 and M7 before the
  logic and held with keep-outs while the logic and the ECO rounds are
  routed: 1,378 trunk nets, none with a shape below M6 beyond pin access.
- SLVT clock gates and tree buffers above the last level (insertion
  305.7 ps at SS), and leaf nets split so that none crosses an SRAM.
- A fourth ECO round for slew and capacitance alone, which splits nets
  whose long wire keeps a pin near the slew limit.
- A copy of the block with every reserved track filled, timed and checked
  by the sign-off command, and a second LEF abstract with the reserved
  tracks obstructed.

**Release 1.1 is commit 77f98d4**, which adds the run of record's
`runs/signoff.csv` and documents to 234a589. On the build of the run of
record, with the checkout at 77f98d4, `signoff run
signoff/exact_match_table.toml --release -j 6` gave **SIGNOFF PASS** with
30 checks passing (not applicable: frozen, antenna, levels, faults), exit
0, in about 1,010 s; `record` passed 17 of 17 items against
`runs/signoff.csv` and `rebuilt` 10 of 10 against the views in
`handoff/`. The run record "Run of record for release 1.1" gives each
hand-off view's size and SHA-256 (`make handoff-manifest`).

## Release 1.0

Release 1.0 is commit d0d1bc3. On the clean build of the run record
"Sign-off of the threshold-swapped block", with the checkout brought to
d0d1bc3 (which adds only `runs/signoff.csv` from that build's `--record`
run, the documents and the SLVT clock gate's simulation model to
fe7eb33), `signoff run signoff/exact_match_table.toml --release` gave
SIGNOFF PASS with 30 checks passing (not applicable: frozen, antenna,
levels, faults) in 1,026 s at `-j 6`. Its figures equal those that
the build's `--record` run wrote to `runs/signoff.csv` at d0d1bc3 (setup
+19.1 ps, hold +6.8 ps, 87.2 mW, 48,975 synthesized cells), and `rebuilt` passed: the text views in `handoff/`
equal the views of that build. The run record gives each hand-off view's
size and SHA-256 (`make handoff-manifest`). Its layout failed the
project's own clock trunk rule and the reserved tracks beside the supply
straps, which release 1.1 meets.
