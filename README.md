# Mackenzie-SRP

Mackenzie-SRP is the steered-response-power source localizer of a
distributed acoustic sensing processor, in ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C). For each window of spectrum (32 fiber channels by 64 complex
bins) it tests 256 candidate sources (64 positions by 4 wave speeds) and
reports the strongest, with its position refined between grid points. Samples
enter on the west edge and reports leave on the east edge, at a fixed latency.
The block is a top level with one conditioner partition, four placements of a
steering tile partition, nine SRAMs, memory BIST and scan.

![The two-lane block after routing (run R15), north up: the conditioner and the four tiles outlined in dark red between the top's west and east regions, the memories in blue, the power map in purple, keep-outs in yellow, the partitions' cells in grey and the top's own in green](runs/pictures/srp_top_lanes2_final.png)

The tile's lane count is chosen when the block is built (`make LANES=2` or
`LANES=4`). Two lanes bring the block nearest the requirements' size, 131,094
cells against about 126,000, and are the design from release 2.0. Four lanes
remain a working configuration of the same RTL, testbench and flow.

- **Four lanes, the default build until release 2.0.** Release 1.1, commit
  `851bc12`. One `make signoff` from a clean checkout of it (run R14,
  `runs/r14_flat_timing.rst`) ends **SIGNOFF PASS** at `srp_tile`, `srp_cond`
  and `srp_top` and meets flat timing in every mode. Its top regions started
  at 38.5% against 52%, so release 1.1 is not fully signed off.
- **Two lanes, `make LANES=2`, in `build/lanes2/`.** The RTL is frozen at
  the RTL of commit `8eb297f`. Its first full pass (run R15,
  `runs/r15_two_lane_first_pass.rst`) took every level to GDS with a whole
  sign-off run of each, and flat timing in every mode. The tile ends SIGNOFF
  PASS. The conditioner misses hold at SS by 8.9 ps on 31 endpoints, and the
  top fails only the levels check that follows from it. Flat timing meets
  setup in every mode and hold at FF and in `shift`, and misses hold at SS
  by 3.9 ps on the same conditioner path. Every other project check passes,
  the top regions start at 52.1% and the die is exactly 5:2. It is **not
  signed off**, and closure follows in release 2.0.

The review findings and the runs that cover them are in
`doc/design_review.rst`: R1 to R11 and S1 to S3 on the plan, C1 to C12 on
the first full pass, D1 to D7 on release 1.1 and E1 to E3 on the two-lane
change.

## Targets

Two lanes from run R15 (first full pass, RTL of commit `8eb297f`, flow of
commit `de0e109`), four lanes from run R14 (release 1.1, commit `851bc12`).
Timing is read from each level's whole sign-off run, with extracted
parasitics and 5% OCV, and the testbench figures from the bench of those
runs.

