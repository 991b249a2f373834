#!/usr/bin/env python3
# Port budget tables of each shard instance

import argparse
import csv
import os
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")
COLUMNS = ("group", "direction", "check", "mode", "corner", "ports", "budget_ps", "top_ps", "top_margin_ps",
           "top_port", "shard_allowance_ps", "shard_ps", "shard_margin_ps", "shard_port", "mean_clock_ps")


def read_tables(folder):
    """Return the rows of every mode and corner, keyed by instance; a missing table fails."""
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"port_budgets_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                sys.exit(f"budget tables: FAIL no table {path}")
            with open(path) as table:
                found = list(csv.DictReader(table, delimiter="\t"))
            if not found:
                sys.exit(f"budget tables: FAIL {path} has no rows")
            for row in found:
                rows.setdefault(row["instance"], []).append(row)
            print(f"budget tables: read {len(found)} rows of {path}")
    return rows


def least(rows, check, field):
    """Return the least value of a field over the rows of one check, or None where no port is timed."""
    values = [float(row[field]) for row in rows if row["check"] == check and row[field] != "-"]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser(description="Gather the port budget tables of every mode and corner")
    parser.add_argument("--tables", required=True, help="folder of port_budgets_MODE_CORNER.tsv")
    parser.add_argument("--out", required=True, help="folder for one table per instance")
    parser.add_argument("--rst", help="file for the summary table of the integration notes")
    arguments = parser.parse_args()

    rows = read_tables(arguments.tables)
    os.makedirs(arguments.out, exist_ok=True)

    # Write one table per instance, its groups in the order of the shard's ports
    order = {}
    for instance_rows in rows.values():
        for row in instance_rows:
            order.setdefault((row["direction"], row["group"]), len(order))
    for instance in sorted(rows):
        instance_rows = sorted(rows[instance], key=lambda row: (
            row["direction"] != "input", order[(row["direction"], row["group"])], MODES.index(row["mode"]),
            CORNERS.index(row["corner"]), CHECKS.index(row["check"])))
        path = os.path.join(arguments.out, f"{instance}.tsv")
        with open(path, "w", newline="") as table:
            writer = csv.writer(table, delimiter="\t", lineterminator="\n")
            writer.writerow(COLUMNS)
            for row in instance_rows:
                writer.writerow([row[column] for column in COLUMNS])
        print(f"budget tables: wrote {path}, {len(instance_rows)} rows")

    # Summarize the least margin of each group and check over modes and corners, one column per instance
    least_margin = None
    lines = []
    instances = sorted(rows)
    for (direction, group), _ in sorted(order.items(), key=lambda item: (item[0][0] != "input", item[1])):
        sample = [row for row in rows[instances[0]] if row["group"] == group and row["direction"] == direction]
        budgets = {(row["mode"], row["check"]): row["budget_ps"] for row in sample}
        func, shift = (f"{budgets[(mode, 'setup')]} / {budgets[(mode, 'hold')]}" for mode in MODES)
        budget = func if func == shift else f"{func}, shift {shift}"
        cells = []
        for instance in instances:
            group_rows = [row for row in rows[instance] if row["group"] == group and row["direction"] == direction]
            setup = least(group_rows, "setup", "top_margin_ps")
            hold = least(group_rows, "hold", "top_margin_ps")
            if setup is None and hold is None:
                cells.append("constant")
                continue
            cells.append(f"{setup:.1f} / {hold:.1f}")
            least_margin = min(value for value in (least_margin, setup, hold) if value is not None)
        lines.append((group, direction, budget, cells))
    print(f"budget tables: least margin {least_margin:.1f} ps over {len(instances)} instances")

    if arguments.rst:
        with open(arguments.rst, "w") as rst:
            rst.write(".. list-table::\n   :header-rows: 1\n\n")
            rst.write("   * - Port group\n     - Direction\n     - Budget, setup / hold\n")
            for instance in instances:
                rst.write(f"     - ``{instance}``\n")
            for group, direction, budget, cells in lines:
                rst.write(f"   * - ``{group}``\n     - {direction}\n     - {budget}\n")
                for cell in cells:
                    rst.write(f"     - {cell}\n")
        print(f"budget tables: wrote {arguments.rst}")


if __name__ == "__main__":
    sys.exit(main())
