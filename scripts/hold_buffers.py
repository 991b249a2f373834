#!/usr/bin/env python3
"""Count a level's hold buffers by the register or port at the end of each chain.

Reads the routed Verilog netlist and the cell LEFs. A hold buffer is an instance whose name or cell matches the
pattern.
Each one is followed forward through further hold buffers, and through buffers and inverters that are a net's only
load, to the first other load: a register's data or scan input, an output port, a block's or macro's pin, or a
combinational gate. The end is named by its register or
port with the bit index taken off, and the ends are put into the classes given by --class NAME=REGEX (the first
class whose expression matches the end's name); the rest fall into 'other registers', 'other ports' and
'combinational logic'. Prints a reStructuredText table and, with --csv, writes one row per end name.
"""

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
NET = re.compile(r"\\\S+\s|[^,{}\s]+")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = re.compile(r"^(DECAP|FILL|TAPCELL)")
PASSING = re.compile(r"^(BUF|INV)x")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")


def fail(message):
    print(f"FAIL hold buffers: {message}")
    sys.exit(1)


def read_areas(platform):
    """Area in um2 of every standard cell from the platform's cell LEFs."""
    areas = {}
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*_1x_*.lef"))
    if not lefs:
        fail(f"no cell LEFs under {platform}/lef")
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_netlist(path, module):
    """Instances {name: (cell, {pin: net})} and output ports of one module."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                outputs.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    outputs.add(f"{name}[{bit}]")
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                nets = [bit.strip() for bit in NET.findall(net[1:-1])]
                for index, bit in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = bit
            else:
                connections[pin] = net.strip()
        instances[name.strip()] = (cell, connections)
    if not instances:
        fail(f"no instances parsed in module {module}")
    return instances, outputs


def base_name(name):
    """A register's or port's name without escape, bit index and the synthesis suffix."""
    name = name.lstrip("\\")
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for the cell LEFs")
    parser.add_argument("--pattern", default="^hold", help="regular expression on instance or cell names")
    parser.add_argument("--class", dest="classes", action="append", default=[], metavar="NAME=REGEX")
    parser.add_argument("--csv", help="write one row per end name here")
    args = parser.parse_args()

    classes = []
    for entry in args.classes:
        if "=" not in entry:
            fail(f"class '{entry}' is not NAME=REGEX")
        name, expression = entry.split("=", 1)
        classes.append((name, re.compile(expression)))
    pattern = re.compile(args.pattern)
    areas = read_areas(args.platform)
    instances, outputs = read_netlist(args.netlist, args.module)

    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS or not cell[0].isupper() or cell not in areas:
                loads[net].append((name, pin))
    holds = {name for name, (cell, _) in instances.items() if pattern.search(name.lstrip("\\")) or pattern.search(cell)}
    if not holds:
        fail(f"no instance matches {args.pattern}")

    ends = defaultdict(lambda: [0, 0.0, 0])
    kinds = {}
    total_area = 0.0
    for cell_name, (cell, pins) in instances.items():
        if cell in areas and not PHYSICAL.match(cell):
            total_area += areas[cell]
    pins_by_kind = {}
    for hold in sorted(holds):
        hold_start = hold
        cell, pins = instances[hold]
        if cell not in areas:
            fail(f"no LEF area for {cell} of {hold}")
        net = pins.get("Y")
        if net is None:
            fail(f"{hold} has no output Y")
        seen = set()
        end, kind = None, None
        while end is None:
            if net in seen:
                fail(f"loop of hold buffers at {net}")
            seen.add(net)
            if net in outputs:
                end, kind = net, "port"
                break
            others = [(name, pin) for name, pin in loads.get(net, []) if name != hold]
            chained = [name for name, pin in others if name in holds]
            if chained and len(others) == 1:
                hold = chained[0]
                net = instances[hold][1]["Y"]
                continue
            # A port's or a repair's buffer or inverter that is the only load passes the chain on
            if len(others) == 1 and PASSING.match(instances[others[0][0]][0]):
                hold = others[0][0]
                net = instances[hold][1]["Y"]
                continue
            if not others:
                fail(f"net {net} has no load")
            name, pin = others[0]
            load_cell = instances[name][0]
            if load_cell not in areas:
                end, kind = name, "block"
            elif SEQUENTIAL.match(load_cell):
                end, kind = name, "register"
                pins_by_kind[hold_start] = "scan input" if pin == "SI" else "register data or enable"
            else:
                end, kind = "combinational logic", "logic"
        if hold_start not in pins_by_kind:
            pins_by_kind[hold_start] = {"port": "output port", "block": "block or macro pin",
                                        "logic": "combinational logic"}[kind]
        key = base_name(end) if kind != "logic" else end
        ends[key][0] += 1
        ends[key][1] += areas[cell]
        if pins_by_kind[hold_start] == "scan input":
            ends[key][2] += 1
        kinds[key] = kind

    grouped = defaultdict(lambda: [0, 0.0, set()])
    for key, (count, area, _) in ends.items():
        label = None
        for name, expression in classes:
            if expression.search(key):
                label = name
                break
        if label is None:
            label = {"port": "other ports", "register": "other registers", "block": "block and macro pins",
                     "logic": "combinational logic"}[kinds[key]]
        grouped[label][0] += count
        grouped[label][1] += area
        grouped[label][2].add(key)

    count = sum(entry[0] for entry in grouped.values())
    area = sum(entry[1] for entry in grouped.values())
    print(f"Hold buffers of {args.module}: {count} cells, {area:.1f} um2, "
          f"{100 * area / total_area:.2f}% of {total_area:.1f} um2 of cell area")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Ends at\n     - Hold buffers\n     - Area, um2")
    for label, (number, size, _) in sorted(grouped.items(), key=lambda item: -item[1][0]):
        print(f"   * - {label}\n     - {number:,}\n     - {size:.1f}")
    by_pin = defaultdict(lambda: [0, 0.0])
    for hold, label in pins_by_kind.items():
        by_pin[label][0] += 1
        by_pin[label][1] += areas[instances[hold][0]]
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - End pin\n     - Hold buffers\n     - Area, um2")
    for label, (number, size) in sorted(by_pin.items(), key=lambda item: -item[1][0]):
        print(f"   * - {label}\n     - {number:,}\n     - {size:.1f}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["end", "kind", "hold_buffers", "on_scan_inputs", "area_um2"])
            for key, (number, size, scan) in sorted(ends.items(), key=lambda item: -item[1][0]):
                writer.writerow([key, kinds[key], number, scan, f"{size:.3f}"])


if __name__ == "__main__":
    main()