| Target | Specification | Two lanes (R15) | Four lanes (R14) |
|---|---|---|---|
| Sign-off of each level | SIGNOFF PASS | tile PASS; conditioner FAIL on hold at SS; top FAIL on its levels check alone, for the conditioner | tile, conditioner and top PASS |
| Clock at SS, sign-off of each level | 889 ps, no negative slack in any mode | tile +9.6 ps, conditioner +10.1 ps, top +49.8 ps | tile +8.9 ps, conditioner +9.1 ps, top +44.0 ps |
| Hold, sign-off of each level | no violation at any corner | tile +11.1 ps (FF), top +19.7 ps (FF); conditioner +3.7 ps at FF and **-8.9 ps at SS** (31 endpoints) | tile +3.5 ps, conditioner +14.6 ps, top +8.7 ps (FF) |
| Flat timing across the levels | no violation, every mode, SS and FF | setup +15.3 ps in `func` and `bist`; hold +3.7 ps at FF and **-3.9 ps at SS** (the conditioner's path); `shift` met (hold +6.7 ps) | setup +16.6 ps and hold +3.5 ps in `func` and `bist`; `shift` met |
| Port register skew | within 44.5 ps of the mean (5%) | tile 39.8 ps, conditioner 32.6 ps, top 22.9 ps | tile 29.1 ps, conditioner 43.1 ps, top 10.2 ps |
| Clock insertion at SS (timing views, latest register) | about 300 ps a partition | tile 287.0 ps, conditioner 306.3 ps, top 467.1 ps | tile 302.9 ps, conditioner 295.0 ps, top 440.3 ps |
| Lane count | 2 to 4 | 2 | 4 |
| Window throughput | at most 56,250 cycles, and at most 65,536/lanes | 32,768 | 16,384 |
| Latency, last sample to report | at most 65,536/lanes + 96 cycles, same for every window | 32,847 (79 beyond steering), spread 0 | 16,463 (79 beyond steering), spread 0 |
| March C- on all nine macros | at most 12,000 cycles, pass/fail per macro | 2,826 cycles, each planted fault reported at its macro | the same |
| Scan | at most 16 chains, none over 3,000 flops | 16 chains, 25,792 flops, longest 1,800; every chain shifts in simulation | 16 chains, longest 1,933 |
| SLVT share | at most 28% of cells | tile 11.7%, conditioner 11.6%, top 15.4% | at most 16.1% |
| Outline | 5:2, long side west to east; die at most 79,702 um2 | 402.30 x 160.92 um, exactly 5:2, 64,738 um2 | 435.888 x 175.50 um, 2.484:1, 76,498 um2 |
| Starting utilization | 52% | tile 52.0%, conditioner 52.0%, top regions 52.1% | tile 52.1%, conditioner 52.2%, top regions 38.5% |
| Channels between partitions | at most 12 um | 6.1 to 6.6 um, 10.0 um beside the east region | about 6.3 um |
| Routing layers, DRC | partitions M1-M6, top M1-M7, M8-M9 power; no class of error beyond a stock block's | as specified; routing and DRC pass at every level | the same |
| SRAM path setup slack with BIST | at least 50 ps | tile 169.5 ps, conditioner 252.7 ps, power map 275.4 ps | tile 165.6 ps, conditioner 272.5 ps, power map 324.5 ps |
| Static IR drop | at most 3% a rail, 2% top and 1% partition | top 0.85%, tile 0.53%, conditioner 0.74%; worst 1.59% summed (conditioner under the top) | top 0.79%, tile 0.56%, conditioner 0.77%; 1.57% summed |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 and 16, conditioner 27 and 18, top 29 and 19 | tile 28 and 16, conditioner 28 and 18, top 29 and 19 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | passed |
| Power on the workload | | 111.6 mW with the partitions | 137.4 mW |
| Cells | about 126,000 as placed | 131,094 synthesized; 126,435 logic cells at all levels (sign-off's count), 177,928 placed cells with the tile four times, fill and tap left out | 175,860 synthesized; 221,407 placed |

The project's own checks are `scripts/checks/flat_timing.tcl`,
`clock_levels.tcl`, `scan_shift.py`, `four_state.py`, `sram_paths.tcl`,
`ir_sum.py`, `floorplan_figures.tcl` and `scripts/check_floorplan.tcl`.
Runs are recorded in `runs/runs.rst`, each with its record.

## Closed and open

Closed by the two-lane change (`doc/design_review.rst`, "Review of release
1.1" and "Review of the two-lane change"), each with the run that shows it:

- D1, the lane count: two lanes, with the latency and window goals as the
  requirements state them. R15's goals pass (79 cycles beyond steering, a
  window of 32,768), and the four-lane bench gives 79 and 16,384 in CI.
- D2 and D3, the outline: the die is exactly 5:2 and the top's regions
  start at 52.1%, with the power map's keep-out in its channel, routed with
  no overflow and no violation (R15).
- D4, the top's input margin: derived from the partitions' views (26.3 ps)
  and measured on the tree (25.2 ps) in R15.
- D6, the layout picture with partition outlines and macros.
- E1 to E3: the channel beside the east region, the latency table and the
  lane counts 2 or 4.

Open at two lanes, in `signoff/pending`:

- The conditioner's hold at SS, -8.9 ps on 31 endpoints from a memory's
  read data to the steering capture registers behind their clock gate, and
  with it the top's levels check.
- Flat timing's hold at SS, -3.9 ps on the same conditioner path.

Watched (D5): the tile's port skew is 39.8 ps against 44.5. Not run: one
`make signoff LANES=2` from a clean checkout (R15 ran stage by stage), and
the four-lane flow past CI's placement of the tile on the present flow.

## Size

The planned size of the two-lane block is its first synthesis (R15): 26,068
cells a tile (3,686.8 um2), 21,171 for the conditioner and 5,651 of the
top's own, 131,094 in all with the four tiles, 4% above the requirements'
estimate of about 126,000 cells as placed. The lanes and the phasor
generators halve against four lanes, and the ring of 64 accumulators is now
the largest unit of the tile. The split by unit is in `doc/spec.rst`
(Floorplan, Planned size), from `make unit-cells LANES=2`. At four lanes the
frozen synthesis was 175,860 cells.

## RTL freeze

The two-lane RTL is frozen at the RTL of commit `8eb297f`, which run R15
built. An RTL change needs a reason from a report, a review finding or a
failing test. The areas are those of the synthesized netlists (standard
cells at SS, from `reports/synth_stat.txt`), and each partition's core and
the top's regions start at 52% of cells and macros. The flow derives the
outline from them (`doc/spec.rst`, Outline and placement).

| Level | Synthesized cells | Standard cells (um2) | Macros | Macro area (um2) | Core at the start | Die (um) |
|---|---|---|---|---|---|---|
| `srp_tile` | 26,068 | 3,686.8 | one `fakeram_256x128` (delay table) | 1,404.5 | 65.016 x 150.66 um, 52.0% | 67.176 x 152.82 |
| `srp_cond` | 21,171 | 2,946.7 | four `fakeram_256x64` (spectrum banks) | 2,809.0 | 73.494 x 150.66 um, 52.0% | 75.654 x 152.82 |
| `srp_top`, own logic | 5,651 | 732.3 | one `fakeram7_256x32` (power map) | 351.1 | west region 5.24 um and east region 8.37 um wide, south band 5.83 um tall, 52.1% | 402.30 x 160.92, 5:2 |
| whole block | 131,094 | 18,426.2 | nine | 8,778.0 | | 402.30 x 160.92 (64,738 um2) |

The four-lane configuration builds with `LANES=4` (the default until
release 2.0) and was last signed off by run R14 on release 1.1.

## Building and testing

The project needs these tools, as installed on its machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD with OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make test

It runs the reference model's self-test, `signoff run --only
lock,design,bench,coverage` and the mutants at every level, the flow through
placement of the steering tile, `signoff run --early` at every level, the
floorplan and scan check of the placed tile and four of the project's own
checks, all on the default build, and the lock, design and bench of the
other lane count (`make bench-lanes`).

Every target takes `LANES` (2 or 4). The default, `DEFAULT_LANES` in
`flow/lanes.mk`, is 4 until release 2.0 and builds in `build/`. `LANES=2`
builds in `build/lanes2/`, defines `SRP_LANES=2` for every tool, and names
its sign-off runs `srp_tile-lanes2`, `srp_cond-lanes2` and `srp_top-lanes2`
(folders under `build/signoff/`). For example, `make signoff LANES=2`
builds and signs off the two-lane block.

Other targets:

    make signoff                       every level to GDS, a whole sign-off run of each, the own checks and the hand-off
    make layouts                       every level to GDS, with every level's abstract and timing views
    make handoff                       the hand-off views in build/handoff, checked against what flat timing read
    make pin-order RUN=R14             the pin order document from the final layouts
    make unit-cells                    cells and area of each level by unit
    make final-checks                  the project's own checks on the final layouts
    make place LEVEL=srp_cond          flow of one level up to placement
    make picture LEVEL=srp_top STAGE=6_final   layout picture of a level
    make cases                         regenerate the test cases from the model

`make signoff` builds the two partitions side by side and starts the top's
sign-off run only after the partitions' runs have ended. It runs every step
even after a failure and fails if any failed;
a sign-off run whose misses all stand in `signoff/pending` ends SIGNOFF OPEN
and counts as passed there. Each level's whole run writes its figures to
`runs/signoff.csv`, which is committed with the record of the run. `build/` holds every result and is never
committed. The flow redoes a stage only when the content of its inputs
changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the three levels and the shared wrappers |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model and its self-test |
| `tests/cases/` | stimulus and expected reports, written by `gen_cases.py` |
| `constraints/` | SDC of every level and mode |
| `flow/` | Yosys and OpenROAD scripts and level settings, with their README |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | floorplan check, layout pictures and the project's own checks |
| `doc/` | specification, interface, design review, integration, BIST and scan |
| `runs/` | run table, records, pictures and the sign-off record `signoff.csv` |
