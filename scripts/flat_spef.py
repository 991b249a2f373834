#!/usr/bin/env python3
# Flat SPEF of the publisher over its shard copies

import argparse
import sys


def read_spef(path):
    """Return the header lines, the name map, the port lines and the nets of one SPEF file.

    Each net is a dict with its index, total capacitance and the lines of its connection, capacitance and
    resistance sections, each split into fields.
    """
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = {"id": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                nets.append(net)
                section = None
            elif keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                net = None
                section = None
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "names":
                names[keyword] = fields[1]
            elif section == "ports":
                ports.append(line.rstrip("\n"))
            elif section in ("conn", "cap", "res") and net is not None:
                net[section].append(fields)
            else:
                raise SystemExit(f"flat spef: {path}: unexpected line '{line.strip()}'")
    return header, names, ports, nets


def node_parts(token):
    """Split a node into its mapped index and suffix: *12:3 gives ('*12', '3'), a port name gives (None, name)."""
    if token.startswith("*"):
        index, _, suffix = token.partition(":")
        return index, suffix
    return None, token


def highest_node(net):
    """Return the highest internal node number of a net in its own sections."""
    prefix = net["id"] + ":"
    highest = 0
    for fields in net["cap"] + net["res"]:
        for token in fields[1:-1]:
            if token.startswith(prefix) and token[len(prefix):].isdigit():
                highest = max(highest, int(token[len(prefix):]))
    return highest


def main():
    parser = argparse.ArgumentParser(description="Merge the top's SPEF and one shard SPEF per instance")
    parser.add_argument("--top", required=True, help="SPEF of the top, with each shard as a macro")
    parser.add_argument("--shard", required=True, help="SPEF of the shard")
    parser.add_argument("--instance", action="append", required=True, help="shard instance path, once each")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both levels
    top_header, top_names, top_ports, top_nets = read_spef(arguments.top)
    print(f"flat spef: {arguments.top}: {len(top_nets)} nets")
    shard_header, shard_names, _, shard_nets = read_spef(arguments.shard)
    print(f"flat spef: {arguments.shard}: {len(shard_nets)} nets")
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        top_line = [line for line in top_header if line.startswith(key)]
        shard_line = [line for line in shard_header if line.startswith(key)]
        if top_line != shard_line:
            raise SystemExit(f"flat spef: the levels differ in {key}: {top_line} and {shard_line}")

    # Find the shard instances in the top's name map
    instance_of = {index: name for index, name in top_names.items() if name in arguments.instance}
    missing = sorted(set(arguments.instance) - set(instance_of.values()))
    if missing:
        raise SystemExit(f"flat spef: no instance {', '.join(missing)} in {arguments.top}")
    instance_number = {name: number for number, name in enumerate(arguments.instance)}

    # Find the shard's port nets, one port each
    port_net = {}
    for net in shard_nets:
        ports = [fields[1] for fields in net["conn"] if fields[0] == "*P"]
        if len(ports) > 1:
            raise SystemExit(f"flat spef: shard net {shard_names.get(net['id'], net['id'])} joins ports {ports}")
        if ports:
            port_net[ports[0]] = net
    port_net_ids = {net["id"]: port for port, net in port_net.items()}
    print(f"flat spef: {len(port_net)} shard ports with a net inside")

    # Number the merged nodes of each top net that reaches a shard pin
    # The shard pin and the shard's port node become one node, and the port net's own nodes follow it.
    pin_node = {}
    port_net_base = {}
    merged = {}
    for net in top_nets:
        pins = []
        for fields in net["conn"]:
            index, pin = node_parts(fields[1])
            if fields[0] == "*I" and index in instance_of:
                pins.append((instance_of[index], pin))
        if not pins:
            continue
        merged[net["id"]] = pins
        next_node = highest_node(net) + 1
        for instance, pin in pins:
            pin_node[(instance, pin)] = f"{net['id']}:{next_node}"
            next_node += 1
            if pin in port_net:
                port_net_base[(instance, pin)] = (net["id"], next_node)
                next_node += highest_node(port_net[pin]) + 1
    for instance in arguments.instance:
        for port in port_net:
            if (instance, port) not in pin_node:
                raise SystemExit(f"flat spef: {instance}/{port} has a net inside the shard but none at the top")
    print(f"flat spef: {len(merged)} top nets joined to {len(pin_node)} shard pins")

    # Give each instance's names their own range of the name map
    top_highest = max(int(index[1:]) for index in top_names)
    shard_highest = max(int(index[1:]) for index in shard_names)

    def shard_index(instance, index):
        return f"*{top_highest + 1 + instance_number[instance] * shard_highest + int(index[1:])}"

    def top_node(token):
        index, suffix = node_parts(token)
        if index in instance_of:
            return pin_node[(instance_of[index], suffix)]
        return token

    def shard_node(instance, token):
        index, suffix = node_parts(token)
        if index is None:
            return pin_node[(instance, suffix)]
        if index in port_net_ids:
            net_id, base = port_net_base[(instance, port_net_ids[index])]
            return f"{net_id}:{base + int(suffix)}"
        return f"{shard_index(instance, index)}:{suffix}"

    def write_sections(out, conn, cap, res):
        out.write("*CONN\n")
        for fields in conn:
            out.write(" ".join(fields) + "\n")
        out.write("*CAP\n")
        for number, fields in enumerate(cap, 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*RES\n")
        for number, fields in enumerate(res, 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*END\n\n")

    def mapped(lines, node):
        return [[node(token) for token in fields[1:-1]] + [fields[-1]] for fields in lines]

    with open(arguments.out, "w") as out:
        # Write the header, the name map and the top's ports
        for line in top_header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index, name in top_names.items():
            if index not in instance_of:
                out.write(f"{index} {name}\n")
        for instance in arguments.instance:
            for index, name in shard_names.items():
                if index not in port_net_ids:
                    out.write(f"{shard_index(instance, index)} {instance}/{name}\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")

        # Write the top's nets, each joined to the port nets of the shard pins on it
        for net in top_nets:
            conn = [fields for fields in net["conn"]
                    if not (fields[0] == "*I" and node_parts(fields[1])[0] in instance_of)]
            cap = mapped(net["cap"], top_node)
            res = mapped(net["res"], top_node)
            total = net["total"]
            for instance, pin in merged.get(net["id"], []):
                if pin not in port_net:
                    continue
                inside = port_net[pin]
                node = lambda token, instance=instance: shard_node(instance, token)
                for fields in inside["conn"]:
                    if fields[0] == "*I":
                        conn.append([fields[0], node(fields[1])] + fields[2:])
                cap += mapped(inside["cap"], node)
                res += mapped(inside["res"], node)
                total += inside["total"]
            out.write(f"*D_NET {net['id']} {total:.6g}\n")
            write_sections(out, conn, cap, res)
        print(f"flat spef: wrote {len(top_nets)} top nets")

        # Write the inner nets of each shard copy
        for instance in arguments.instance:
            count = 0
            node = lambda token, instance=instance: shard_node(instance, token)
            for net in shard_nets:
                if net["id"] in port_net_ids:
                    continue
                conn = [[fields[0], node(fields[1])] + fields[2:] for fields in net["conn"]]
                out.write(f"*D_NET {shard_index(instance, net['id'])} {net['total']:.6g}\n")
                write_sections(out, conn, mapped(net["cap"], node), mapped(net["res"], node))
                count += 1
            print(f"flat spef: wrote {count} nets inside {instance}")
    print(f"flat spef: wrote {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
