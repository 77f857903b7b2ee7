# Mackenzie-SRP

Mackenzie-SRP is the steered-response-power source localizer of a
distributed acoustic sensing processor, in ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C). For each window of spectrum (32 fiber channels by 64 complex
bins) it tests 256 candidate sources (64 positions by 4 wave speeds) and
reports the strongest, with its position refined between grid points. Samples
enter on the west edge and reports leave on the east edge, at a fixed latency.
The block is a top level with one conditioner partition, four placements of a
steering tile partition, nine SRAMs, memory BIST and scan.

![The two-lane block after routing (run R16), north up: the conditioner and the four tiles outlined in dark red between the top's west and east regions, the memories in blue, the power map in purple, keep-outs in yellow, the partitions' cells in grey and the top's own in green](runs/pictures/srp_top_lanes2_final.png)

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
  the RTL of commit `8eb297f`. Run R16 (`runs/r16_two_lane_closure.rst`,
  flow of commit `d81a883`) rebuilt every level with the hold misses of
  the first pass (R15) fixed at their causes. A whole sign-off run of each
  level ends **SIGNOFF PASS** at `srp_tile-lanes2`, `srp_cond-lanes2` and
  `srp_top-lanes2`, flat timing is met at SS and FF in every mode, and every
  other project check passes. R16 ran stage by stage, not as one
  `make signoff LANES=2` from a clean checkout, which release 2.0 will run.

The review findings and the runs that cover them are in
`doc/design_review.rst`: R1 to R11 and S1 to S3 on the plan, C1 to C12 on
the first full pass, D1 to D7 on release 1.1, E1 to E3 on the two-lane
change and G1 to G6 on the two-lane first pass.

## Targets

Two lanes from run R16 (hold closure, RTL of commit `8eb297f`, flow of
commit `d81a883`), four lanes from run R14 (release 1.1, commit
`851bc12`). Timing is read from each level's whole sign-off run, with
extracted parasitics and 5% OCV, and the testbench figures from the bench of
those runs.

| Target | Specification | Two lanes (R16) | Four lanes (R14) |
|---|---|---|---|
| Sign-off of each level | SIGNOFF PASS | tile, conditioner and top PASS | tile, conditioner and top PASS |
| Clock at SS, sign-off of each level | 889 ps, no negative slack in any mode | tile +27.7 ps, conditioner +14.9 ps, top +39.4 ps | tile +8.9 ps, conditioner +9.1 ps, top +44.0 ps |
| Hold, sign-off of each level | no violation at any corner | tile +8.6 ps, conditioner +8.7 ps, top +7.9 ps (FF); at SS +43.6, +25.9 and +37.6 ps | tile +3.5 ps, conditioner +14.6 ps, top +8.7 ps (FF) |
| Flat timing across the levels | no violation, every mode, SS and FF | setup +8.8 ps, hold +7.9 ps at FF and +37.7 ps at SS in `func` and `bist`; `shift` met (hold +7.9 ps) | setup +16.6 ps and hold +3.5 ps in `func` and `bist`; `shift` met |
| Port register skew | within 44.5 ps of the mean (5%) | tile 40.4 ps, conditioner 25.7 ps, top 16.0 ps | tile 29.1 ps, conditioner 43.1 ps, top 10.2 ps |
| Clock insertion at SS (timing views, latest register) | about 300 ps a partition | tile 292.0 ps, conditioner 306.5 ps, top 439.3 ps | tile 302.9 ps, conditioner 295.0 ps, top 440.3 ps |
| Lane count | 2 to 4 | 2 | 4 |
| Window throughput | at most 56,250 cycles, and at most 65,536/lanes | 32,768 | 16,384 |
| Latency, last sample to report | at most 65,536/lanes + 96 cycles, same for every window | 32,847 (79 beyond steering), spread 0 | 16,463 (79 beyond steering), spread 0 |
| March C- on all nine macros | at most 12,000 cycles, pass/fail per macro | 2,826 cycles, each planted fault reported at its macro | the same |
| Scan | at most 16 chains, none over 3,000 flops | 16 chains, 25,792 flops, longest 1,800; every chain shifts in simulation | 16 chains, longest 1,933 |
| SLVT share | at most 28% of cells | tile 14.0%, conditioner 13.8%, top 16.1% | at most 16.1% |
| Outline | 5:2, long side west to east; die at most the frozen outline at 52% (65,400 um2 at two lanes, 79,702 at four) | 402.30 x 160.92 um, exactly 5:2, 64,738 um2 (661.9 um2 under) | 435.888 x 175.50 um, 2.484:1, 76,498 um2 |
| Starting utilization | 52% | tile 52.0%, conditioner 52.0%, top regions 52.1% | tile 52.1%, conditioner 52.2%, top regions 38.5% |
| Channels between partitions | at most 12 um | 6.1 to 6.6 um, 10.0 um beside the east region | about 6.3 um |
| Routing layers, DRC | partitions M1-M6, top M1-M7, M8-M9 power; no class of error beyond a stock block's | as specified; routing and DRC pass at every level | the same |
| SRAM path setup slack with BIST | at least 50 ps | tile 176.6 ps, conditioner 227.9 ps, power map 321.5 ps | tile 165.6 ps, conditioner 272.5 ps, power map 324.5 ps |
| Static IR drop | at most 3% a rail, 2% top and 1% partition | top 0.85%, tile 0.53%, conditioner 0.75%; worst 1.60% summed (conditioner under the top) | top 0.79%, tile 0.56%, conditioner 0.77%; 1.57% summed |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 and 16, conditioner 27 and 18, top 29 and 19 | tile 28 and 16, conditioner 28 and 18, top 29 and 19 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | passed |
| Power on the workload | | 111.0 mW with the partitions | 137.4 mW |
| Cells | about 126,000 as placed | 131,094 synthesized; 126,435 logic cells at all levels (sign-off's count), 149,736 placed cells with the tile four times, fill and tap left out | 175,860 synthesized; 221,407 placed |
| Hold buffers | | 10,192 with the tile four times (R15: 38,435) | |

The project's own checks are `scripts/checks/flat_timing.tcl`,
`clock_levels.tcl`, `scan_shift.py`, `four_state.py`, `sram_paths.tcl`,
`ir_sum.py`, `floorplan_figures.tcl` and `scripts/check_floorplan.tcl`.
Runs are recorded in `runs/runs.rst`, each with its record.

## Closed and open

Closed at two lanes by R16 (`doc/design_review.rst`, "Review of the
two-lane first pass"), each with the run that shows it:

- G1, the memories' read-side hold at SS: each memory's clock is set where
  the hold slack of its write and read sides is level over SS and FF. The
  conditioner's hold at SS is +25.9 ps and flat hold at SS +37.7 ps.
- G2, hold budgets at the partition boundaries: chain outputs hold 30 ps past
  their mean and chain inputs count on 18 ps (`doc/partitions.rst`). No
  output needed a buffer, and the conditioner's route gate is back at
  -40 ps.
- G3, hold buffers on the scan hops: the chains run through one clock net
  after another and the route stage's extra hold margin is 8 ps. The block
  has 10,192 hold buffers with the tile four times, against 38,435.
- G5, the boundary cases: `test=boundary` runs at both lane counts in CI.
- G6, one procedure for the flat input margin.
- D1 to D4, D6 and E1 to E3 as closed in R15, with the die now bounded by
  the locked outline rule (661.9 um2 under it).

Open: nothing at two lanes, and `signoff/pending` is empty. Watched: the
tile's port skew is 40.4 ps against 44.5 (G4, D5), left as it is with its
reason in the review. Not run: one `make signoff LANES=2` from a clean
checkout (R16 ran stage by stage), the hand-off views of R16, and the
four-lane flow past CI's placement of the tile on the present flow.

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

The two-lane RTL is frozen at the RTL of commit `8eb297f`, which runs R15
and R16 built. An RTL change needs a reason from a report, a review finding or a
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
