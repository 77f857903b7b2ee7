#!/usr/bin/env python3
"""Hand-off views of Mackenzie-SRP for chip integration, their check, and the insertion delay table."""

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

LEVELS = ["srp_top", "srp_cond", "srp_tile"]
PARTITIONS = ["srp_cond", "srp_tile"]
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ["func", "bist", "shift"]

# What scripts/checks/flat_load.tcl reads from each level's sign-off run, and
# the name under which it is delivered
FLAT_INPUTS = {
    "layout/final.v": "{level}.v",
    "parasitics/SS.spef": "{level}_SS.spef",
    "parasitics/FF.spef": "{level}_FF.spef",
}

SOURCED_SDC = re.compile(r"source \[file join \[file dirname \[info script\]\] (\S+)\]")
INSERTION = re.compile(r"insertion delay, rise: min_clock_tree_path ([-0-9.]+), max_clock_tree_path ([-0-9.]+)")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def digest(path, kind="md5"):
    hasher = hashlib.new(kind)
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def constraint_files(level):
    """Each mode's SDC and the files that it sources beside it."""
    folder = Path("constraints") / level
    names = []
    for mode in MODES:
        path = folder / f"{mode}.sdc"
        names.append(path.name)
        if path.is_file():
            names += SOURCED_SDC.findall(path.read_text())
    return [folder / name for name in dict.fromkeys(names)]


def views(level, layouts, signoff, variant):
    """(delivered name, source) of every view of a level."""
    build = Path(layouts) / level
    run = Path(signoff) / f"{level}{variant}"
    files = []
    if level == "srp_top":
        files.append((f"{level}.gds", build / "6_final.gds"))
    files.append((f"{level}.lef", build / "views" / f"{level}.lef"))
    for tag, corner in CORNERS.items():
        files.append((f"{level}_{tag}.lib", build / "views" / f"{level}_{corner}.lib"))
    files.append((f"{level}.v", run / "layout" / "final.v"))
    for tag in CORNERS:
        files.append((f"{level}_{tag}.spef", run / "parasitics" / f"{tag}.spef"))
    for path in constraint_files(level):
        files.append((f"sdc/{path.name}", path))
    return files


def check_views_current(level, layouts, build_root, problems):
    """The views must be written from the present inputs of the flow's views stage."""
    build = Path(layouts) / level
    stamp = build / "stamps" / "views.md5"
    if not stamp.is_file():
        problems.append(f"{stamp} missing, so the views of {level} were never written by the flow")
        return
    for line in stamp.read_text().splitlines()[1:]:
        checksum, _, name = line.partition("  ")
        path = Path(layouts) / name[len(build_root) + 1:] if name.startswith(f"{build_root}/") else Path(name)
        if not path.is_file():
            problems.append(f"{path}, an input of the views of {level}, is missing")
        elif digest(path) != checksum:
            problems.append(f"the views of {level} were not written from the present {path}")
    stamp_time = stamp.stat().st_mtime
    for view in sorted((build / "views").glob(f"{level}*")):
        if view.stat().st_mtime < stamp_time:
            problems.append(f"{view} is older than its inputs")


def check_signed_run(level, layouts, build_root, signoff, variant, problems):
    """The sign-off run whose netlist and parasitics are delivered must have read these layouts and views."""
    report_path = Path(signoff) / f"{level}{variant}" / "report.json"
    if not report_path.is_file():
        problems.append(f"{report_path} missing, so the sign-off run of {level} did not finish")
        return "none"
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})
    judged = [f"{level}/6_final.odb"]
    if level == "srp_top":
        judged.append("srp_top/6_final.gds")
        for partition in PARTITIONS:
            judged.append(f"{partition}/6_final.gds")
            judged += [f"{partition}/views/{partition}.lef"]
            judged += [f"{partition}/views/{partition}_{corner}.lib" for corner in CORNERS.values()]
    for name in judged:
        key = f"{build_root}/{name}"
        if key not in inputs:
            problems.append(f"{report_path} does not list {key} among its inputs")
        elif inputs[key] != digest(Path(layouts) / name, "sha256"):
            problems.append(f"the sign-off run of {level} read another {key} than {Path(layouts) / name}")
    return report.get("verdict", "none")


