#!/usr/bin/env python3
"""Static drop by layer"""

# The loss in each layer's wires, divided by the load current, is that layer's part of the current-weighted mean
# drop, and the cuts take the rest. Wire widths are those of the power grid's straps and rails, since the
# analysis's segment file gives no widths.

import argparse
import collections
import csv
import re
import sys

SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401,
              "M8": 0.401, "M9": 0.401}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--width", action="append", default=[], help="LAYER=UM, a strap width")
    arguments = parser.parse_args()
    widths = {}
    for item in arguments.width:
        layer, value = item.split("=")
        widths[layer] = float(value)
    if not widths:
        sys.exit("drop by layer: FAIL no strap widths given")

    # Add up each layer's loss
    loss = collections.defaultdict(float)
    with open(f"{arguments.ir}/{arguments.net}.current.csv") as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            if row[0] != row[3] or row[0] not in widths:
                continue
            length = abs(float(row[1]) - float(row[4])) + abs(float(row[2]) - float(row[5]))
            current = float(row[6])
            loss[row[0]] += current * current * SHEET_OHMS[row[0]] * length / widths[row[0]]

    # Weigh the drop at each load by its current
    with open(f"{arguments.ir}/{arguments.net}.tcl") as handle:
        script = handle.read()
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", script)
    if not match:
        sys.exit("drop by layer: FAIL no instance power in the analysis script")
    tokens = re.findall(r'"([^"]*)"', match.group(1))
    watts = {tokens[index].replace("\\", ""): float(tokens[index + 1]) for index in range(0, len(tokens), 2)}
    total = 0.0
    current = 0.0
    with open(f"{arguments.ir}/{arguments.net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            power = watts.get(row["Instance"].replace("\\", ""))
            if power is None:
                continue
            voltage = float(row["Voltage"])
            drop = arguments.volts - voltage if arguments.net != "VSS" else voltage
            total += power / arguments.volts * drop
            current += power / arguments.volts
    if current == 0.0:
        sys.exit("drop by layer: FAIL no load current")

    # Report
    print(f"drop by layer: {arguments.net}, {current * 1e3:.1f} mA of load, mean drop {total / current * 1e3:.2f} mV")
    for layer in sorted(loss):
        print(f"drop by layer: {layer} {loss[layer] / current * 1e3:.2f} mV")
    print(f"drop by layer: cuts {(total - sum(loss.values())) / current * 1e3:.2f} mV")


if __name__ == "__main__":
    main()
