#!/usr/bin/env python3
"""Picture of an ECO's region: unchanged cells grey, added cells red, removed cells' places yellow, new wiring blue."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(paths):
    """Width and height of every macro in the LEF files, in microns."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"\bMACRO\s+(\S+).*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    """Placed components and the wiring of every net, in DEF units."""
    components, wiring = {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                found = re.match(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", text)
                if found:
                    components[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    wiring[net] = []
                if net and ("ROUTED" in text or text.startswith("NEW")):
                    points = []
                    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text):
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    wiring[net].extend(zip(points, points[1:]))
                if text.endswith(";"):
                    net = None
    return components, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin-um", type=float, default=8.0)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start, start_wiring = read_def(args.start)
    final, final_wiring = read_def(args.final)
    if not start or not final:
        raise SystemExit("picture.py: a DEF has no components")
    fill = ("FILLER", "TAPCELL", "DECAP")
    added = [name for name, entry in final.items() if name not in start and not entry[0].startswith(fill)]
    removed = [name for name, entry in start.items() if name not in final and not entry[0].startswith(fill)]
    if not added:
        raise SystemExit("picture.py: the ECO added no cell")
    new_nets = [net for net in final_wiring if net not in start_wiring]
    print(f"picture: {len(added)} cells added, {len(removed)} removed, {len(new_nets)} new nets", flush=True)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(
        ["cell", "macro", "removed", "wire", "added"], start=1)}

    def box(name, entry, scale=1000):
        master, x, y = entry
        width, height = sizes.get(master, (0.0, 0.0))
        return db.Box(x * 1000 // scale, y * 1000 // scale, x * 1000 // scale + int(width * 1000),
                      y * 1000 // scale + int(height * 1000))

    units = 1000
    places = [box(name, final[name]) for name in added]
    region = places[0]
    for place in places[1:]:
        region = region + place
    region = region.enlarged(int(args.margin_um * 1000), int(args.margin_um * 1000))
    for name, entry in final.items():
        if name in added or entry[0].startswith(fill):
            continue
        shape = box(name, entry)
        if shape.overlaps(region):
            kind = "cell" if "_ASAP7_" in entry[0] else "macro"
            top.shapes(layers[kind]).insert(shape & region)
    for name in removed:
        top.shapes(layers["removed"]).insert(box(name, start[name]))
    for net in new_nets:
        for (x1, y1), (x2, y2) in final_wiring[net]:
            wire = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(60, 60)
            if wire.overlaps(region):
                top.shapes(layers["wire"]).insert(wire & region)
    for place in places:
        top.shapes(layers["added"]).insert(place)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    colours = {"cell": 0xd0d0d0, "macro": 0x707070, "removed": 0xf0c000, "wire": 0x2060ff, "added": 0xe00000}
    for kind, layer in layers.items():
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colours[kind]
        node.frame_color = colours[kind]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(region.left / units, region.bottom / units, region.right / units, region.top / units))
    height = max(200, int(args.width * region.height() / region.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {region.width() / units:.1f} by {region.height() / units:.1f} um", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
