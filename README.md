# Mackenzie-SRP

Mackenzie-SRP is the steered-response-power source localizer of a
distributed acoustic sensing processor, in ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C). For each window of spectrum (32 fiber channels by 64 complex
bins) it tests 256 candidate sources (64 positions by 4 wave speeds) and
reports the strongest, with its position refined between grid points. Samples
enter on the west edge and reports leave on the east edge, at a fixed latency.
The block is a top level with one conditioner partition, four placements of a
steering tile partition, nine SRAMs, memory BIST and scan.

![Top level after placement](runs/pictures/srp_top_place.png)

The design is **not signed off**. Every level is placed with timing met at
the slow corner, the steering tile is routed to GDS with its first whole
sign-off run, the conditioner is routed, and the top is still to be routed. The open
items stand in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 889 ps | placed WNS tile +20.2 ps, conditioner +21.6 ps, top +32.2 ps (ideal clocks); routed tile +24.3 ps by the flow, -436 ps by sign-off from the tied-off `tile_id` (now excluded, not rerun) | R3 |
| Hold at FF | no violation | routed tile +0.8 ps (sign-off) | R3 |
| Window throughput | at most 56,250 cycles a window | 16,384 | testbench `test=workload` |
| Latency, last sample to report | at most 16,480 cycles, same for every window | 16,463, spread 0 | testbench, all runs |
| March C- on all nine macros | at most 12,000 cycles, pass/fail per macro | 2,826 cycles, each planted fault reported at its macro | testbench `test=bist`, `test=bist_fault` |
| Scan | at most 16 chains, none over 3,000 flops | 16 chains, longest 1,933 | R1 |
| SLVT share | at most 28% of cells | 17.0% tile, 11.3% conditioner, 18.3% top (placed) | R3 |
| Outline | 5:2, long side west to east | 446.58 x 178.47 um, 2.502:1 | R3 |
| Starting utilization | 52% | 52.0% tile and conditioner, 23.5% top regions (open) | R3 |
| Channels between partitions | at most 12 um | 6.25 to 6.34 um | R3 |
| Routing layers | partitions M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6, no DRC or router marker; conditioner routed with no router marker; top not routed | R3 |
| SRAM path setup slack with BIST | at least 50 ps | tile 110 ps out of the macro and 505 ps into it (placed, estimated parasitics); conditioner 171 ps, power map 368 ps | `scripts/checks/sram_paths.tcl` on R3 |
| Static IR drop | at most 3% a rail (1% a partition) | tile 0.43% | R3 |
| Cells | about 126,000 as placed | 179,341 synthesized (tile 37,283 x 4, conditioner 20,601, top 5,608) | R1 |

Runs are recorded in `runs/runs.rst`, each with its record.

## Building and testing

The project needs these tools, as installed on its machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD with OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make test

It runs the reference model's self-test, `signoff run --only
lock,design,bench` and the mutants at every level, the flow through
placement of the steering tile, `signoff run --early` at every level and the
floorplan and scan check of the placed tile.

Other targets:

    make place LEVEL=srp_cond          flow of one level up to placement
    make picture LEVEL=srp_top         layout picture of a placed level
    make cases                         regenerate the test cases from the model

`build/` holds every result and is never committed. The flow redoes a stage
only when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the three levels and the shared wrappers |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model and its self-test |
| `tests/cases/` | stimulus and expected reports, written by `gen_cases.py` |
| `constraints/` | SDC of every level and mode |
| `flow/` | Yosys and OpenROAD scripts and level settings |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | floorplan check and layout pictures |
| `doc/` | specification, interface, design review |
| `runs/` | run table, records and pictures |
