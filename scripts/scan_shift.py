#!/usr/bin/env python3
"""Scan chains of a netlist: traced through the hierarchy, then shifted in the simulator."""

import argparse
import os
import re
import subprocess
import sys

CELL_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Failure(Exception):
    pass


def name_of(text):
    """A net or instance name without Verilog's escape."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator=","):
    """Split at separators outside braces."""
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def read_netlist(path, modules):
    """Add each module of a structural netlist: ports with widths, instances with pin connections, assigns."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "instances": {}, "assigns": []}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 0
                for port in declared.group(4).split(","):
                    module["ports"][name_of(port)] = (declared.group(1), width)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module["assigns"].append((name_of(left), name_of(right)))
            else:
                cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not cell:
                    raise Failure(f"{path}: unparsed statement '{statement[:80]}'")
                pins = {}
                for connection in split_top(cell.group(3)):
                    pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise Failure(f"{path}: unparsed connection '{connection[:80]}'")
                    value = pin.group(2).strip()
                    if value.startswith("{"):
                        pins[pin.group(1)] = [name_of(bit) for bit in split_top(value[1:-1])]
                    elif value:
                        pins[pin.group(1)] = name_of(value)
                module["instances"][name_of(cell.group(2))] = (cell.group(1), pins)
        modules[name] = module


class Design:
    """Loads of every net, module by module, for tracing."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        for name, module in modules.items():
            loads = {}
            for instance, (cell, pins) in module["instances"].items():
                for pin, net in pins.items():
                    bits = net if isinstance(net, list) else [net]
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        pin_name = f"{pin}[{width - 1 - position}]" if isinstance(net, list) else pin
                        if cell in modules:
                            direction = modules[cell]["ports"].get(pin, ("input", 0))[0]
                        else:
                            direction = "output" if pin in OUTPUT_PINS or pin.startswith("rd_out") else "input"
                        if direction == "input":
                            loads.setdefault(bit, []).append((instance, cell, pin_name))
            for left, right in module["assigns"]:
                loads.setdefault(right, []).append(("", "assign", left))
            self.loads[name] = loads

    def trace(self, path, net):
        """Follow a scan net to the next scan flop or scan output: returns (path, flop, inversions) or
        (path, None, inversions, port) where the chain leaves the top at a port."""
        stack = [(path, net, 0)]
        found = []
        seen = set()
        while stack:
            path, net, inversions = stack.pop()
            if (tuple(path), net) in seen:
                continue
            seen.add((tuple(path), net))
            module_name = path[-1][1]
            module = self.modules[module_name]

            # A chain leaves a module by its scan outputs only
            if re.sub(r"\[\d+\]$", "", net) == "scan_out":
                if len(path) == 1:
                    found.append((path, None, inversions, net))
                else:
                    stack.append((path[:-1], self.connection(path[:-1], path[-1][0], net), inversions))
            for instance, cell, pin in self.loads[module_name].get(net, []):
                if cell == "assign":
                    stack.append((path, pin, inversions))
                elif cell in self.modules:
                    stack.append((path + [(instance, cell)], pin, inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((path, instance, inversions))
                elif REPEATER.match(cell) and pin == "A":
                    output = module["instances"][instance][1].get("Y")
                    if output:
                        stack.append((path, output, inversions + cell.startswith("INV")))
        return found

    def connection(self, path, instance, port):
        """The net of the parent that a submodule's port bit connects to."""
        pins = self.modules[path[-1][1]]["instances"][instance][1]
        base = re.sub(r"\[\d+\]$", "", port)
        net = pins.get(base)
        if isinstance(net, list):
            bit = int(re.search(r"\[(\d+)\]$", port).group(1))
            return net[len(net) - 1 - bit]
        if net is None:
            raise Failure(f"{instance} leaves its port {port} open")
        return net

    def scan_flops(self, module_name, prefix=""):
        flops = []
        for instance, (cell, _) in self.modules[module_name]["instances"].items():
            if SCAN_FLOP.match(cell) and not instance.startswith("spare_"):
                flops.append(prefix + instance)
            elif cell in self.modules:
                flops += self.scan_flops(cell, f"{prefix}{instance}/")
        return flops


