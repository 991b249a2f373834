#!/usr/bin/env python3
"""Bump plan of the publisher"""

import argparse
import re
import sys

PAD_UM = 16.0
COLUMNS = 14
ROWS = 11
COLUMNS_BETWEEN_SHARDS = 7
ROWS_BETWEEN_SHARDS = 6
MAX_SAME_RAIL_UM = 50.0


def fail(message):
    print(f"bump plan: FAIL {message}")
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    shards = {}
    size = None
    stripes = {("VDD", "M8"): set(), ("VDD", "M9"): set(), ("VSS", "M8"): set(), ("VSS", "M9"): set()}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (u_shard\d) shard \+ FIXED \( (-?\d+) (-?\d+) \)", line)
                if match:
                    shards[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == "specialnets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r" (M8|M9) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \)", line)
                if match and (net, match.group(1)) in stripes:
                    layer = match.group(1)
                    value = int(match.group(3) if layer == "M8" else match.group(2)) / units
                    stripes[(net, layer)].add(value)
    if units is None or die is None:
        fail(f"{path}: no units or die area")
    if sorted(shards) != ["u_shard0", "u_shard1", "u_shard2", "u_shard3"]:
        fail(f"{path}: expected four placed shards, found {sorted(shards)}")
    for key, values in stripes.items():
        if not values:
            fail(f"{path}: no {key[1]} straps of {key[0]}")
    return die, shards, stripes


def read_shard_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    fail(f"{path}: no SIZE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--shard-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the floorplan
    (die_width, die_height), origins, stripes = read_def(arguments.def_path)
    shard_width, shard_height = read_shard_size(arguments.shard_lef)
    centres = {name: (x + shard_width / 2, y + shard_height / 2) for name, (x, y) in origins.items()}
    xs = sorted({round(x, 3) for x, _ in centres.values()})
    ys = sorted({round(y, 3) for _, y in centres.values()})
    if len(xs) != 2 or len(ys) != 2:
        fail(f"shard centres do not form a 2 x 2 array: {centres}")
    print(f"bump plan: shard centres at x {xs[0]:.3f} and {xs[1]:.3f}, y {ys[0]:.3f} and {ys[1]:.3f} um")

    # Place the sites on the checkerboard that the shard centres set
    pitch_x = (xs[1] - xs[0]) / COLUMNS_BETWEEN_SHARDS
    pitch_y = (ys[1] - ys[0]) / ROWS_BETWEEN_SHARDS
    first_x = xs[0] - 1.5 * pitch_x
    first_y = ys[0] - 2 * pitch_y
    sites = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            sites.append((rail, first_x + column * pitch_x, first_y + row * pitch_y))
    print(f"bump plan: {COLUMNS} x {ROWS} sites, pitch {pitch_x:.3f} um across and {pitch_y:.3f} um up")

    # Check the plan
    for rail, x, y in sites:
        if x - PAD_UM / 2 < 0 or y - PAD_UM / 2 < 0 or x + PAD_UM / 2 > die_width or y + PAD_UM / 2 > die_height:
            fail(f"{rail} pad at ({x:.2f}, {y:.2f}) leaves the die")
    counts = {rail: sum(1 for site in sites if site[0] == rail) for rail in ("VDD", "VSS")}
    if counts["VDD"] != counts["VSS"]:
        fail(f"unequal rails: {counts}")
    for rail, x, y in sites:
        nearest = min(((x - x2) ** 2 + (y - y2) ** 2) ** 0.5 for rail2, x2, y2 in sites
                      if rail2 == rail and (x2, y2) != (x, y))
        if nearest > MAX_SAME_RAIL_UM:
            fail(f"{rail} site at ({x:.2f}, {y:.2f}) is {nearest:.1f} um from its nearest neighbour")
    for name, (x, y) in sorted(centres.items()):
        for rail in ("VDD", "VSS"):
            distance = min(((x - x2) ** 2 + (y - y2) ** 2) ** 0.5 for rail2, x2, y2 in sites if rail2 == rail)
            print(f"bump plan: {name} centre {distance:.1f} um from a {rail} site")

    # Feed each pad's straps where its net's M8 and M9 straps cross under it
    sources = {"VDD": [], "VSS": []}
    for rail, x, y in sites:
        points = [(column, row) for column in sorted(stripes[(rail, "M9")]) if abs(column - x) <= PAD_UM / 2
                  for row in sorted(stripes[(rail, "M8")]) if abs(row - y) <= PAD_UM / 2]
        if not points:
            fail(f"{rail} pad at ({x:.2f}, {y:.2f}) covers no crossing of its straps")
        sources[rail].extend(points)
    print(f"bump plan: {counts['VDD']} sites a rail, feed points VDD {len(sources['VDD'])}, "
          f"VSS {len(sources['VSS'])}")

    # Write the sources
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/bump_plan.py from the publisher's DEF; run make bump-plan after a grid change\n")
        handle.write("[power]\n")
        for rail in ("VDD", "VSS"):
            handle.write(f"sources.{rail} = [\n")
            for column, row in sources[rail]:
                handle.write(f'    ["M9", {column:.3f}, {row:.3f}],\n')
            handle.write("]\n")
    print(f"bump plan: PASS, wrote {arguments.out}")


if __name__ == "__main__":
    main()
