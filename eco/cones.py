#!/usr/bin/env python3
"""Changed registers between two flat netlists of one design, and the fan-in cones to copy.

Both netlists are simulated on the same random values at their leaves: register outputs, input ports and the
outputs of blocks and macros, each matched by name. A register whose next-state value differs anywhere is changed.
A register that exists only in the new netlist is new. Each changed or new register's fan-in cone in the new netlist
is written as a Tcl list of cells for the database ECO, with every leaf named as the database finds it.
"""

import argparse
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def say(text):
    print(f"cones: {text}", flush=True)


def read_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python expressions, and pin directions."""
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            headers = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)(?:\[\d+\])?\"?\s*\)\s*\{", cell.group(2)))
            for index, header in enumerate(headers):
                end = headers[index + 1].start() if index + 1 < len(headers) else len(cell.group(2))
                found = re.search(r"\bdirection\s*:\s*(\w+)", cell.group(2)[header.end():end])
                if found:
                    directions.setdefault(cell.group(1), {})[header.group(1)] = found.group(1)
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", cell.group(2), re.S):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if found:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    pins[pin.group(1)] = expression
            if pins:
                functions[cell.group(1)] = pins
    return functions, directions


def read_netlist(path):
    """Instances with their pin connections, assigns, and the input ports of one flat module."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                parts = [part.strip() for part in net.strip("{} ").split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = part
            else:
                pins[pin] = net
        instances[name.lstrip("\\")] = (cell, pins)
    assigns = {left.strip(): right.strip() for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text)}
    inputs = set()
    for declared in re.finditer(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in declared.group(3).split(","):
            name = name.strip()
            if declared.group(1):
                high, low = int(declared.group(1)), int(declared.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    return instances, assigns, inputs


def normal(net):
    """A net name without Verilog's escape."""
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


class Design:
    def __init__(self, path, functions, directions):
        self.instances, assigns, self.inputs = read_netlist(path)
        self.assigns = {normal(k): normal(v) for k, v in assigns.items()}
        self.functions = functions
        self.directions = directions
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[normal(net)] = (name, pin)
        self.registers = {n for n, (c, _) in self.instances.items() if REGISTER.match(c)}

    def is_output(self, cell, pin):
        if cell in self.functions:
            return pin in self.functions[cell]
        base = pin.split("[")[0]
        if base in self.directions.get(cell, {}):
            return self.directions[cell][base] == "output"
        if not CELL.search(cell):
            raise SystemExit(f"cones.py: no direction for pin {pin} of {cell}")
        return pin in OUTPUT_PINS

    def leaf_of(self, net):
        """The leaf that a net is, or None for a net driven by logic."""
        net = normal(net)
        while net in self.assigns:
            net = self.assigns[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", net[-1])
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("open", net)
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if REGISTER.match(cell):
            return ("register", f"{name}/{pin}")
        if not CELL.search(cell) or cell.startswith("ICG"):
            return ("block", f"{name}/{pin}")
        return None

    def source(self, net):
        net = normal(net)
        while net in self.assigns:
            net = self.assigns[net]
        return net

    def cone(self, register):
        """Cells of a register's fan-in cone in order from the leaves, and the cone's leaves."""
        pins = self.instances[register][1]
        order, leaves, seen = [], set(), set()
        stack = [(self.source(pins["D"]), False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(self.driver[net][0])
                continue
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf_of(net)
            if leaf:
                leaves.add(leaf)
                continue
            name = self.driver[net][0]
            cell, cell_pins = self.instances[name]
            if cell not in self.functions:
                raise SystemExit(f"cones.py: no function for {cell} ({name})")
            stack.append((net, True))
            for pin, other in cell_pins.items():
                if pin not in self.functions[cell]:
                    stack.append((self.source(other), False))
        unique = []
        for name in order:
            if name not in unique:
                unique.append(name)
        return unique, leaves

    def evaluate(self, register, values, mask, cache):
        """The next-state value of a register over the shared leaf values."""
        def value(net):
            net = self.source(net)
            if net in cache:
                return cache[net]
            leaf = self.leaf_of(net)
            if leaf:
                kind, name = leaf
                if kind == "const":
                    result = mask if name == "1" else 0
                else:
                    result = values[leaf]
                cache[net] = result
                return result
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            inputs = {p: value(n) for p, n in pins.items() if p not in self.functions[cell]}
            for output, expression in self.functions[cell].items():
                if output in pins:
                    cache[self.source(pins[output])] = eval(expression, {}, {"v": inputs}) & mask
            return cache[net]
        return value(self.instances[register][1]["D"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesized netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file with the cells' functions")
    parser.add_argument("--vectors", type=int, default=65536)
    parser.add_argument("--exhaustive", type=int, default=20, help="most leaves for a comparison over every value")
    parser.add_argument("--seed", type=int, default=12)
    parser.add_argument("--report", required=True, help="changed registers and cone sizes, one a line")
    parser.add_argument("--tcl", required=True, help="the cones as Tcl data for the database ECO")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    random.seed(args.seed)

    functions, directions = read_functions(args.lib)
    say(f"{len(functions)} cells with functions from {len(args.lib)} libraries")
    frozen = Design(args.frozen, functions, directions)
    patched = Design(args.patched, functions, directions)
    say(f"frozen {len(frozen.instances)} instances, {len(frozen.registers)} registers; "
        f"patched {len(patched.instances)} instances, {len(patched.registers)} registers")
    gone = sorted(frozen.registers - patched.registers)
    if gone:
        raise SystemExit(f"cones.py: registers removed by the patch are not handled: {gone[:5]}")

    # Compare every register's next state on the same leaf values: over every value of the leaves where the two
    # cones have few enough, else on random values
    new = sorted(patched.registers - frozen.registers)
    changed = []
    sampled = []
    for register in sorted(patched.registers & frozen.registers):
        if frozen.instances[register][0][:6] != patched.instances[register][0][:6]:
            raise SystemExit(f"cones.py: {register} changed its kind of flop")
        leaves = sorted(frozen.cone(register)[1] | patched.cone(register)[1])
        leaves = [leaf for leaf in leaves if leaf[0] != "const"]
        if len(leaves) <= args.exhaustive:
            width = 1 << len(leaves)
            mask = (1 << width) - 1
            values = {}
            for k, leaf in enumerate(leaves):
                period = 1 << (k + 1)
                values[leaf] = (((1 << (1 << k)) - 1) << (1 << k)) * (mask // ((1 << period) - 1))
        else:
            width = args.vectors
            mask = (1 << width) - 1
            values = {leaf: random.getrandbits(width) for leaf in leaves}
            sampled.append(register)
        before = frozen.evaluate(register, values, mask, {})
        after = patched.evaluate(register, values, mask, {})
        reads_new = [leaf for leaf in leaves if leaf[0] == "register" and leaf[1].split("/")[0] in new]
        if reads_new and before == after:
            changed.append(register)
            say(f"changed {register}: reads the new register {reads_new[0][1]}")
        elif before != after:
            changed.append(register)
            say(f"changed {register}: differs on {bin(before ^ after).count('1')} of {width} values "
                f"of {len(leaves)} leaves")
    say(f"{len(sampled)} registers with more than {args.exhaustive} leaves compared on {args.vectors} random values")
    for register in new:
        say(f"new {register}")
    if not changed and not new:
        raise SystemExit("cones.py: no register changed")

    # Write each cone of the patched netlist
    with open(args.report, "w") as report, open(args.tcl, "w") as tcl:
        tcl.write("# Generated by eco/cones.py from the patched synthesis; do not edit\n")
        report.write("# register\tkind\tcells\tleaves\n")
        total = set()
        for register in changed + new:
            cells, leaves = patched.cone(register)
            total.update(cells)
            kind = "new" if register in new else "changed"
            report.write(f"{register}\t{kind}\t{len(cells)}\t{len(leaves)}\n")
            say(f"cone of {register}: {len(cells)} cells, {len(leaves)} leaves")
            cell, pins = patched.instances[register]
            leaf = patched.leaf_of(pins["D"])
            data = f"{leaf[0]} {{{leaf[1]}}}" if leaf else f"net {{{patched.source(pins['D'])}}}"
            output = next(pin for pin in ("QN", "Q") if pin in pins)
            tcl.write(f"lappend eco_registers [list {{{register}}} {kind} {cell} {{{data}}} "
                      f"{{{output} {{{patched.source(pins[output])}}}}}]\n")
        for name in [n for n in patched.instances if n in total]:
            cell, pins = patched.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                leaf = patched.leaf_of(net) if pin not in functions[cell] else None
                if leaf:
                    connections.append(f"{{{pin} {leaf[0]} {{{leaf[1]}}}}}")
                else:
                    connections.append(f"{{{pin} net {{{patched.source(net)}}}}}")
            tcl.write(f"lappend eco_cells [list {{{name}}} {cell} [list {' '.join(connections)}]]\n")
        say(f"{len(changed)} changed and {len(new)} new registers, {len(total)} cells in their cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
