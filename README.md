# Mackenzie-SRP

Mackenzie-SRP is the steered-response-power source localizer of a
distributed acoustic sensing processor, in ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C). For each window of spectrum (32 fiber channels by 64 complex
bins) it tests 256 candidate sources (64 positions by 4 wave speeds) and
reports the strongest, with its position refined between grid points. Samples
enter on the west edge and reports leave on the east edge, at a fixed latency.
The block is a top level with one conditioner partition, four placements of a
steering tile partition, nine SRAMs, memory BIST and scan. Each tile has two
multiply lanes, so a window takes 32,768 cycles.

![The block after routing (run R20, which draws the same picture as the release run R19), north up: the conditioner and the four tiles outlined in dark red between the top's west and east regions, the memories in blue, the power map in purple, keep-outs in yellow, the partitions' cells in grey and the top's own in green](runs/pictures/srp_top_final.png)

This is release 2.0. Its latest run, R20, was one `make signoff RUN=R20`
from a clean clone of commit `e7e263d` with an empty `build/` (record "R20:
flat timing in scan shift with every register clocked" in `runs/`). It ends
**SIGNOFF PASS** at `srp_tile`, `srp_cond` and `srp_top` with the lock
compared, meets flat timing at SS and FF in every mode with every register
clocked, passes every project check, and delivered the hand-off views with
their check passing. It built its layouts with the flow of the
release run R19 ("R19: release run of 2.0"), from commit `860092c`, and
every figure of its sign-off runs equals R19's. The
commits between the two add the `budgets` target and change documents and
flat timing's check, and the commits after `e7e263d` change only documents
and records.

## Targets

From run R20 (commit `e7e263d`). Timing is read from each level's whole
sign-off run, with extracted parasitics and 5% OCV, and the testbench
figures from the bench of those runs. Flat timing and the other own checks
ran on R20's final layouts.

| Target | Specification | R20 |
|---|---|---|
| Sign-off of each level | SIGNOFF PASS | tile, conditioner and top PASS |
| Setup at SS, each level | 889 ps, no negative slack in any mode | tile +27.7 ps, conditioner +14.9 ps, top +39.4 ps |
| Hold, each level | no violation at any corner | tile +8.6 ps, conditioner +8.7 ps, top +7.9 ps at FF; +43.6, +25.9 and +37.6 ps at SS |
| Flat timing across the levels | no violation in any mode at SS and FF | setup +8.8 ps, hold +7.9 ps at FF and +37.7 ps at SS in `func` and `bist`; `shift` hold +7.9 ps at FF and +37.7 ps at SS, with every register clocked and no unconstrained endpoint |
| Skew between clock levels | | 46.7 ps at SS, 23.3 ps at FF |
| Port register skew | within 44.5 ps of the mean (5%) | tile 40.4 ps, conditioner 25.7 ps, top 16.0 ps |
| Window throughput | at most 56,250 cycles, and at most 65,536/lanes | 32,768 cycles |
| Latency, last sample to report | at most 65,536/lanes + 96 cycles, the same for every window | 32,847 cycles (79 beyond steering), spread 0 |
| March C- on all nine macros | at most 12,000 cycles, pass/fail per macro | 2,826 cycles, each planted fault reported at its macro |
| Scan | at most 16 chains, none over 3,000 flops | 16 chains, 25,792 flops, longest 1,800, every chain shifted in simulation |
| SLVT share | at most 28% of cells | tile 14.0%, conditioner 13.8%, top 16.1% |
| Outline | 5:2, long side west to east, die within the frozen outline at 52% (65,400 um2) | 402.30 x 160.92 um, 64,738 um2 (661.9 um2 under) |
| Starting utilization | 52% | tile 52.0%, conditioner 52.0%, top regions 52.1% |
| Channels between partitions | at most 12 um | 6.1 to 6.6 um, 10.0 um beside the east region |
| Routing layers, DRC | partitions M1-M6, top M1-M7, M8-M9 power; no class of error beyond a stock block's | as specified; routing and DRC pass at every level |
| SRAM path setup slack with BIST | at least 50 ps | tile 176.6 ps, conditioner 227.9 ps, power map 321.5 ps |
| Static IR drop | at most 3% a rail, 2% top and 1% a partition | top 0.85%, tile 0.53%, conditioner 0.75%; 1.60% summed at worst |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 and 16, conditioner 27 and 18, top 29 and 19 |
| Coverage | 90% of lines and branches | 100% and 100% at every level |
| Cells | about 126,000 as placed | 126,435 logic cells at all levels (sign-off's count); 149,736 placed with the tile four times, fill and taps left out |
| Power on the workload | | 111.0 mW at TT with the partitions |

Clock insertion at the partitions' pins is in the integration notes
("Clock"). The project's own checks are `scripts/checks/flat_timing.tcl`,
`clock_levels.tcl`, `scan_shift.py`, `four_state.py`, `sram_paths.tcl`,
`ir_sum.py`, `floorplan_figures.tcl` and `scripts/check_floorplan.tcl`.
Runs are listed in `runs/runs.rst`, each with its record.

## Closed and open

The design review ("Design review", in `doc/`) lists every finding with
the run or test that covers it: R1 to R11 and S1 to S3 on the plan, C1 to
C12 on the first full pass, D1 to D7 on release 1.1, E1 to E3 on the
two-lane change and G1 to G6 on the two-lane first pass. All are closed but
G4, which is watched. `signoff/pending` is empty, because nothing fails.

Open and watched:

- The tile's port skew is 40.4 ps against 44.5 ps (G4), left as it is with
  its reason in the review.
- The conditioner's chain inputs carry 459 hold buffers, because its west
  port registers are clocked about 40 ps after the budgets' reference at FF.
- The four-lane configuration is not signed off on this flow (see below).

## Four lanes

`make LANES=4` builds the four-lane configuration of the same RTL, testbench
and flow in `build/lanes4/` and names its sign-off runs `srp_tile-lanes4`,
`srp_cond-lanes4` and `srp_top-lanes4`. CI runs its bench. On the release
flow it was run through global routing at every level (R18, record "R18:
four lanes on the release flow") and not signed off. Every level
reached detailed routing with no overflow, at +8.0 ps (tile), -7.6 ps
(conditioner) and +14.8 ps (top) of setup at global route. Its last sign-off
is R14 on release 1.1 (commit `851bc12`).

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
checks, and the lock, design and bench of the four-lane configuration
(`make bench-lanes`).

Other targets:

    make signoff                       every level to GDS, a whole sign-off run of each, the own checks and the hand-off
    make layouts                       every level to GDS, with every level's abstract and timing views
    make handoff                       the hand-off views in build/handoff, checked against what flat timing read
    make pin-order RUN=R19             the pin order document from the final layouts
    make insertion-delays RUN=R19      the insertion delay table from the timing views
    make budgets RUN=R19               the partitions' boundary timing from the timing views
    make unit-cells                    cells and area of each level by unit
    make final-checks                  the project's own checks on the final layouts
    make place LEVEL=srp_cond          flow of one level up to placement
    make picture LEVEL=srp_top STAGE=6_final   layout picture of a level
    make cases                         regenerate the test cases from the model

Every target takes `LANES` (2, the default, or 4). `make signoff` builds the
two partitions side by side and starts the top's sign-off run only after the
partitions' runs have ended. It runs every step even after a failure and
fails if any failed. A sign-off run whose misses all stand in
`signoff/pending` ends SIGNOFF OPEN and counts as passed there. Each level's
whole run writes its figures to `runs/signoff.csv`, which is committed with
the record of the run. `build/` holds every result and is never committed.
The flow redoes a stage only when the content of its inputs changes.

## Size

The RTL is frozen at the RTL of commit `8eb297f`. Its synthesis has 26,068
cells a tile, 21,171 in the conditioner and 5,651 of the top's own, 131,094
with the four tiles and the macros, 4% above the requirements' estimate of
about 126,000 cells as placed. The split by unit and the outline derived
from it are in the specification ("Planned size", "Outline and placement").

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
| `scripts/` | floorplan check, layout pictures, hand-off and the project's own checks |
| `doc/` | specification, interface, partitions, integration, BIST and scan, design review, pin order |
| `runs/` | run table, records, pictures and the sign-off record `signoff.csv` |
