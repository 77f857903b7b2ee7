# Mackenzie-SRP

Mackenzie-SRP is the steered-response-power source localizer of a
distributed acoustic sensing processor, in ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C). For each window of spectrum (32 fiber channels by 64 complex
bins) it tests 256 candidate sources (64 positions by 4 wave speeds) and
reports the strongest, with its position refined between grid points. Samples
enter on the west edge and reports leave on the east edge, at a fixed latency.
The block is a top level with one conditioner partition, four placements of a
steering tile partition, nine SRAMs, memory BIST and scan.

![Top level after routing, with its partitions](runs/pictures/srp_top_final.png)

Release 1.1 is commit `851bc12`. One `make signoff` from a clean checkout of
it (run R14, `runs/r14_flat_timing.rst`) builds every level from its RTL to
GDS, the top with its partitions' GDS merged, and ends **SIGNOFF PASS** at
`srp_tile`, `srp_cond` and `srp_top`. Flat timing across the levels meets
every mode at SS and FF, and scan shift, four-state reset, SRAM paths, SLVT
share, IR sum and the clock levels pass. One of the project's own targets is
open, so the design is **not fully signed off**: the top's own regions start
at 38.5% against 52%, because the east region must hold the power map and
its halo over the partitions' full height. It stands in `signoff/pending`
with its cause, and `make signoff` exits with an error for it. The review
findings C1 to C12 and the runs that cover them are in
`doc/design_review.rst`. The hand-off views (`make handoff`) come from the
same run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off of each level | SIGNOFF PASS | tile, conditioner and top PASS | R14 |
| Clock at SS, sign-off of each level | 889 ps, no negative slack in any mode | tile +8.9 ps, conditioner +9.1 ps, top +44.0 ps | R14 |
| Hold at FF, sign-off of each level | no violation | tile +3.5 ps, conditioner +14.6 ps, top +8.7 ps | R14 |
| Flat timing across the levels | no violation, every mode, SS and FF | setup +16.6 ps and hold +3.5 ps in `func` and `bist`; `shift` met | R14, `scripts/checks/flat_timing.tcl` |
| Port register skew | within 44.5 ps of the mean (5%) | tile 29.1 ps, conditioner 43.1 ps, top 10.2 ps | R14 |
| Clock insertion at SS (timing views, latest register) | about 300 ps a partition (specification, Clocking) | tile 302.9 ps, conditioner 295.0 ps, top 440.3 ps | R14, `doc/insertion_delays.inc` |
| Window throughput | at most 56,250 cycles a window | 16,384 | testbench `test=workload` |
| Latency, last sample to report | at most 16,480 cycles, same for every window | 16,463, spread 0 | testbench, all runs |
| March C- on all nine macros | at most 12,000 cycles, pass/fail per macro | 2,826 cycles, each planted fault reported at its macro | testbench `test=bist`, `test=bist_fault` |
| Scan | at most 16 chains, none over 3,000 flops | 16 chains, longest 1,933; every chain of every level shifts in simulation | R14, `scripts/checks/scan_shift.py` |
| SLVT share | at most 28% of cells | tile 15.9%, conditioner 13.2%, top 16.1%, 15.6% in all | R14, `scripts/checks/floorplan_figures.tcl` |
| Outline | 5:2, long side west to east; die at most 79,702 um2 | 435.888 x 175.50 um, 2.484:1, 76,498 um2 | R14 |
| Starting utilization | 52% | tile 52.1%, conditioner 52.2%, top regions 38.5% (open) | R14, `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 12 um | about 6.3 um | R14 |
| Routing layers, DRC | partitions M1-M6, top M1-M7, M8-M9 power; no class of error beyond a stock block's | as specified; sign-off routing and DRC pass at every level | R14 |
| SRAM path setup slack with BIST | at least 50 ps | tile 165.6 ps, conditioner 272.5 ps, power map 324.5 ps (worst of in and out, SS) | R14, `scripts/checks/sram_paths.tcl` |
| Static IR drop | at most 3% a rail, 2% top and 1% partition | top 0.79%, tile 0.56%, conditioner 0.77%; worst 1.57% summed (conditioner under the top) | R14, `scripts/checks/ir_sum.py` |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 and 16, conditioner 28 and 18, top 29 and 19 | R14 |
| Power on the workload | | 137.4 mW with the partitions | R14 |
| Cells | planned as the frozen synthesis, 175,860 | 221,407 placed at all levels with the tile four times, fill and tap cells left out | R14, `scripts/checks/floorplan_figures.tcl` |

Every figure comes from run R14 on commit `851bc12`, the testbench figures
from the bench of its sign-off runs. Runs are recorded in `runs/runs.rst`,
each with its record. Timing is read from each level's whole sign-off run,
with extracted parasitics and 5% OCV.

## Closed and open

Closed in this release, each with the run that shows it
(`doc/design_review.rst`, "Review of the first full pass"):

- C1 and C2, the clock structure: partition trees of about 300 ps at SS
  without delay chains, the top's spine balanced to the partitions' port
  registers, clock levels 51.2 ps apart at SS.
- C3, port registers at their pins, and their clock taps balanced at both
  corners, within the skew limit at every level.
- C4, the ECO: swaps in place first, its own routes checked in a session of
  its own, and a fall-back to the swaps.
- C5, C6, C8, C9 and C11 (repair margins, the grid at the power map, the
  conditioner's mutants, the cell record and the sign-off folders), whose
  checks pass in R14, and C12, one `make signoff` from a clean checkout.
- C7, flat timing across the levels, in every mode. The top's flow gives its
  inputs 25 ps for the later mean that flat timing counts their budgets
  from, and the partitions' timing views carry the kit's slew limit, so the
  top repairs the slew at their pins.

Open, in `signoff/pending`: the top's starting utilization (38.5%, C10).

## Size

The planned size is the frozen synthesis: 37,316 cells a tile, 20,994 for
the conditioner and 5,602 of the top's own, 175,860 in all with the four
tiles, against the requirements' estimate of about 126,000 as placed. The
difference is in the tile. `LANES` is 4, the only value that the locked
latency of 16,480 cycles allows, and at that rate a tile needs its four lanes
of 32 real 8x8 multiplies, eight phasor generators and ring of 64
accumulators. The split by unit is in `doc/spec.rst` (Floorplan, Planned
size), from `scripts/unit_cells.tcl`.

## RTL freeze

The RTL is frozen. An RTL change needs a reason from a report, a review
finding or a failing test. The areas are those of the synthesized netlists
(standard cells at SS, from `reports/synth_stat.txt`), and each partition's
core starts at 52% of cells and macros.

| Level | Synthesized cells | Standard cells (um2) | Macros | Macro area (um2) | Core at the start | Die (um) |
|---|---|---|---|---|---|---|
| `srp_tile` | 37,316 | 5,099.9 | one `fakeram_256x128` (delay table) | 1,404.5 | 75.60 x 165.24 um, 52.1% | 77.76 x 167.40 |
| `srp_cond` | 20,994 | 2,930.2 | four `fakeram_256x64` (spectrum banks) | 2,809.0 | 66.47 x 165.24 um, 52.2% | 68.63 x 167.40 |
| `srp_top`, own logic | 5,602 | 730.5 | one `fakeram7_256x32` (power map) | 351.1 | west region 4 um and east region 12.36 um wide, south band 5.83 um tall, 38.5% | 435.888 x 175.50, 2.484:1 |
| whole block | 175,860 | 24,060.2 | nine | 8,778.0 | | 435.888 x 175.50 (76,498 um2) |

The top's own regions start at 38.5%, not 52%, because the east region must
be as wide as the power map and the rest of its halo over the partitions'
full height (`signoff/pending`).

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
checks.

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
