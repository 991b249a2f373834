#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import fnmatch
import hashlib
import os
import sys

# Each file of the hand-off, as a pattern with the number of files it must match and their description
VIEWS = (
    ("shard/shard.gds", 1, "Shard layout, GDS"),
    ("shard/shard.lef", 1, "Shard abstract, LEF"),
    ("shard/1100/shard_slow.lib", 1, "Shard timing view at SS, Liberty, written with this corner alone, 1.1 GHz grade"),
    ("shard/1000/shard_slow.lib", 1, "Shard timing view at SS, Liberty, written with this corner alone, 1.0 GHz grade"),
    ("shard/1100/shard_typical.lib", 1, "Shard timing view at TT, Liberty, written with this corner alone, 1.1 GHz grade"),
    ("shard/1000/shard_typical.lib", 1, "Shard timing view at TT, Liberty, written with this corner alone, 1.0 GHz grade"),
    ("shard/1100/shard_fast.lib", 1, "Shard timing view at FF, Liberty, written with this corner alone, 1.1 GHz grade"),
    ("shard/1000/shard_fast.lib", 1, "Shard timing view at FF, Liberty, written with this corner alone, 1.0 GHz grade"),
    ("shard/shard.v", 1, "Shard routed netlist, Verilog"),
    ("shard/shard.spef", 1, "Shard parasitics, SPEF, for every corner (one set of extraction rules)"),
    ("shard/1100/shard_func_*.sdc", 3, "Shard budgets in functional mode, standalone SDC of one corner, 1.1 GHz grade"),
    ("shard/1000/shard_func_*.sdc", 3, "Shard budgets in functional mode, standalone SDC of one corner, 1.0 GHz grade"),
    ("shard/1100/shard_shift_*.sdc", 3, "Shard budgets in scan shift mode, standalone SDC of one corner, 1.1 GHz grade"),
    ("shard/1000/shard_shift_*.sdc", 3, "Shard budgets in scan shift mode, standalone SDC of one corner, 1.0 GHz grade"),
    ("publisher/publisher.gds", 1, "Publisher layout with the four shard layouts merged, GDS"),
    ("publisher/publisher.lef", 1, "Publisher abstract, LEF"),
    ("publisher/1100/publisher_slow.lib", 1, "Publisher timing view at SS, Liberty, over the shard's SS view, 1.1 GHz grade"),
    ("publisher/1000/publisher_slow.lib", 1, "Publisher timing view at SS, Liberty, over the shard's SS view, 1.0 GHz grade"),
    ("publisher/1100/publisher_typical.lib", 1, "Publisher timing view at TT, Liberty, over the shard's TT view, 1.1 GHz grade"),
    ("publisher/1000/publisher_typical.lib", 1, "Publisher timing view at TT, Liberty, over the shard's TT view, 1.0 GHz grade"),
    ("publisher/1100/publisher_fast.lib", 1, "Publisher timing view at FF, Liberty, over the shard's FF view, 1.1 GHz grade"),
    ("publisher/1000/publisher_fast.lib", 1, "Publisher timing view at FF, Liberty, over the shard's FF view, 1.0 GHz grade"),
    ("publisher/publisher.v", 1, "Publisher routed netlist, Verilog, instantiating shard four times"),
    ("publisher/publisher.spef", 1, "Publisher parasitics with each shard as a macro, SPEF, for every corner"),
    ("publisher/1100/publisher_func_*.sdc", 3, "Publisher constraints in functional mode, standalone SDC of one corner, 1.1 GHz grade"),
    ("publisher/1000/publisher_func_*.sdc", 3, "Publisher constraints in functional mode, standalone SDC of one corner, 1.0 GHz grade"),
    ("publisher/1100/publisher_shift_*.sdc", 3, "Publisher constraints in scan shift mode, standalone SDC of one corner, 1.1 GHz grade"),
    ("publisher/1000/publisher_shift_*.sdc", 3, "Publisher constraints in scan shift mode, standalone SDC of one corner, 1.0 GHz grade"),
    ("flat/publisher_flat.v", 1, "Flat netlist of the publisher, each shard under its instance path, Verilog"),
    ("flat/publisher_flat.spef", 1, "Parasitics of the flat netlist, SPEF, for every corner"),
    ("read_parasitics.tcl", 1, "Reads both levels' SPEFs for flat timing of the hierarchical netlists"),
    ("budgets/u_shard*.tsv", 4, "Port budgets of one shard instance against flat timing, func and shift at SS and FF"),
    ("clock/insertion_delay.csv", 1, "Flat insertion delay of clk to each shard's registers, each macro and the "
                                     "top's registers, late arrival at SS and FF"),
)
MANIFEST = "manifest.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    # List every file of the folder but the manifest
    files = []
    for root, _, names in os.walk(arguments.folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), arguments.folder)
            if path != MANIFEST:
                files.append(path)
    files.sort()

    # Describe each file, and fail on a view that is missing, empty or undescribed
    failures = []
    described = {}
    for pattern, count, description in VIEWS:
        matched = [path for path in files if fnmatch.fnmatch(path, pattern)]
        if len(matched) != count:
            failures.append(f"{pattern} matches {len(matched)} files, not {count}")
        for path in matched:
            described[path] = description
    for path in files:
        if path not in described:
            failures.append(f"{path} is no hand-off view")
        elif os.path.getsize(os.path.join(arguments.folder, path)) == 0:
            failures.append(f"{path} is empty")
    if failures:
        for failure in failures:
            print(f"handoff manifest: {failure}")
        print(f"FAIL handoff manifest: {len(failures)} faults in {arguments.folder}")
        return 1

    # Write the checksum, size and description of each file
    with open(os.path.join(arguments.folder, MANIFEST), "w") as manifest:
        manifest.write("sha256\tbytes\tfile\tdescription\n")
        for path in files:
            full = os.path.join(arguments.folder, path)
            manifest.write(f"{sha256(full)}\t{os.path.getsize(full)}\t{path}\t{described[path]}\n")
            print(f"handoff manifest: {path}")
    print(f"PASS handoff manifest: {len(files)} files in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
