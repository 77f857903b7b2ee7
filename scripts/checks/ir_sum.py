#!/usr/bin/env python3
"""Static IR drop of srp_top added across the levels, against 3% a rail."""

import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0
PARTITIONS = ["srp_cond", "srp_tile"]


def fail(message):
    print(f"ir sum: FAIL {message}")
    sys.exit(1)


def drop(signoff, level, variant):
    path = Path(signoff) / f"{level}{variant}" / "report.json"
    if not path.is_file():
        fail(f"{path} not built yet")
    report = json.loads(path.read_text())
    value = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail(f"{path} has no ir_drop_pct, so the ir check of {level} did not run")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--variant", default="", help="suffix of the sign-off run names, such as -lanes4")
    arguments = parser.parse_args()

    # Each level's figure is its worst rail. A partition's cells see the
    # top's drop at its pins plus their own, so the sum bounds every rail.
    top = drop(arguments.signoff, "srp_top", arguments.variant)
    problems = []
    print(f"{'partition':10} {'top %':>7} {'own %':>7} {'sum %':>7}")
    for partition in PARTITIONS:
        own = drop(arguments.signoff, partition, arguments.variant)
        total = top + own
        print(f"{partition:10} {top:7.2f} {own:7.2f} {total:7.2f}")
        if total > LIMIT_PCT:
            problems.append(f"{partition}: {top:.2f}% at the top and {own:.2f}% inside, {total:.2f}% over {LIMIT_PCT:g}%")

    for problem in problems:
        print(f"ir sum: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("ir sum: passed")


if __name__ == "__main__":
    main()
