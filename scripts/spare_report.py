#!/usr/bin/env python3
"""Spare cells of the shard and the top: counts, area, complete clusters and their reach."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PHYSICAL = re.compile(r"^(FILL|DECAP|TAPCELL)")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = re.compile(r"^spare_(\d+)_(?:tie|[A-Za-z0-9]+_\d+)$")
KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
            "TRACKS", "GCELLGRID"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS"}


class Failure(Exception):
    pass


def statements(handle, path):
    """Yield (line number, words) of each DEF statement, which ends at a semicolon closing a line."""
    words = []
    start = None
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if start is None:
            start = number
        words.extend(line.split())
        if line.endswith(";") or (words[0] == "END" and len(words) <= 2):
            yield start, words
            words = []
            start = None
    if words:
        raise Failure(f"{path}: statement at line {start} never ends")


def parse_component(words, where):
    """Name, master and placement of one COMPONENTS statement."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Failure(f"{where}: cannot read component {' '.join(words[:6])}")
    component = {"master": words[2], "x": None, "y": None, "orient": None}
    index = 3
    while words[index] != ";":
        if words[index] != "+":
            raise Failure(f"{where}: unexpected '{words[index]}' in component {words[1]}")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                raise Failure(f"{where}: cannot read the placement of {words[1]}")
            component["x"] = int(words[index + 3])
            component["y"] = int(words[index + 4])
            component["orient"] = words[index + 6]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif keyword == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            index += 5
        else:
            raise Failure(f"{where}: unknown attribute {keyword} of component {words[1]}")
        if index >= len(words):
            raise Failure(f"{where}: component {words[1]} is cut short")
    return words[1].replace("\\", ""), component


def parse_net(words, where):
    """Name and (instance, pin) connections of one NETS statement."""
    if len(words) < 3 or words[0] != "-":
        raise Failure(f"{where}: cannot read net {' '.join(words[:6])}")
    connections = []
    index = 2
    while words[index] == "(":
        end = words.index(")", index)
        if end - index not in (3, 5):
            raise Failure(f"{where}: cannot read a connection of net {words[1]}")
        connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index = end + 1
    if words[index] not in ("+", ";"):
        raise Failure(f"{where}: unexpected '{words[index]}' in net {words[1]}")
    use = "SIGNAL"
    for at in range(index, len(words) - 2):
        if words[at] == "+" and words[at + 1] == "USE":
            use = words[at + 2]
            break
    return words[1].replace("\\", ""), connections, use


def read_def(path):
    """Units, components and net connections of a DEF file; anything unreadable is a failure."""
    layout = {"units": None, "components": {}, "nets": {}, "uses": {}}
    counts = {}
    section = None
    ended = False
    with open(path) as handle:
        for number, words in statements(handle, path):
            where = f"{path}:{number}"
            if ended:
                raise Failure(f"{where}: text after END DESIGN")
            if section is None:
                if words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                elif words[0] in SECTIONS:
                    section = words[0]
                    if section in ("COMPONENTS", "NETS"):
                        counts[section] = int(words[1])
                elif words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] not in KEYWORDS:
                    raise Failure(f"{where}: unknown statement {words[0]}")
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                name, component = parse_component(words, where)
                layout["components"][name] = component
            elif section == "NETS":
                name, connections, use = parse_net(words, where)
                layout["nets"][name] = connections
                layout["uses"][name] = use
    if not ended:
        raise Failure(f"{path}: no END DESIGN, the file is cut short")
    if layout["units"] is None:
        raise Failure(f"{path}: no UNITS statement")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in counts:
            raise Failure(f"{path}: no {section} section")
        if counts[section] != len(layout[key]):
            raise Failure(f"{path}: {section} declares {counts[section]} and holds {len(layout[key])}")
    return layout


