#!/usr/bin/env python3
"""Four-state simulation of srp_top: in_ready and out_valid known once reset has acted."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "four_state_tb.sv"

# Icarus 13 stops at an unpacked array parameter with "sorry: unpacked array
# parameters are not supported yet" (srp_cond_whiten, ANGLES). We compile a
# copy in the work folder in which each such parameter is one flat vector and
# every index into it a part select. Packed array parameters fail the same way.
UNPACKED_PARAMETER = re.compile(
    r"localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s+\[(\w+)\]\s*=\s*'\{(.*?)\};", re.S)


def fail(message):
    print(f"four-state: FAIL {message}")
    sys.exit(1)


def flatten_parameters(source, work):
    text = source.read_text()
    names = {}

    def flat(match):
        width, name, count, items = match.groups()
        width = int(width) + 1
        names[name] = width
        values = ", ".join(reversed([item.strip() for item in items.split(",")]))
        return f"localparam logic [{count}*{width}-1:0] {name} = {{{values}}};"

    text = UNPACKED_PARAMETER.sub(flat, text)
    if not names:
        return source
    for name, width in names.items():
        text = re.sub(rf"\b{name}\[([^\]]+)\]", rf"{name}[{width}*(\1) +: {width}]", text)
        print(f"note: {source}: parameter {name} compiled as a flat vector, "
              "because Icarus has no unpacked array parameters")
    copy = work / source.name
    copy.write_text(text)
    return copy


def run(command):
    try:
        return subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project root holding design.json, rtl/ and tb/models")
    parser.add_argument("--work", default="build/checks/srp_top.four_state", help="folder for the copies and logs")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="RTL define of the configuration, such as SRP_LANES=4")
    arguments = parser.parse_args()

    root = Path(arguments.root)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # RTL in the order of the design description, then the macro models
    if not (root / "design.json").is_file():
        fail(f"no design.json in {root}")
    design = json.loads((root / "design.json").read_text())
    if design["top"] != "srp_top":
        fail(f"the design's top is {design['top']}, the bench drives srp_top")
    sources = [flatten_parameters(root / name, work) for name in design["files"]]
    models = sorted((root / "tb/models").glob("*.sv"))
    if not models:
        fail(f"no macro models in {root / 'tb/models'}")

    # Icarus 13 has no concurrent assertions ("sorry: concurrent_assertion_item
    # not supported" at the assert property checks of srp_cond, srp_cond_steer
    # and srp_tile), so they are dropped. Immediate assertions stay.
    simulation = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb",
               *(f"-D{define}" for define in arguments.define),
               "-o", str(simulation), str(BENCH), *map(str, sources), *map(str, models)]
    compiled = run(command)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print((compiled.stdout + compiled.stderr).strip())
        fail("Icarus could not compile the RTL")

    result = run(["vvp", "-n", str(simulation)])
    log = result.stdout + result.stderr
    (work / "simulation.log").write_text(log)
    print(log.strip())
    counted = re.search(r"^unknown control outputs in (\d+) cycles$", log, re.M)
    if result.returncode != 0 or not counted:
        fail(f"the simulation did not finish, see {work / 'simulation.log'}")
    if "before the first edge" in log:
        fail("in_ready or out_valid was known before reset, so the registers did not start unknown")
    if int(counted.group(1)) > 0:
        fail(f"in_ready or out_valid unknown in {counted.group(1)} cycles after reset had acted")
    print("four-state reset check of srp_top: passed")


if __name__ == "__main__":
    main()
