#!/usr/bin/env python3
"""Hold-buffer and SLVT shares, shard utilization and top channel widths."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Failure, read_def, read_lefs  # noqa: E402

PHYSICAL_CLASSES = ("WELLTAP", "ENDCAP", "SPACER")
PHYSICAL_MASTERS = re.compile(r"^(DECAP|FILL|TAPCELL)")


def logic_cells(layout, lef):
    """(instance, master, area) of every placed standard cell of the function, spares and their ties left out."""
    cells = []
    for name, component in layout["components"].items():
        if name.startswith("spare_"):
            continue
        master = lef.get(component["master"])
        if master is None:
            raise Failure(f"no LEF for {component['master']}")
        if master["class"].startswith("BLOCK") or PHYSICAL_MASTERS.match(component["master"]):
            continue
        if any(kind in master["class"] for kind in PHYSICAL_CLASSES):
            continue
        width, height = master["size"]
        cells.append((name, component["master"], width * height))
    if not cells:
        raise Failure("no standard cells in the layout")
    return cells


def box_of(layout, lef, name):
    """Placed outline of a component in um, turned by its orientation."""
    component = layout["components"][name]
    if component["x"] is None:
        raise Failure(f"{name} is not placed")
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    units = layout["units"]
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def union_area(boxes):
    """Area covered by a set of rectangles, each counted once."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def core_box(layout):
    """Bounding box of the rows in um."""
    units = layout["units"]
    if not layout["rows"]:
        raise Failure("the layout has no rows")
    return (min(row[0] for row in layout["rows"]) / units,
            min(row[1] for row in layout["rows"]) / units,
            max(row[0] + row[2] * row[3] for row in layout["rows"]) / units,
            max(row[1] for row in layout["rows"]) / units)


class Report:
    def __init__(self, hold_limit):
        self.failures = []
        self.hold_limit = hold_limit

    def figure(self, title, value, limit, passed):
        verdict = "pass" if passed else "FAIL"
        print(f"shares: {title}: {value}, limit {limit}, {verdict}")
        if not passed:
            self.failures.append(f"{title} {value}")


def hold_share(report, level, cells, pattern):
    total = sum(area for _, _, area in cells)
    hold = [(name, area) for name, master, area in cells if pattern.search(name) or pattern.search(master)]
    share = 100 * sum(area for _, area in hold) / total
    report.figure(f"{level} hold buffers", f"{share:.2f}% of {total:.1f} um2 of cell area ({len(hold)} cells)",
                  f"under {report.hold_limit:g}%", share < report.hold_limit)
    return share


def slvt_count(cells):
    return sum(1 for _, master, _ in cells if master.endswith("_SL")), len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shard-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--shard-lef", required=True, help="the shard's abstract, placed in the top")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hold-pattern", required=True, help="regular expression on instance or cell names")
    parser.add_argument("--hold-limit", type=float, required=True, help="percent of cell area, exclusive")
    parser.add_argument("--top-hold-target", type=float, help="the release's bound on the top's share, percent, inclusive")
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of cells, inclusive")
    parser.add_argument("--utilization", type=float, required=True, help="least shard utilization, percent")
    parser.add_argument("--halo", type=float, required=True, help="macro halo of the shard in um")
    parser.add_argument("--channel-limit", type=float, required=True, help="widest channel between shards in um")
    args = parser.parse_args()

    report = Report(args.hold_limit)
    try:
        lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lef_files += [os.path.join(args.platform, "lef", f"{macro}.lef")
                      for macro in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")]
        lef = read_lefs(lef_files + [args.shard_lef])
        print(f"shares: reading {args.shard_def}")
        shard = read_def(args.shard_def)
        print(f"shares: reading {args.top_def}")
        top = read_def(args.top_def)
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"shares: cannot read the inputs: {error}")
        print("FAIL shares: inputs unread")
        return 1

    try:
        pattern = re.compile(args.hold_pattern)
        shard_cells = logic_cells(shard, lef)
        top_cells = logic_cells(top, lef)

        # Hold buffers of each level
        hold_share(report, "shard", shard_cells, pattern)
        top_share = hold_share(report, "top", top_cells, pattern)
        if args.top_hold_target is not None:
            report.figure("top hold buffers, release target", f"{top_share:.2f}% of cell area",
                          f"at most {args.top_hold_target:g}%", top_share <= args.top_hold_target)

        # SLVT cells of each level and of the whole publisher, four shards and the top
        shard_slvt, shard_total = slvt_count(shard_cells)
        top_slvt, top_total = slvt_count(top_cells)
        shard_count = sum(1 for component in top["components"].values() if component["master"] == "shard")
        if shard_count != 4:
            raise Failure(f"the top places {shard_count} shards, not four")
        for title, slvt, total in (("shard", shard_slvt, shard_total), ("top", top_slvt, top_total),
                                   ("publisher", 4 * shard_slvt + top_slvt, 4 * shard_total + top_total)):
            share = 100 * slvt / total
            report.figure(f"{title} SLVT cells", f"{share:.2f}% ({slvt} of {total})", f"at most {args.slvt_limit:g}%",
                          share <= args.slvt_limit)

        # Shard utilization: cell area over the core outside the macros and their halos
        core = core_box(shard)
        blocked = []
        for name, component in shard["components"].items():
            if lef[component["master"]]["class"].startswith("BLOCK"):
                x0, y0, x1, y1 = box_of(shard, lef, name)
                blocked.append((max(core[0], x0 - args.halo), max(core[1], y0 - args.halo),
                                min(core[2], x1 + args.halo), min(core[3], y1 + args.halo)))
        if len(blocked) != 6:
            raise Failure(f"the shard holds {len(blocked)} macros, not six")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        free = core_area - union_area([box for box in blocked if box[0] < box[2] and box[1] < box[3]])
        cell_area = sum(area for _, _, area in shard_cells)
        utilization = 100 * cell_area / free
        report.figure("shard utilization",
                      f"{utilization:.1f}% ({cell_area:.1f} um2 of cells in {free:.1f} um2 outside macros and halos)",
                      f"at least {args.utilization:g}%", utilization >= args.utilization)

        # Channels between upper and lower shards; the spine between west and east copies is left out
        boxes = sorted(box_of(top, lef, name) for name, component in top["components"].items()
                       if component["master"] == "shard")
        channels = []
        for box in boxes:
            for other in boxes:
                if other is not box and other[1] >= box[3] - 0.001 and box[0] < other[2] and other[0] < box[2]:
                    channels.append(other[1] - box[3])
        if len(channels) != 2:
            raise Failure(f"found {len(channels)} channels between upper and lower shards, expected two")
        widest = max(channels)
        report.figure("top channels between shards", ", ".join(f"{width:.2f} um" for width in channels),
                      f"at most {args.channel_limit:g} um", widest <= args.channel_limit)
    except (Failure, KeyError, ValueError, TypeError) as error:
        print(f"shares: the check stopped: {error}")
        print("FAIL shares: check stopped")
        return 1

    if report.failures:
        print(f"FAIL shares: {'; '.join(report.failures)}")
        return 1
    print(f"PASS shares: SLVT {100 * (4 * shard_slvt + top_slvt) / (4 * shard_total + top_total):.1f}%, "
          f"shard utilization {utilization:.1f}%, widest channel {widest:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
