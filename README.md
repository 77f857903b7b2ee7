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

The design is **not signed off**. Every level is built from its RTL to GDS,
the top with its partitions' GDS merged, and every level has had a whole
sign-off run (R4). The tile ends SIGNOFF OPEN on one slew limit, and the
conditioner SIGNOFF OPEN on 14 ps of setup, its port register skew and its
mutant score. The top misses 25 ps of setup, its port register skew and its
share of the IR drop, and its partitions have not passed. Flat timing across the levels
misses by 20.5 ps of setup and 1.7 ps of hold. These misses, and those of the
project's own checks, stand in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, sign-off of each level | 889 ps, no negative slack in any mode | tile +28.4 ps, conditioner -14.2 ps, top -24.6 ps | R4 |
| Hold at FF, sign-off of each level | no violation | tile +5.2 ps, conditioner +3.7 ps, top +4.4 ps | R4 |
| Flat timing across the levels | no violation, every mode, SS and FF | setup -20.5 ps (a scan input path in `func`), hold -1.7 ps; `shift` met | R4, `scripts/checks/flat_timing.tcl` |
| Port register skew | within 44.5 ps of the mean (5%) | tile 35.0 ps, conditioner 61.4 ps, top 50.6 ps | R4 |
| Window throughput | at most 56,250 cycles a window | 16,384 | testbench `test=workload` |
| Latency, last sample to report | at most 16,480 cycles, same for every window | 16,463, spread 0 | testbench, all runs |
| March C- on all nine macros | at most 12,000 cycles, pass/fail per macro | 2,826 cycles, each planted fault reported at its macro | testbench `test=bist`, `test=bist_fault` |
| Scan | at most 16 chains, none over 3,000 flops | 16 chains (27,382 flops), longest 1,933; every chain shifts in simulation | R4, `scripts/checks/scan_shift.py` |
| SLVT share | at most 28% of cells | tile 18.1%, conditioner 13.2%, top 16.5% (final) | R4 |
| Outline | 5:2, long side west to east | 446.58 x 178.47 um, 2.502:1 | R4 |
| Starting utilization | 52% | tile 52.1%, conditioner 52.2%, top regions 23.5% (open) | R4 |
| Channels between partitions | at most 12 um | 6.25 to 6.34 um | R4 |
| Routing layers | partitions M1-M6, top M1-M7, M8-M9 power | as specified; no router or DRC marker at any level | R4 |
| SRAM path setup slack with BIST | at least 50 ps | tile 225 ps, conditioner 301 ps, power map 390 ps (final, SS) | R4, `scripts/checks/sram_paths.tcl` |
| Static IR drop | at most 3% a rail, 2% top and 1% partition | top 2.49% (over its 2%), tile 0.40%, conditioner 0.31%; 2.89% summed | R4, `scripts/checks/ir_sum.py` |
| Power on the workload | | 141.0 mW with the partitions | R4 |
| Cells | about 126,000 as placed | 175,860 synthesized, 199,153 placed (open: the tile is 55% over its estimate) | R4 |

Runs are recorded in `runs/runs.rst`, each with its record.

## RTL freeze

The RTL is frozen from this pass on. An RTL change now needs a reason from a
report, a review finding or a failing test. The areas are those of the
synthesized netlists (standard cells at SS, from `reports/synth_stat.txt`),
and each partition's core starts at 52% of cells and macros, from which the
die follows bottom up (`doc/spec.rst`, Floorplan).

| Level | Synthesized cells | Standard cells (um2) | Macros | Macro area (um2) | Core at the start | Die (um) |
|---|---|---|---|---|---|---|
| `srp_tile` | 37,316 | 5,099.9 | one `fakeram_256x128` (delay table) | 1,404.5 | 75.60 x 165.24 um, 52.1% | 77.76 x 167.40 |
| `srp_cond` | 20,994 | 2,930.2 | four `fakeram_256x64` (spectrum banks) | 2,809.0 | 66.47 x 165.24 um, 52.2% | 68.63 x 167.40 |
| `srp_top`, own logic | 5,602 | 730.5 | one `fakeram7_256x32` (power map) | 351.1 | west region 8 um and east region 19 um wide, south band 8.7 um tall | 446.58 x 178.47, 2.502:1 |
| whole block | 175,860 | 24,060.2 | nine | 8,778.0 | | 446.58 x 178.47 |

The die holds the conditioner and the four tiles in a row over the south
band, with 6 um channels and the top's west and east regions at the ends. The
top's own regions start at 23.5%, not 52%, because the east region must hold
the power map with its 10 um halo over the partitions' full height
(`signoff/pending`).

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

    make signoff                       every level to GDS, a whole sign-off run of each, and the own checks
    make layouts                       every level to GDS, with the partitions' abstracts and timing views
    make final-checks                  the project's own checks on the final layouts
    make place LEVEL=srp_cond          flow of one level up to placement
    make picture LEVEL=srp_top STAGE=6_final   layout picture of a level
    make cases                         regenerate the test cases from the model

`make signoff` runs every step even after a failure and fails if any failed;
a sign-off run whose misses all stand in `signoff/pending` ends SIGNOFF OPEN
and counts as passed there. `build/` holds every result and is never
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
