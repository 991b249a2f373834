#!/usr/bin/env python3
# Flat netlist against the hierarchical netlists, by their flat timing logs

import argparse
import re
import sys

FIGURE = re.compile(r"^flat: (\d+ leaf instances|\d+ loaded nets without parasitics"
                    r"|\w+ +(SS|TT|FF) +(setup|hold) +WNS .*)$")


def read_log(path):
    """Return the figures of one flat timing log in order, its SPEF warnings and whether the run ended."""
    figures, warnings, ended = [], [], False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            if match:
                figures.append(re.sub(r"^(\d+) (leaf instances|loaded nets)", r"\2: \1", match.group(1)))
            elif "WARNING" in line and ".spef" in line:
                warnings.append(line)
            elif re.match(r"^(PASS|FAIL) flat timing: ", line):
                ended = True
    return figures, warnings, ended


def main():
    parser = argparse.ArgumentParser(description="Compare the flat timing of two netlists of the publisher")
    parser.add_argument("--reference", required=True, help="log of the hierarchical netlists")
    parser.add_argument("--candidate", required=True, help="log of the flat netlist")
    arguments = parser.parse_args()

    reference, _, reference_ended = read_log(arguments.reference)
    candidate, warnings, candidate_ended = read_log(arguments.candidate)
    failures = []
    for path, ended in ((arguments.reference, reference_ended), (arguments.candidate, candidate_ended)):
        if not ended:
            failures.append(f"{path} has no verdict, so its run did not end")
    if len(reference) < 4:
        failures.append(f"{arguments.reference} holds only {len(reference)} figures")

    # Print both, line by line
    print(f"flat netlist: {'hierarchical netlists':<52} | flat netlist")
    for number in range(max(len(reference), len(candidate))):
        left = reference[number] if number < len(reference) else "(none)"
        right = candidate[number] if number < len(candidate) else "(none)"
        mark = "" if left == right else "  <- differs"
        print(f"flat netlist: {left:<52} | {right}{mark}")
        if left != right:
            failures.append(f"'{left}' against '{right}'")
    for warning in warnings[:10]:
        failures.append(f"the flat SPEF was not read cleanly: {warning}")

    if failures:
        for failure in failures[:20]:
            print(f"flat netlist: violation: {failure}")
        print(f"FAIL flat netlist: {len(failures)} differences from the hierarchical netlists")
        return 1
    print(f"PASS flat netlist: {len(reference)} figures as on the hierarchical netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