def deliver(arguments):
    out = Path(arguments.out)
    files = {level: views(level, arguments.layouts, arguments.signoff, arguments.variant) for level in LEVELS}

    missing = [str(source) for level in LEVELS for _, source in files[level] if not Path(source).is_file()]
    for source in missing:
        print(f"handoff: missing {source}")
    if missing:
        fail(f"{len(missing)} views missing; build them with make layouts (and the top's views) and a whole sign-off run of each level")

    problems = []
    verdicts = {}
    for level in LEVELS:
        check_views_current(level, arguments.layouts, arguments.build_root, problems)
        verdicts[level] = check_signed_run(level, arguments.layouts, arguments.build_root, arguments.signoff,
                                           arguments.variant, problems)
    for problem in problems:
        print(f"handoff: {problem}")
    if problems:
        fail(f"{len(problems)} inconsistencies, so the views are not all of one layout")

    # Built aside and moved in whole, so that a failed run leaves no half delivery
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    manifest, sources = [], []
    for level in LEVELS:
        for name, source in files[level]:
            target = staging / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
            checksum = digest(target)
            manifest.append(f"{checksum}  {level}/{name}")
            sources.append(f"{checksum}\t{level}/{name}\t{source}")
    (staging / "MANIFEST.md5").write_text("\n".join(manifest) + "\n")
    (staging / "SOURCES").write_text("\n".join(sources) + "\n")
    record = [f"run {arguments.run or 'not named'}"]
    record += [f"sign-off {level}{arguments.variant} {verdicts[level]}" for level in LEVELS]
    (staging / "RECORD").write_text("\n".join(record) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"handoff: {len(manifest)} files in {out}; sign-off verdicts: "
          + ", ".join(f"{level} {verdicts[level]}" for level in LEVELS))


def check(arguments):
    """Flat timing's inputs must be exactly the delivered netlists and parasitics."""
    sources_path = Path(arguments.out) / "SOURCES"
    if not sources_path.is_file():
        fail(f"{sources_path} missing: run make handoff first")
    delivered = {}
    for line in sources_path.read_text().splitlines():
        checksum, name, _ = line.split("\t")
        delivered[name] = checksum

    problems = []
    for level in LEVELS:
        for part, pattern in FLAT_INPUTS.items():
            source = Path(arguments.signoff) / f"{level}{arguments.variant}" / part
            name = f"{level}/{pattern.format(level=level)}"
            if name not in delivered:
                problems.append(f"{name} was not delivered")
                continue
            if not source.is_file():
                problems.append(f"{source} missing")
            elif digest(source) != delivered[name]:
                problems.append(f"{source} differs from the delivered {name}")
            if digest(Path(arguments.out) / name) != delivered[name]:
                problems.append(f"{Path(arguments.out) / name} differs from its manifest")
    for problem in problems:
        print(f"handoff check: {problem}")
    if problems:
        print(f"handoff check: FAIL flat timing's inputs and the hand-off differ in {len(problems)} places")
        sys.exit(1)
    print(f"handoff check: passed, flat timing reads the {len(LEVELS) * len(FLAT_INPUTS)} delivered netlists and SPEF files")


def clocks(arguments):
    """Table of each level's clock insertion delay from its timing views."""
    if not arguments.run:
        fail("RUN must name the run that made the views, for example RUN=R4")
    rows = []
    for level in LEVELS:
        cells = [f"``{level}``"]
        for corner in ["slow", "fast"]:
            path = Path(arguments.layouts) / level / "views" / f"{level}_{corner}.lib"
            if not path.is_file():
                fail(f"{path} not built yet")
            found = INSERTION.search(path.read_text())
            if not found:
                fail(f"{path} has no insertion delay on its clk pin")
            cells += [f"{float(value):.1f}" for value in found.groups()]
        rows.append(cells + [arguments.run])
    header = ["Level", "SS min (ps)", "SS max (ps)", "FF min (ps)", "FF max (ps)", "Run"]
    lines = [
        f".. Generated by scripts/handoff.py clocks (make -f flow/handoff.mk insertion-delays RUN={arguments.run})",
        "   from the timing views. Regenerate it rather than editing it.",
        "",
        ".. csv-table:: Clock insertion delay at the ``clk`` pin",
        "   :header: " + ", ".join(f'"{cell}"' for cell in header),
        "",
    ]
    lines += ["   " + ", ".join(f'"{cell}"' for cell in row) for row in rows]
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {arguments.table}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["deliver", "check", "clocks"])
    parser.add_argument("--build-root", default="build",
                        help="build folder of the configuration, as the flow and sign-off name it (build, build/lanes4)")
    parser.add_argument("--layouts", help="folder of the levels' flow results (default: the build folder)")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the whole sign-off runs")
    parser.add_argument("--variant", default="", help="suffix of the sign-off run names, such as -lanes4")
    parser.add_argument("--out", help="hand-off folder (default: handoff in the build folder)")
    parser.add_argument("--run", default="", help="run that made the layouts, such as R4")
    parser.add_argument("--table", default="doc/insertion_delays.inc", help="insertion delay table")
    arguments = parser.parse_args()
    arguments.build_root = arguments.build_root.rstrip("/")
    arguments.layouts = arguments.layouts or arguments.build_root
    arguments.out = arguments.out or f"{arguments.build_root}/handoff"
    {"deliver": deliver, "check": check, "clocks": clocks}[arguments.action](arguments)


if __name__ == "__main__":
    main()
