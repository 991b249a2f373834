#!/usr/bin/env python3
"""Write the design description of the patched copy: every source, bench and data path points into the copy."""

import argparse
import json
import os
import sys


def moved(path, copy):
    """The path inside the copy, which must exist there."""
    target = os.path.join(copy, path)
    if not os.path.exists(target):
        raise SystemExit(f"design.py: {target} is missing from the patched copy")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the frozen design description")
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    design["inc"] = [moved(path, args.copy) for path in design.get("inc", [])]
    if design.get("model"):
        design["model"] = moved(design["model"], args.copy)
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path, args.copy) for path in bench.get(key, [])]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