def trace_chains(design, chains):
    """Length, inversion and scan output of each chain, from its scan input port."""
    results = []
    on_chain = set()
    top = design.modules[design.top]
    for index in range(chains):
        path, net = [("", design.top)], f"scan_in[{index}]"
        length, inversions = 0, 0
        while True:
            found = design.trace(path, net)
            if len(found) != 1:
                where = "/".join(part[0] for part in path[1:])
                raise Failure(f"chain {index} stops after {length} flops at net {net} {where}: "
                              f"{len(found)} next scan flops or outputs")
            step = found[0]
            inversions += step[2]
            if step[1] is None:
                out_port = step[3]
                break
            path = step[0]
            prefix = "".join(f"{part[0]}/" for part in path[1:])
            flop = prefix + step[1]
            if flop in on_chain:
                raise Failure(f"chain {index} reaches {flop} a second time")
            on_chain.add(flop)
            length += 1
            inversions += 1
            cell, pins = design.modules[path[-1][1]]["instances"][step[1]]
            net = pins.get("QN") or pins.get("Q")
            if net is None:
                raise Failure(f"{flop} drives no net")
        out_index = int(re.search(r"\[(\d+)\]$", out_port).group(1))
        results.append({"in": index, "out": out_index, "length": length, "invert": inversions % 2})
        print(f"scan_shift: chain {index}: scan_in[{index}] to {out_port}, {length} flops, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
    if "scan_en" not in top["ports"]:
        raise Failure("the top has no scan_en port")
    return results, on_chain


def write_bench(path, top, ports, chains, clocks):
    """Testbench that shifts a pseudo-random stream through every chain and checks what emerges."""
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + 200
    lines = ["`timescale 1ns/1ps", "module scan_tb;", ""]
    lines.append(f"    localparam int CHAINS = {count};")
    lines.append(f"    localparam int CYCLES = {cycles};")
    lines.append("    localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
    lines.append("    localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};")
    lines.append("    localparam int OUTPUT [CHAINS] = '{" + ", ".join(str(c["out"]) for c in chains) + "};")
    width_in = ports["scan_in"][1]
    width_out = ports["scan_out"][1]
    lines += ["", "    reg clock = 1'b0;", f"    reg [{width_in - 1}:0] scan_in = '0;", f"    wire [{width_out - 1}:0] scan_out;"]
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port in clocks:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            lines.append(f"    wire [{max(width, 1) - 1}:0] open_{port};")
            value = f"open_{port}"
        connections.append(f"        .{port}({value})")
    lines += ["", f"    {top} dut (", ",\n".join(connections), "    );", ""]
    lines += [
        "    // Give each chain and cycle a bit from a fixed hash",
        "    function automatic bit pattern(int chain, int cycle);",
        "        int unsigned mixed;",
        "        mixed = (chain + 1) * 32'h9e3779b9 ^ (cycle + 1) * 32'h85ebca6b;",
        "        mixed = mixed ^ (mixed >> 15);",
        "        mixed = mixed * 32'h2c1b3c6d;",
        "        mixed = mixed ^ (mixed >> 12);",
        "        return mixed[0];",
        "    endfunction",
        "",
        "    // Shift a stream into each chain at 100 MHz and record what emerges before each edge",
        "    // After t edges a chain of L flops shows the bit shifted in at cycle t - L, so the first",
        "    // known bit emerges at cycle L exactly.",
        "    logic emerged [CHAINS][CYCLES];",
        "    int failures = 0;",
        "    initial begin",
        "        for (int t = 0; t < CYCLES; t++) begin",
        "            #1;",
        "            for (int c = 0; c < CHAINS; c++) begin",
        "                emerged[c][t] = scan_out[OUTPUT[c]];",
        "                scan_in[c] = pattern(c, t);",
        "            end",
        "            #4 clock = 1'b1;",
        "            #5 clock = 1'b0;",
        "        end",
        "",
        "        // Check the length and inversion of each chain",
        "        for (int c = 0; c < CHAINS; c++) begin",
        "            int first;",
        "            int wrong;",
        "            first = -1;",
        "            wrong = 0;",
        "            for (int t = 0; t < CYCLES; t++)",
        "                if (first < 0 && !$isunknown(emerged[c][t]))",
        "                    first = t;",
        "            for (int t = LENGTH[c]; t < CYCLES; t++)",
        "                if (emerged[c][t] !== (pattern(c, t - LENGTH[c]) ^ INVERT[c]))",
        "                    wrong++;",
        "            if (first != LENGTH[c] || wrong != 0) begin",
        "                failures++;",
        "                $display(\"scan_shift: chain %0d FAIL: known after %0d shifts, expected %0d; %0d of %0d bits wrong\",",
        "                         c, first, LENGTH[c], wrong, CYCLES - LENGTH[c]);",
        "            end else",
        "                $display(\"scan_shift: chain %0d shifts %0d flops, %s\", c, first,",
        "                         INVERT[c] ? \"inverted\" : \"not inverted\");",
        "        end",
        "        if (failures != 0)",
        "            $error(\"scan_shift: %0d of %0d chains failed\", failures, CHAINS);",
        "        else",
        "            $display(\"scan_shift: all %0d chains shift\", CHAINS);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def write_cell_models(platform, folder):
    """Copies of the kit's RVT cell models renamed for the LVT and SLVT cells; the primitives stay in the RVT copy."""
    source = os.path.join(platform, "verilog", "stdcell")
    files = []
    for group in CELL_MODELS:
        found = [name for name in sorted(os.listdir(source)) if name.startswith(f"asap7sc7p5t_{group}_RVT_")]
        if len(found) != 1:
            raise Failure(f"expected one {group} model in {source}, found {found}")
        with open(os.path.join(source, found[0])) as handle:
            text = handle.read()
        files.append(os.path.join(source, found[0]))
        modules_only = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for suffix in ("L", "SL"):
            path = os.path.join(folder, f"cells_{group}_{suffix}.v")
            with open(path, "w") as handle:
                handle.write(re.sub(r"(\bmodule\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", modules_only))
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=["shard", "publisher"])
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's first")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock ports driven in shift")
    parser.add_argument("--models", action="append", default=[], help="macro simulation models")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the simulator, which takes a file list and a top module")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        modules = {}
        for path in args.netlist:
            print(f"scan_shift: reading {path}")
            read_netlist(path, modules)
        if args.top not in modules:
            raise Failure(f"no module {args.top} in the netlists")
        design = Design(modules, args.top)
        ports = modules[args.top]["ports"]
        if ports.get("scan_in", (None, 0))[1] != args.chains or ports.get("scan_out", (None, 0))[1] != args.chains:
            raise Failure(f"{args.top} does not have {args.chains} scan port pairs")

        # Trace every chain and account for every scan flop
        chains, on_chain = trace_chains(design, args.chains)
        flops = design.scan_flops(args.top)
        off_chain = sorted(set(flops) - on_chain)
        print(f"scan_shift: {len(on_chain)} of {len(flops)} scan flops on {args.chains} chains")
        if off_chain:
            raise Failure(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        if len({chain['out'] for chain in chains}) != args.chains:
            raise Failure("two chains end at one scan output")

        # Shift every chain in the simulator
        bench = os.path.join(args.out, "scan_tb.sv")
        cycles = write_bench(bench, args.top, ports, chains, args.clock)
        files = write_cell_models(args.platform, args.out) + args.models + args.netlist + [bench]

        # Give the physical cells (taps, fill, decaps), which have no ports in the netlist, empty models
        physical = sorted({cell for module in modules.values() for cell, pins in module["instances"].values()
                           if not pins and re.match(r"^(TAPCELL|FILLER|DECAP)", cell)})
        physical_models = os.path.join(args.out, "physical_cells.v")
        with open(physical_models, "w") as handle:
            handle.write("".join(f"module {cell};\nendmodule\n" for cell in physical))
        files.append(physical_models)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        command = args.simulator.split() + [file_list, "scan_tb"]
        print(f"scan_shift: shifting {cycles} cycles: {' '.join(command)}")
        log = os.path.join(args.out, "sim.log")
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(log) as handle:
            text = handle.read()
        shifted = re.findall(r"scan_shift: chain (\d+) shifts (\d+) flops", text)
        for line in text.splitlines():
            if line.startswith("scan_shift:"):
                print(line)
        if status != 0 or len(shifted) != args.chains or f"all {args.chains} chains shift" not in text:
            raise Failure(f"the simulation ended with status {status}, {len(shifted)} of {args.chains} chains "
                          f"shifted (log {log})")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"scan_shift: {error}")
        print(f"FAIL scan shift {args.top}")
        return 1

    lengths = [chain["length"] for chain in chains]
    print(f"PASS scan shift {args.top}: {args.chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
