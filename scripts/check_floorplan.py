#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
MIRRORED_X = {"MY", "R180"}


class Failure(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pins (direction, layer and x of the first shape) of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "layer": None, "x": None}
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif pin is not None and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "LAYER" and macros[name]["pins"][pin]["layer"] is None:
                    macros[name]["pins"][pin]["layer"] = words[1]
                elif pin is not None and words[0] == "RECT" and macros[name]["pins"][pin]["x"] is None:
                    macros[name]["pins"][pin]["x"] = (float(words[1]) + float(words[3])) / 2
    return macros


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Die, rows, components, pins, supply layers and signal nets of a DEF file."""
    layout = {"rows": [], "components": {}, "pins": {}, "supply_layers": set(), "nets": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    layout["die"] = numbers[:4]
                elif words[0] == "ROW":
                    layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(layout, section, body)
                section = None
            else:
                body.append(line.strip())
    units = layout["units"]
    layout["die"] = [value / units for value in layout["die"]]
    return layout


def parse_section(layout, section, body):
    units = None
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            master = words[2]
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                at = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
                layout["components"][name] = {
                    "master": master, "x": float(words[at + 2]), "y": float(words[at + 3]),
                    "orient": ORIENTATIONS[words[at + 5]], "status": words[at]}
            else:
                layout["components"][name] = {"master": master, "x": None, "y": None, "orient": None,
                                              "status": "UNPLACED"}
        elif section == "PINS":
            pin = {"use": "SIGNAL", "layers": set(), "x": None, "y": None}
            for i, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[i + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["x"] = float(words[i + 2])
                    pin["y"] = float(words[i + 3])
            layout["pins"][name] = pin
        elif section == "SPECIALNETS":
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layout["supply_layers"].add(words[i + 1])
        elif section == "NETS":
            connections = []
            i = 2
            while i < len(words) and words[i] == "(":
                connections.append((words[i + 1].replace("\\", ""), words[i + 2]))
                i += 4
            layout["nets"][name] = connections


class Level:
    def __init__(self, args):
        self.level = args.level
        self.settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            self.limits = tomllib.load(handle)
        lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef")) + (args.lef or [])
        self.lef = read_lefs(lefs)
        print(f"check_floorplan: reading {args.def_file}", flush=True)
        self.layout = read_def(args.def_file)
        self.units = self.layout["units"]
        self.failures = []
        self.prefix = self.level.upper()

    def setting(self, name):
        key = f"{self.prefix}_{name}"
        if key not in self.settings:
            raise Failure(f"setting {key} is missing from the settings file")
        return self.settings[key]

    def check(self, title, function):
        try:
            result = function()
            print(f"check_floorplan: PASS {title}: {result}", flush=True)
        except Failure as failure:
            self.failures.append(title)
            print(f"check_floorplan: FAIL {title}: {failure}", flush=True)

    def box(self, name):
        component = self.layout["components"][name]
        width, height = self.lef[component["master"]]["size"]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x = component["x"] / self.units
        y = component["y"] / self.units
        return (x, y, x + width, y + height)

    def macros(self):
        names = [name for name, component in self.layout["components"].items()
                 if self.lef.get(component["master"], {}).get("class", "").startswith("BLOCK")]
        return sorted(names)

    def pin_edge(self, name):
        """The side of a macro that carries its signal pins, after its orientation."""
        component = self.layout["components"][name]
        master = self.lef[component["master"]]
        width = master["size"][0]
        xs = [pin["x"] for pin in master["pins"].values() if pin["use"] == "SIGNAL" and pin["x"] is not None]
        west = sum(xs) / len(xs) < width / 2
        if component["orient"] in MIRRORED_X:
            west = not west
        return "west" if west else "east"

    # Utilization of the rows, taps and endcaps taken out
    def utilization(self):
        target = float(self.setting("UTILIZATION"))
        rows = sum(count * step for x, y, count, step in self.layout["rows"]) / self.units
        row_height = None
        cells = 0.0
        taps = 0.0
        for component in self.layout["components"].values():
            master = self.lef.get(component["master"])
            if master is None:
                raise Failure(f"no LEF for {component['master']}")
            if master["class"].startswith("BLOCK"):
                continue
            width, height = master["size"]
            row_height = height
            if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
                taps += width * height
            else:
                cells += width * height
        rows *= row_height
        share = cells / (rows - taps)
        low, high = target - 0.01, target + 0.05
        text = f"{100 * share:.1f}% ({cells:.0f} um2 of cells in {rows - taps:.0f} um2 of rows), " \
               f"allowed {100 * low:.0f} to {100 * high:.0f}%"
        if not low <= share <= high:
            raise Failure(text)
        return text

    # Halos free of cells
    def halos(self):
        halo = float(self.setting("MACRO_HALO"))
        macro_boxes = [(name, self.box(name)) for name in self.macros()]
        inside = 0
        for name, component in self.layout["components"].items():
            master = self.lef[component["master"]]
            if master["class"].startswith("BLOCK") or component["x"] is None:
                continue
            x0, y0, x1, y1 = self.box(name)
            for macro, (mx0, my0, mx1, my1) in macro_boxes:
                if x0 < mx1 + halo - 0.001 and mx0 - halo + 0.001 < x1 and \
                        y0 < my1 + halo - 0.001 and my0 - halo + 0.001 < y1:
                    inside += 1
                    if inside <= 5:
                        print(f"check_floorplan: cell {name} lies within {halo} um of {macro}")
        if inside:
            raise Failure(f"{inside} cells inside macro halos of {halo} um")
        return f"no cell within {halo} um of {len(macro_boxes)} macros"

    # Macros face logic with their pins
    def facing(self):
        die = self.layout["die"]
        boxes = {name: self.box(name) for name in self.macros()}
        reach = float(self.setting("MACRO_HALO")) + 4.0
        facing = {}
        for name, (x0, y0, x1, y1) in boxes.items():
            edge = self.pin_edge(name)
            probe = (x1, x1 + reach) if edge == "east" else (x0 - reach, x0)
            if probe[0] < die[0] or probe[1] > die[2]:
                raise Failure(f"{name} turns its pins to the die edge")
            facing[name] = None
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other == name or oy1 <= y0 or y1 <= oy0:
                    continue
                if ox0 < probe[1] and probe[0] < ox1:
                    raise Failure(f"{name} turns its pins to {other}")
                if (edge == "east" and ox0 >= x1) or (edge == "west" and ox1 <= x0):
                    gap = ox0 - x1 if edge == "east" else x0 - ox1
                    if facing[name] is None or gap < facing[name][1]:
                        facing[name] = (other, gap)
        return facing

    # Pins of each interface together on their edge
    def pin_sides(self, groups):
        die = self.layout["die"]
        spans = []
        for title, (edge, patterns) in groups.items():
            names = [name for name, pin in self.layout["pins"].items() if pin["use"] == "SIGNAL" and
                     any(re.fullmatch(pattern, name) for pattern in patterns)]
            if not names:
                raise Failure(f"no pins of {title}")
            positions = []
            for name in names:
                pin = self.layout["pins"][name]
                x, y = pin["x"] / self.units, pin["y"] / self.units
                side = {"west": abs(x - die[0]), "east": abs(x - die[2]),
                        "south": abs(y - die[1]), "north": abs(y - die[3])}
                if min(side, key=side.get) != edge or side[edge] > 1.0:
                    raise Failure(f"pin {name} of {title} is not on the {edge} edge")
                positions.append(y if edge in ("west", "east") else x)
            spans.append((edge, min(positions), max(positions), title, len(names)))
        for edge, low, high, title, count in spans:
            for other_edge, other_low, other_high, other, _ in spans:
                if other != title and other_edge == edge and low < other_high and other_low < high:
                    raise Failure(f"pins of {title} and {other} interleave on the {edge} edge")
        return ", ".join(f"{title} {count} on {edge} {low:.1f}-{high:.1f}" for edge, low, high, title, count in spans)

    def clock_in_middle(self, port, edge, share):
        die = self.layout["die"]
        pin = self.layout["pins"][port]
        position = pin["y"] / self.units if edge in ("west", "east") else pin["x"] / self.units
        low, high = (die[1], die[3]) if edge in ("west", "east") else (die[0], die[2])
        middle = (low + high) / 2
        if abs(position - middle) > share * (high - low):
            raise Failure(f"{port} at {position:.1f} um, middle of the {edge} edge at {middle:.1f}")
        return f"{port} at {position:.1f} um, middle at {middle:.1f}"

    # Die area against the limits' goal
    def die_area(self):
        goals = [goal for goal in self.limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
        if len(goals) != 1 or "max" not in goals[0]:
            raise Failure("the limits have no single die_area_um2 goal with a max")
        die = self.layout["die"]
        width = die[2] - die[0]
        height = die[3] - die[1]
        area = width * height
        if area > goals[0]["max"]:
            raise Failure(f"die {width:.1f} x {height:.1f} um, {area:.0f} um2, over the goal of {goals[0]['max']} um2")
        return f"die {width:.1f} x {height:.1f} um, {area:.0f} um2, goal {goals[0]['max']} um2"

    # Routing and supply layers against the limits
    def layers(self):
        routing = self.limits.get("routing", {})
        top_layer = routing.get("top_layer")
        top_supply = routing.get("top_supply_layer")
        if top_layer is None or top_supply is None:
            raise Failure("the limits have no [routing] top_layer and top_supply_layer")
        max_layer = self.setting("MAX_LAYER")
        if max_layer != top_layer:
            raise Failure(f"{self.prefix}_MAX_LAYER is {max_layer}, the limit {top_layer}")
        number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
        supply = self.layout["supply_layers"]
        if max(map(number, supply)) > number(top_supply):
            raise Failure(f"supply wires on {sorted(supply)} above {top_supply}")
        signal_layers = set()
        supply_pin_layers = set()
        for pin in self.layout["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                supply_pin_layers |= pin["layers"]
            else:
                signal_layers |= pin["layers"]
        if signal_layers and max(map(number, signal_layers)) > number(top_layer):
            raise Failure(f"signal pins on {sorted(signal_layers)} above {top_layer}")
        if self.level == "shard" and supply_pin_layers != {top_supply}:
            raise Failure(f"supply pins on {sorted(supply_pin_layers)}, expected {top_supply}")
        return f"signals up to {max_layer}, pins on {sorted(signal_layers)}, supply wires on {sorted(supply)}, " \
               f"supply pins on {sorted(supply_pin_layers)}"

    # Scan chains traced through the nets
    def chains(self, domains, async_inputs):
        components = self.layout["components"]
        scan = {name for name, component in components.items()
                if component["master"].startswith("SDF") and not name.startswith("spare_")}
        pin_net = {}
        port_net = {}
        for net, connections in self.layout["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    port_net[pin] = net
                else:
                    pin_net[(owner, pin)] = net
        loads = {}
        for net, connections in self.layout["nets"].items():
            loads[net] = [(owner, pin) for owner, pin in connections if pin == "SI" and owner in scan]
        driver = {}
        for net, connections in self.layout["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    continue
                master = self.lef[components[owner]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver[net] = (owner, pin)

        def reach(net):
            """Scan inputs and ports that a net reaches, directly or through buffers and inverters."""
            flops = list(loads.get(net, []))
            ports = []
            for owner, pin in self.layout["nets"][net]:
                if owner == "PIN":
                    ports.append(pin)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", components[owner]["master"]):
                    following = pin_net.get((owner, "Y"))
                    if following is not None:
                        more_flops, more_ports = reach(following)
                        flops += more_flops
                        ports += more_ports
            return flops, ports

        def clock_of(flop):
            net = pin_net.get((flop, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                ports = [pin for owner, pin in self.layout["nets"][net] if owner == "PIN"]
                if ports:
                    return ports[0]
                if net not in driver:
                    return None
                owner, _ = driver[net]
                master = components[owner]["master"]
                net = pin_net.get((owner, "CLK" if master.startswith("ICG") else "A"))
            return None

        def data_source(flop):
            """The port or instance that drives a flop's D pin, through buffers and inverters."""
            net = pin_net.get((flop, "D"))
            for _ in range(64):
                if net is None:
                    return None
                ports = [pin for owner, pin in self.layout["nets"][net] if owner == "PIN"]
                if ports:
                    return ports[0]
                if net not in driver:
                    return None
                owner, _ = driver[net]
                if not re.match(r"(BUF|HB|INV)", components[owner]["master"]):
                    return owner
                net = pin_net.get((owner, "A"))
            return None

        seen = set()
        found = []
        for index, clock in sorted(domains.items()):
            net = port_net.get(f"scan_in[{index}]")
            flops = []
            while net is not None:
                following, ports = reach(net)
                if f"scan_out[{index}]" in ports:
                    break
                if len(following) != 1:
                    raise Failure(f"chain {index} branches or stops after {len(flops)} flops at net {net}")
                flop = following[0][0]
                if flop in seen:
                    raise Failure(f"chain {index} meets flop {flop} a second time")
                seen.add(flop)
                flops.append(flop)
                net = pin_net.get((flop, "QN"))
            if net is None or not flops:
                raise Failure(f"chain {index} does not reach scan_out[{index}]")
            source = data_source(flops[-1])
            if source in async_inputs or (source in scan and clock_of(source) != clock):
                raise Failure(f"chain {index} ends on {flops[-1]}, the first stage of a synchronizer")
            clocks = {clock_of(flop) for flop in flops}
            if clocks != {clock}:
                raise Failure(f"chain {index} holds flops of {sorted(map(str, clocks))}, expected {clock}")
            found.append((index, clock, len(flops)))
        missing = scan - seen
        if missing:
            raise Failure(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
        by_clock = {}
        for index, clock, length in found:
            by_clock.setdefault(clock, []).append(length)
        for clock, lengths in by_clock.items():
            if max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
                raise Failure(f"chains on {clock} differ in length: {lengths}")
        return ", ".join(f"{index}:{clock}:{length}" for index, clock, length in found)


def check_shard(level):
    chains = int(level.setting("SCAN_CHAINS"))
    level.check("die area", level.die_area)
    level.check("utilization", level.utilization)
    level.check("halos", level.halos)

    def orientation():
        facing = level.facing()
        banks = [name for name in level.macros() if level.layout["components"][name]["master"] == "fakeram_256x128"]
        tables = [name for name in level.macros() if level.layout["components"][name]["master"] == "fakeram_256x64"]
        if len(banks) != 4 or len(tables) != 2:
            raise Failure(f"{len(banks)} order banks and {len(tables)} level tables")
        for bank in banks:
            partner = facing[bank]
            if partner is None or partner[0] not in banks or facing[partner[0]] is None or \
                    facing[partner[0]][0] != bank:
                raise Failure(f"{bank} faces no other bank across a strip")
        for table in tables:
            if level.pin_edge(table) != "east" or facing[table] is not None:
                raise Failure(f"{table} does not face the port region")
        pairs = sorted({tuple(sorted((bank, facing[bank][0]))) for bank in banks})
        return f"bank pairs {pairs} face their strips, level tables face the port region"

    level.check("macro orientation", orientation)
    level.check("pin sides", lambda: level.pin_sides({
        "events in": ("east", [r"event_.*"]),
        "beats out": ("east", [r"publish_.*"]),
        "ring": ("east", [r"ring_.*"]),
        "clock, reset, test": ("east", [r"clk", r"rst_n", r"scan_.*", r"shard_index.*"]),
    }))
    level.check("clock pin", lambda: level.clock_in_middle("clk", "east", 0.1))
    level.check("routing layers", level.layers)
    level.check("scan chains", lambda: level.chains({index: "clk" for index in range(chains)}, ()))


def check_publisher(level):
    chains = int(level.setting("SCAN_CHAINS"))
    die = level.layout["die"]
    channel = float(level.setting("CHANNEL"))

    def shards():
        names = sorted(name for name in level.macros() if level.layout["components"][name]["master"] == "shard")
        if len(names) != 4:
            raise Failure(f"{len(names)} shard instances")
        middle = (die[0] + die[2]) / 2
        text = []
        for name in names:
            box = level.box(name)
            west = box[2] <= middle
            edge = level.pin_edge(name)
            expected = "east" if west else "west"
            if edge != expected:
                raise Failure(f"{name} turns its ports {edge}, away from the spine")
            text.append(f"{name} {level.layout['components'][name]['orient']}")
        boxes = [level.box(name) for name in names]
        gaps = []
        for box in boxes:
            for other in boxes:
                if other is box or other[1] < box[3] - 0.001:
                    continue
                if box[0] < other[2] and other[0] < box[2]:
                    gaps.append(other[1] - box[3])
        if not gaps or max(gaps) > channel:
            raise Failure(f"channels between upper and lower shards of {gaps} um, limit {channel}")
        return ", ".join(text) + f", channels {', '.join(f'{gap:.2f}' for gap in gaps)} um"

    def buffers():
        facing = level.facing()
        names = [name for name in level.macros() if level.layout["components"][name]["master"] == "fakeram7_256x256"]
        if len(names) != 2:
            raise Failure(f"{len(names)} gap-fill macros")
        room = 2 * float(level.setting("MACRO_HALO")) + 4.0
        for name in names:
            if level.pin_edge(name) != "west" or (facing[name] is not None and facing[name][1] < room):
                raise Failure(f"{name} does not face the logic")
        return f"{names} face the logic across " + \
            ", ".join(f"{facing[name][1]:.1f} um" if facing[name] else "the spine" for name in names)

    level.check("die area", level.die_area)
    level.check("halos", level.halos)
    level.check("shard orientation and channels", shards)
    level.check("gap-fill macro orientation", buffers)
    level.check("pin sides", lambda: level.pin_sides({
        "ingest": ("west", [r"ingest_.*"]),
        "egress and gap requests": ("east", [r"egress_.*", r"gap_.*"]),
        "ring": ("south", [r"ring_.*"]),
        "clock, reset, test": ("south", [r"clk", r"rst_n", r"scan_.*"]),
    }))
    def clock_at_spine():
        names = [name for name in level.macros() if level.layout["components"][name]["master"] == "shard"]
        boxes = [level.box(name) for name in names]
        middle = (die[0] + die[2]) / 2
        west = max(box[2] for box in boxes if box[2] <= middle)
        east = min(box[0] for box in boxes if box[2] > middle)
        pin = level.layout["pins"]["clk"]
        position = pin["x"] / level.units
        if not west <= position <= east:
            raise Failure(f"clk at {position:.1f} um, not at the foot of the spine ({west:.1f} to {east:.1f} um)")
        return f"clk at {position:.1f} um, spine from {west:.1f} to {east:.1f} um"

    level.check("clock pin", clock_at_spine)
    level.check("routing layers", level.layers)
    domains = {index: "clk" for index in range(chains)}
    domains[chains] = "ring_clk"
    level.check("scan chains", lambda: level.chains(domains, ("rst_n", "ring_rst_n")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["shard", "publisher"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", help="further LEF files, such as a hardened block's abstract")
    args = parser.parse_args()
    try:
        level = Level(args)
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: FAIL cannot read the inputs: {error!r}")
        return 1
    try:
        {"shard": check_shard, "publisher": check_publisher}[args.level](level)
    except Exception as error:
        print(f"check_floorplan: FAIL the check stopped: {error!r}")
        return 1
    if level.failures:
        print(f"check_floorplan: {args.level} FAILED: {', '.join(level.failures)}")
        return 1
    print(f"check_floorplan: {args.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
