#!/usr/bin/env python3
"""Writes a design description of cfc built at another KEY_BYTES.

The testbench may not override the design's parameters, so the top's source
is copied with its default changed, and every bench run is told the value
with +key_bytes.
"""

import argparse
import json
import re
import sys
from pathlib import Path

TOP_SOURCE = "rtl/cfc.sv"
DEFAULT = re.compile(r"^(\s*parameter int KEY_BYTES = )128$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key_bytes", type=int)
    parser.add_argument("directory", type=Path)
    parser.add_argument("--flow-sdc", nargs="+", help="the constraints that the level's flow reads")
    args = parser.parse_args()
    if not 64 <= args.key_bytes <= 128:
        print(f"key_bytes_design: KEY_BYTES {args.key_bytes} is outside 64 to 128", file=sys.stderr)
        return 2

    source = Path(TOP_SOURCE).read_text()
    copy, count = DEFAULT.subn(rf"\g<1>{args.key_bytes}", source)
    if count != 1:
        print(f"key_bytes_design: {TOP_SOURCE} has {count} KEY_BYTES defaults, expected one", file=sys.stderr)
        return 1
    args.directory.mkdir(parents=True, exist_ok=True)
    top = args.directory / Path(TOP_SOURCE).name
    top.write_text(copy)

    design = json.loads(Path("design.json").read_text())
    design["files"] = [str(top) if name == TOP_SOURCE else name for name in design["files"]]
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc
    design["bench"]["plusargs"] = [f"{run} +key_bytes={args.key_bytes}" for run in design["bench"]["plusargs"]]
    (args.directory / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
