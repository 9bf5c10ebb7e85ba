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

## Status

The block is routed and taken to GDS, the hand-off views are built, and
the whole sign-off has been run on it. It is not signed off. The whole
run gave SIGNOFF FAIL with 26 checks passing and two failing:
`constrained` (the reset pins in shift mode), which commit 219ac29 mended
and a second run of the timing group passed, and `electrical`, the slew
of 22 data pins at SS, which stands in `signoff/pending`. Setup and hold
are met in both modes at SS, TT and FF on the sign-off command's own
extraction, and DRC, LVS, routing, IR drop, power, gate-level simulation,
equivalence and crossings pass. Of the project's own scripts, the clock
trunk layers of the manufacturability check fail (see Open items).

The figures below come from the whole `signoff run` on the build of
commit ac0faa1 (run record "Sign-off of the routed block"), the timing
group run again after commit 219ac29, and `make checks` on the same
routed database.

| target | limit | measured | run |
|---|---|---|---|
| standard cells at `NUM_BLOCKS` = 8 | about 50,000 | 48,975 synthesized, 61,272 placed and routed (clock tree, repair, port and hold buffers) | sign-off |
| lookups per us (testbench workload) | at least 980 | 984.8 | sign-off, bench |
| latency | at most 9 cycles | 7 | testbench, every result |
| setup slack at SS, TT, FF, func | met | +1.4, +125.6, +184.9 ps | sign-off |
| hold slack at SS, TT, FF, func | met | +25.6, +15.7, +7.3 ps | sign-off |
| setup and hold slack, shift (SS, TT, FF) | met | setup +502.6, +623.0, +689.5 ps, hold +25.6, +15.7, +7.3 ps | sign-off timing group after commit 219ac29 |
| global route overflow, router violations, DRC | 0 | 0, 0, 0 (41,255 markers in rules that stock blocks break too) | flow logs, sign-off |
| static IR drop | 3% per rail | 2.62% (18.3 mV), 87.2 mW with 3.5 mW per SRAM | sign-off, workload activity |
| core clock skew, insertion at SS | 80 ps, 350 ps | 75.5 ps, 345.3 ps from the pin (68.2 ps skew in the sign-off figures) | `make check-clock` on extracted wires |
| SLVT share | at most 32% | 2.03% (1,246 of 61,272 cells) | `make check-cells` |
| utilization | 50% at RTL freeze | 49.1% placed, 52.2% routed | `make check-floorplan`, sign-off |
| manufacturability rules on the routed block | clean | padding and reserved tracks clean; 373 clock trunk shapes below M6 outside pin access | `make check-manufacturing` |
| slew, capacitance, fanout | Liberty and SDC limits | 22 pins over 320 ps at SS, clean at TT and FF | sign-off |
| scan shift through every chain | every chain shifts | 8 chains of 79 to 1,435 flops, 10,123 flops, no mismatch | `make scan-shift-routed` |
| mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off |
| line and branch coverage | 90% | 99.47%, 99.06% | sign-off |
| east-west wires at the worst macro-pair cut | under 60% of free tracks | 89.6% (column 1 to 2, at placement) | placement cut report |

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
| `make clock`, `make global-route`, `make route`, `make eco`, `make gds` | clock trees, routing, the timing ECO on extracted wires and the GDS |
| `make handoff` | GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC into `build/handoff/`, then the abstract and model checks with their fault cases |
| `make handoff-refresh` | copies the abstract, the models and the SDC from `build/handoff/` into `handoff/`, which the sign-off run compares with the views it finds built |
| `make check-abstract`, `make check-timing-model` | the abstract against the routed database, and each corner's model against the block's own timing |
| `make integration-figures` | the pin map and each corner's clock arrivals quoted in the integration notes |
| `make signoff` | everything above from a clean checkout, then `signoff run` on the whole block, the hand-off views and `make checks` |
| `make checks` | the project's own scripts on the routed block, each with its fault cases: SLVT share, manufacturability rules, clock skew and insertion delay, scan shift, four-state reset |
| `make filled`, `make filled-timing` | a copy of the routed block with every reserved M6 and M7 track filled, and the sign-off command's timing on it in `build/signoff/filled/` |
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
`N passed, N failed`. It took 17 minutes at 4 threads on a clean clone of
commit f17deec (15 passed, 0 failed), of which placement took 8.7 minutes.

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

- Slew at SS: 22 data pins exceed the Liberty limit of 320 ps (worst
  380 ps) on wires that the ECO's reroute lengthened. A second ECO round
  is the next step (`signoff/pending`).
- Clock trunk layers: 373 trunk shapes below M6 lie more than 1 um from a
  pin, in 257 trunk nets, most of them jogs of up to 1.5 um where the
  router reaches a pin around the reserved M6 and M7 tracks. The
  manufacturability check's fault target fails with it, because its clock
  case needs a clean trunk.
- The cut between logic columns 1 and 2 uses 89.6% of its free M4 and M6
  tracks at placement, over the aim of 60%. Global routing has no
  overflow there.
- The SRAMs are clocked from 58 ps before to 17 ps after the mean
  register, not the intended 40 ps before.
- Filled reserved tracks (design review, S2): on a copy of the routed
  block with a VSS wire on every reserved M6 and M7 track, setup at SS
  misses by 70.3 ps and hold at FF by 0.6 ps (run record "Filled reserved
  tracks", on the database of commit ac0faa1).
- Flat timing across a hierarchy does not apply: the block is one flat
  level.
- Figures for paths and power through the SRAMs are estimates, because
  the SRAM has a typical timing view only and no power data.
