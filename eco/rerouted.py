#!/usr/bin/env python3
"""Nets whose wiring differs between the start and the final DEF of an ECO, sorted into classes."""

import argparse
import re
import sys


def say(text):
    print(f"rerouted: {text}", flush=True)


def read_def(path):
    """Components with their places, and nets with their pins, use and wiring."""
    components, nets = {}, {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                found = re.match(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", stripped)
                if found:
                    components[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = {"pins": set(), "use": "SIGNAL", "wires": []}
                    nets[name] = current
                    stripped = stripped[len(name) + 2:]
                if current is None:
                    continue
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped.split("+")[0] if "ROUTED" not in stripped
                                            and "NEW" not in stripped else ""):
                    current["pins"].add((inst, pin))
                use = re.search(r"\+ USE (\w+)", stripped)
                if use:
                    current["use"] = use.group(1)
                if "ROUTED" in stripped or stripped.startswith("NEW"):
                    current["wires"].append(re.sub(r"^\+ ROUTED |^NEW ", "", stripped).rstrip(" ;"))
                if stripped.endswith(";"):
                    current = None
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--near-um", type=float, default=10.0, help="distance from an ECO cell or wire that counts as near")
    parser.add_argument("--out", required=True, help="one net a line with its class")
    args = parser.parse_args()

    start_components, start_nets = read_def(args.start)
    final_components, final_nets = read_def(args.final)
    say(f"start {len(start_components)} components, {len(start_nets)} nets; "
        f"final {len(final_components)} components, {len(final_nets)} nets")
    if not start_nets or not final_nets:
        raise SystemExit("rerouted.py: a DEF has no nets")

    # Cells that the ECO added, removed or changed
    def is_fill(master):
        return master.startswith(("FILLER", "TAPCELL", "DECAP"))
    changed_cells = set()
    for name, (master, x, y) in final_components.items():
        if is_fill(master):
            continue
        if name not in start_components or start_components[name] != (master, x, y):
            changed_cells.add(name)
    for name, (master, x, y) in start_components.items():
        if not is_fill(master) and name not in final_components:
            changed_cells.add(name)
    places = [(final_components.get(name) or start_components[name])[1:] for name in changed_cells]
    say(f"{len(changed_cells)} cells added, removed or changed")

    def segments(net):
        """Each straight piece of a net's wiring, with '*' read as the point before."""
        for wire in net["wires"]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) == 1:
                points.append(points[0])
            yield from zip(points, points[1:])

    def near(net):
        limit = args.near_um * 1000
        for (x1, y1), (x2, y2) in segments(net):
            for x, y in places:
                dx = max(min(x1, x2) - x, 0, x - max(x1, x2))
                dy = max(min(y1, y2) - y, 0, y - max(y1, y2))
                if dx + dy < limit:
                    return True
        return False

    # Points along the wiring of the nets that the ECO made or reconnected, every 2 um
    for name, net in final_nets.items():
        before = start_nets.get(name)
        if before is not None and before["pins"] == net["pins"]:
            continue
        for (x1, y1), (x2, y2) in segments(net):
            steps = max(1, int((abs(x2 - x1) + abs(y2 - y1)) / 2000))
            for step in range(steps + 1):
                places.append((x1 + (x2 - x1) * step // steps, y1 + (y2 - y1) * step // steps))
    say(f"{len(places)} points of ECO cells and wires to measure from")

    classes = {}
    rows = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before, after = start_nets.get(name), final_nets.get(name)
        if before is None:
            kind = "added net"
        elif after is None:
            kind = "removed net"
        elif before["wires"] == after["wires"]:
            continue
        elif before["pins"] != after["pins"]:
            kind = "pins changed"
        elif any(inst in changed_cells for inst, _ in after["pins"]):
            kind = "on a changed cell"
        elif after["use"] == "CLOCK":
            kind = "clock, near the ECO" if near(after) or near(before) else "clock, away from the ECO"
        elif after["use"] in ("POWER", "GROUND"):
            kind = "supply"
        else:
            kind = "signal, near the ECO" if near(after) or near(before) else "signal, away from the ECO"
        classes.setdefault(kind, []).append(name)
        rows.append(f"{name}\t{kind}")

    with open(args.out, "w") as handle:
        handle.write("# net\tclass\n")
        handle.write("\n".join(rows) + "\n")
    total = sum(len(names) for names in classes.values())
    say(f"{total} nets differ in wiring")
    for kind in sorted(classes):
        names = classes[kind]
        say(f"{kind}: {len(names)}, such as {', '.join(names[:4])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
