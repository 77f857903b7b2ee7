#!/usr/bin/env python3
"""Copy of a design description with RTL defines added to the design and to its bench.

For a configuration other than the default, for example:
    design_defines.py designs/srp_tile.json build/lanes4/designs/srp_tile.json SRP_LANES=4
The copy is written only when its content changes.
"""

import argparse
import json
import sys
from pathlib import Path


def with_defines(table, defines):
    """The table's own defines, a dict or a list of NAME=VALUE, with the new ones added."""
    given = table.get("defines") or {}
    if isinstance(given, list):
        given = dict(define.split("=", 1) if "=" in define else (define, "1") for define in given)
    return given | defines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source", help="committed design description")
    parser.add_argument("copy", help="copy in the configuration's build folder")
    parser.add_argument("defines", nargs="+", metavar="NAME=VALUE")
    arguments = parser.parse_args()

    defines = {}
    for define in arguments.defines:
        name, equals, value = define.partition("=")
        if not name or not equals:
            sys.exit(f"design defines: {define} is not NAME=VALUE")
        defines[name] = value

    design = json.loads(Path(arguments.source).read_text())
    design["defines"] = with_defines(design, defines)
    if design.get("bench"):
        design["bench"]["defines"] = with_defines(design["bench"], defines)

    copy = Path(arguments.copy)
    text = json.dumps(design, indent=2) + "\n"
    if not copy.is_file() or copy.read_text() != text:
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        print(f"design defines: wrote {copy} with {', '.join(arguments.defines)}")


if __name__ == "__main__":
    main()
