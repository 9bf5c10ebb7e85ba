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

![Placed layout](doc/images/placed.png)

*The trial placement (run record "Trial placement"), drawn by
`flow/picture.py`: eight upright SRAMs (yellow) against the south edge,
each pair facing a shared logic column, the north band above them and the
west region at the left. The placer still crowds the middle columns.*

## Status

The block is at the trial netlist: the full RTL with its testbench, the
protocol models, the constraints and the flow through placement. The
clock-tree, routing and GDS stages (`make clock`, `make route`,
`make gds`) exist and have been tried up to global route on an older
placement, where the core clock tree still misses its skew and insertion
targets. No routed database, GDS or hand-off view has been made, and the
full sign-off run has not been made, so nothing is signed off. RTL freeze
has not been declared.

| target | limit | measured | run |
|---|---|---|---|
| lookups per us (testbench workload) | at least 980 | 984.8 | `make ci` on a clean clone of commit fb29a1e |
| standard cells at `NUM_BLOCKS` = 8 | about 50,000 | 48,983 synthesized, 51,005 placed | trial synthesis, trial placement |
| latency | at most 9 cycles | 7 | testbench, every result |
| utilization at placement | 50% | 49% | trial placement |
| placed setup WNS at SS, func, scan in, ideal clocks | -48 ps or better | 0.0 ps (TNS 0.0) | trial placement |
| SLVT share | at most 32% | 1.3% of 51,005 cells | trial placement |
| hold at FF | met | +4.0 ps at global route on an older placement | clock tree trial |
| core clock skew, insertion at SS | 80 ps, 350 ps | 129.9 ps, 394.4 ps on an older placement | clock tree trial |
| static IR drop | 3% per rail | not run | |
| mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `make ci` on a clean clone of commit fb29a1e |
| line and branch coverage | 90% | 99.5%, 99.1% | `signoff --only coverage`, commit 99c9faf |
| east-west wires at the worst macro-pair cut | under 60% of free tracks | 64.5% (column 1 to 2) | trial placement |
| scan shift through every chain | every chain shifts | 8 chains, 10,123 flops, no mismatch or unknown | `tests/scan_shift/run.sh` on the trial placement |
| manufacturability rules on the routed block | clean | no routed block yet | |

Every figure names its run. The run records in `runs/` give the tool
lines behind them.

## Building

The project needs these tools, as installed on the build machine:
`signoff` (the sign-off command, which judges the design), OpenROAD with
the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and, for `make model`
only, rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the landing checks below; this is the test command |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage into `build/` |
| `make clock`, `make route`, `make gds`, `make clock-report` | the later stages, tried only up to global route so far |
| `make check-floorplan`, `make check-place` | the placed design against the floorplan, scan and constraint targets |
| `make xcheck`, `make spare-stage` | the four-state reset simulation and the spare-stage regression, each with its fault copy |
| `make scan-shift` | a four-state shift through every scan chain of the placed netlist in Icarus, and two spoiled copies |
| `make model` | the Murphi models of the entry update and the register handshake (outside CI) |

Each stage reruns when the content of its inputs changes. `THREADS`
(default 4) pins the thread count, since runs repeat exactly only at a
fixed count. `NUM_BLOCKS` can be set for a trial build, which goes to
`build/blocksN`.

`make ci` runs `signoff run signoff/exact_match_table.toml --only
lock,design,bench,mutants`, the four-state reset simulation and the
spare-stage regression with their fault copies, the flow through
placement, the placement and floorplan checks with their fault cases, and
`signoff run --early` on the placed database. It ends with a line of the
form `N passed, N failed`, and took 24 minutes at 4 threads on a clean
clone of commit fb29a1e (12 passed, 0 failed).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model package and testbench |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, pins, power grid, rules, placement |
| `scripts/` | CI driver and the project's own checks |
| `tests/` | four-state, spare-stage and check fault tests, with `tests/cases/` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and run records |

## Open items

- The cut between logic columns 1 and 2 uses 64.5% of its free M4 and M6
  tracks, over the aim of 60%, because the placer crowds the middle
  columns. Placement regions held the cells in their columns but cost
  1.1 ns of slack (run record "Placement regions for the middle cuts"),
  so the trial placement stands until a better attempt.
- The SRAM read stage meets at 0.0 ps with ideal clocks, with no margin
  for the clock tree yet.

- Clock trees, routing, GDS, the full sign-off run in both modes and the
  hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC).
- A second extraction with the reserved tracks filled, for the coupling
  of the chip's wires there (design review, S2).
- Flat timing across a hierarchy does not apply: the block is one flat
  level.