def outline(component, lef, units):
    """Placed box of a component in um."""
    if component["x"] is None:
        raise Failure(f"a {component['master']} is not placed")
    width, height = lef[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def channels_of(layout, lef, block):
    """Gaps between each lower block and the one stacked above it, in um."""
    boxes = sorted(outline(component, lef, layout["units"]) for component in layout["components"].values()
                   if component["master"] == block)
    gaps = []
    for lower in boxes:
        for upper in boxes:
            if abs(upper[0] - lower[0]) < 0.001 and upper[1] > lower[3]:
                gaps.append((lower[0], lower[3], lower[2], upper[1]))
    if len(boxes) != 4 or len(gaps) != 2:
        raise Failure(f"expected four {block} blocks and two channels, found {len(boxes)} and {len(gaps)}")
    return gaps


def report_level(level, path, lef, mix, tie, args):
    """Print the level's figures and return its failures."""
    print(f"spare_report: reading {path}", flush=True)
    layout = read_def(path)
    units = layout["units"]
    components = layout["components"]
    for name, component in components.items():
        if component["master"] not in lef:
            raise Failure(f"no LEF for {component['master']} ({name})")
        if lef[component["master"]]["size"] is None:
            raise Failure(f"no size in the LEF of {component['master']}")
    channels = channels_of(layout, lef, args.block) if level == "top" else []

    # Sort the standard cells into spares and the rest
    spares = {}
    cells = []
    for name, component in components.items():
        master = lef[component["master"]]
        if master["class"].startswith("BLOCK") or PHYSICAL.match(component["master"]):
            continue
        if not master["class"].startswith("CORE") or any(kind in master["class"] for kind in
                                                           ("WELLTAP", "SPACER", "ENDCAP")):
            continue
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                raise Failure(f"spare {name} does not follow spare_<cluster>_<type>_<n> or spare_<cluster>_tie")
            if component["master"] not in mix and component["master"] != tie:
                raise Failure(f"spare {name} is a {component['master']}, which is not in the mix")
            spares[name] = (int(match.group(1)), component)
        else:
            cells.append((name, component))

    # Find the spares still free: every input on a spare tie's net and every output open
    pin_net = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    tie_nets = {pin_net.get((name, pin)) for name, (_, component) in spares.items() if component["master"] == tie
                for pin, info in lef[tie]["pins"].items() if info["direction"] == "OUTPUT"}
    tie_nets.discard(None)
    free = {}
    floating = []
    for name, (cluster, component) in spares.items():
        state = "free"
        for pin, info in lef[component["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT":
                if net is None:
                    floating.append(f"{name}/{pin}")
                    state = "floating"
                elif net not in tie_nets and state == "free":
                    state = "in use"
            elif component["master"] == tie:
                if net is None or any(not owner.startswith(f"spare_{cluster}_") for owner, _ in layout["nets"][net]):
                    state = "in use"
            elif net is not None and len(layout["nets"][net]) > 1 and state == "free":
                state = "in use"
        free[name] = state

    # Gather the clusters and judge which are complete
    clusters = {}
    for name, (cluster, component) in spares.items():
        clusters.setdefault(cluster, []).append((name, component))
    complete = {}
    counts = {master: 0 for master in [tie] + list(mix)}
    spare_area = 0.0
    widest = 0.0
    for cluster, members in sorted(clusters.items()):
        held = {master: 0 for master in counts}
        xs, ys = [], []
        for name, component in members:
            counts[component["master"]] += 1
            width, height = lef[component["master"]]["size"]
            spare_area += width * height
            box = outline(component, lef, units)
            xs.append((box[0] + box[2]) / 2)
            ys.append((box[1] + box[3]) / 2)
            if free[name] == "free":
                held[component["master"]] += 1
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        spread = max(math.hypot(x - centre[0], y - centre[1]) for x, y in zip(xs, ys))
        widest = max(widest, spread)
        whole = held[tie] >= 1 and all(held[master] >= count for master, count in mix.items())
        if whole:
            complete[cluster] = centre
        print(f"spare_report: {level} cluster {cluster:3d} at {centre[0]:7.2f} {centre[1]:7.2f} um, "
              f"{len(members)} cells within {spread:.2f} um, {'complete' if whole else 'incomplete'}")

    # Measure the level's cells, and the distance of every register and gate to the nearest complete cluster
    # Clock tree buffers and inverters, which drive clock nets alone, are no logic for an ECO and are left out.
    cell_area = 0.0
    functions = []
    repeaters = 0
    clock_cells = 0
    for name, component in cells:
        master = lef[component["master"]]
        cell_area += master["size"][0] * master["size"][1]
        if "TIE" in master["class"]:
            continue
        if CLOCK_CELL.match(component["master"]):
            outputs = [pin_net.get((name, pin)) for pin, info in master["pins"].items()
                       if info["direction"] == "OUTPUT"]
            if outputs and all(net is not None and layout["uses"][net] == "CLOCK" for net in outputs):
                clock_cells += 1
                continue
        box = outline(component, lef, units)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if any(x0 <= centre[0] <= x1 and y0 <= centre[1] <= y1 for x0, y0, x1, y1 in channels):
            repeaters += 1
            continue
        functions.append((name, centre))
    if not functions:
        raise Failure(f"no registers or gates in {path}")
    worst = (0.0, None, None, 0.0, 0.0)
    if complete:
        for name, (x, y) in functions:
            distance, cluster = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in complete.items())
            if distance > worst[0]:
                worst = (distance, name, cluster, x, y)
    spare_count = len(spares)
    share = 100.0 * spare_count / len(cells)
    area_share = 100.0 * spare_area / cell_area

    # Print the figures
    print(f"spare_report: {level} spares by type")
    for master, count in counts.items():
        print(f"spare_report: {level}   {master:24s} {count:5d}")
    in_use = sum(1 for state in free.values() if state == "in use")
    print(f"spare_report: {level} {spare_count} spares in {len(clusters)} clusters, {len(complete)} complete, "
          f"{in_use} in use, {len(floating)} inputs floating, members at most {widest:.2f} um from their centre")
    print(f"spare_report: {level} spare cells {share:.2f}% of {len(cells)} other cells, "
          f"spare area {spare_area:.2f} um2, {area_share:.2f}% of {cell_area:.1f} um2 of cell area")
    print(f"spare_report: {level} {clock_cells} clock tree buffers left out of the reach")
    if channels:
        print(f"spare_report: {level} {repeaters} channel repeaters left out of the reach")
    failures = []
    if not complete:
        failures.append(f"{level} has no complete cluster")
    else:
        distance, name, cluster, x, y = worst
        print(f"spare_report: {level} farthest of {len(functions)} registers and gates: {name} at {x:.2f} {y:.2f} um, "
              f"{distance:.2f} um from cluster {cluster}")
        if distance > args.max_distance:
            failures.append(f"{level} {name} lies {distance:.2f} um from a complete cluster, over "
                            f"{args.max_distance:g} um")
    if floating:
        failures.append(f"{level} spare inputs floating, such as {floating[0]}")
    if not args.min_share <= share <= args.max_share:
        failures.append(f"{level} spare share {share:.2f}% outside {args.min_share:g} to {args.max_share:g}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shard-def", help="placed or final DEF of the shard")
    parser.add_argument("--top-def", help="placed or final DEF of the top")
    parser.add_argument("--platform", required=True, help="platform folder with the cell LEFs")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or block, repeatable")
    parser.add_argument("--block", default="shard", help="block whose stacked copies leave the top's channels")
    parser.add_argument("--mix", required=True, help="MASTER:COUNT of each spare type in a cluster")
    parser.add_argument("--tie", required=True, help="tie cell of a cluster")
    parser.add_argument("--max-distance", type=float, default=30.0, help="um from any register or gate")
    parser.add_argument("--min-share", type=float, required=True, help="least spare cells, percent of the others")
    parser.add_argument("--max-share", type=float, required=True, help="most spare cells, percent of the others")
    args = parser.parse_args()

    levels = [(level, path) for level, path in (("shard", args.shard_def), ("top", args.top_def)) if path]
    failures = []
    try:
        if not levels:
            raise Failure("give --shard-def, --top-def or both")
        mix = {}
        for entry in args.mix.split():
            master, _, count = entry.partition(":")
            if not count.isdigit() or int(count) < 1:
                raise Failure(f"bad mix entry {entry}")
            mix[master] = int(count)
        paths = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        for path in paths + args.lef:
            if not os.path.isfile(path):
                raise Failure(f"no LEF {path}")
        lef = read_lefs(paths + args.lef)
        for master in list(mix) + [args.tie]:
            if master not in lef:
                raise Failure(f"no LEF for the spare type {master}")
        for level, path in levels:
            failures += report_level(level, path, lef, mix, args.tie, args)
    except (Failure, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"spare_report: stopped: {error}")
        print("FAIL spare_report: check stopped")
        return 1

    if failures:
        print(f"FAIL spare_report: {'; '.join(failures)}")
        return 1
    print(f"PASS spare_report: {', '.join(level for level, _ in levels)} within {args.max_distance:g} um of a complete "
          f"cluster, shares within {args.min_share:g} to {args.max_share:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
