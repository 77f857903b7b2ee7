#!/usr/bin/env python3
"""One SPEF of srp_top and its partitions, for a flat timing session."""

# OpenSTA 3.1 keeps one set of parasitics a corner, and each read_spef -path
# replaces the one before, so the partitions' SPEFs are merged into the top's.
# Each partition's names get its instance path and its name map indices an
# offset. A net that crosses a partition's edge becomes one net: the
# partition's part of it joins the top's at the pin that the top's SPEF
# already names.

import argparse
import re
import sys

INDEX = re.compile(r"\*(\d+)")
JOINED_NODE_OFFSET = 100000


def read(path):
    """Header lines, name map, port names and nets of one SPEF."""
    header, names, ports, nets = [], {}, [], []
    part = "header"
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                part = "names"
            elif line.startswith("*PORTS"):
                part = "ports"
            elif line.startswith("*D_NET"):
                part = "net"
                nets.append({"name": fields[1], "cap": float(fields[2]), "conn": [], "cap_lines": [], "res_lines": []})
                section = None
            elif part == "header":
                header.append(line)
            elif part == "names" and len(fields) == 2:
                names[int(fields[0][1:])] = fields[1]
            elif part == "ports" and fields:
                ports.append(line)
            elif part == "net" and fields:
                if fields[0] in ("*CONN", "*CAP", "*RES"):
                    section = fields[0]
                elif fields[0] == "*END":
                    section = None
                elif section == "*CONN":
                    nets[-1]["conn"].append(fields)
                elif section == "*CAP":
                    nets[-1]["cap_lines"].append(fields[1:])
                elif section == "*RES":
                    nets[-1]["res_lines"].append(fields[1:])
    if not names or not nets:
        sys.exit(f"merge spef: {path} has no name map or no nets")
    return header, names, ports, nets


def write_net(spef, net):
    spef.write(f"*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
    for fields in net["conn"]:
        spef.write(" ".join(fields) + "\n")
    spef.write("*CAP\n")
    for number, fields in enumerate(net["cap_lines"], 1):
        spef.write(f"{number} {' '.join(fields)}\n")
    spef.write("*RES\n")
    for number, fields in enumerate(net["res_lines"], 1):
        spef.write(f"{number} {' '.join(fields)}\n")
    spef.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("top")
    parser.add_argument("partitions", nargs="*", metavar="INSTANCE=SPEF")
    arguments = parser.parse_args()

    header, names, top_ports, top_nets = read(arguments.top)
    index_of = {name: index for index, name in names.items()}
    next_index = max(names) + 1

    # Top nets by the partition pins on them
    net_at_pin = {}
    for net in top_nets:
        for fields in net["conn"]:
            if fields[0] == "*I":
                net_at_pin[fields[1]] = net
    merged_nets = list(top_nets)

    for pair in arguments.partitions:
        instance, path = pair.split("=", 1)
        _, local, part_ports, part_nets = read(path)
        if instance not in index_of:
            sys.exit(f"merge spef: {arguments.top} names no instance {instance}")
        pin_prefix = f"*{index_of[instance]}:"
        offset = next_index - min(local)
        for index, name in local.items():
            names[index + offset] = f"{instance}/{name}"
        next_index = max(local) + offset + 1
        port_names = {line.split()[0] for line in part_ports}

        # A port net's nodes become nodes of the top net that it joins.
        joined = {}
        for net in part_nets:
            for fields in net["conn"]:
                if fields[0] == "*P" and pin_prefix + fields[1] in net_at_pin:
                    joined[net["name"]] = net_at_pin[pin_prefix + fields[1]]

        def node(token):
            if token in port_names:
                return pin_prefix + token
            match = re.fullmatch(r"(\*\d+):(\d+)", token)
            if match and match.group(1) in joined:
                return f"{joined[match.group(1)]['name']}:{int(match.group(2)) + JOINED_NODE_OFFSET}"
            return INDEX.sub(lambda found: f"*{int(found.group(1)) + offset}", token)

        def values(fields):
            return [node(token) if token.startswith("*") or token in port_names else token for token in fields]

        for net in part_nets:
            conn = []
            for fields in net["conn"]:
                if fields[0] == "*P":
                    if net["name"] not in joined:
                        conn.append(["*I", pin_prefix + fields[1]] + values(fields[2:]))
                    continue
                conn.append(values(fields))
            caps = [values(fields) for fields in net["cap_lines"]]
            resistors = [values(fields) for fields in net["res_lines"]]
            if net["name"] in joined:
                top_net = joined[net["name"]]
                pin = next(fields[1] for fields in net["conn"] if fields[0] == "*P")
                top_net["conn"] = [fields for fields in top_net["conn"] if fields[1] != pin_prefix + pin]
                top_net["conn"].extend(conn)
                top_net["cap_lines"].extend(caps)
                top_net["res_lines"].extend(resistors)
                top_net["cap"] += net["cap"]
            else:
                merged_nets.append({"name": node(net["name"]), "cap": net["cap"], "conn": conn,
                                    "cap_lines": caps, "res_lines": resistors})

    with open(arguments.output, "w") as spef:
        spef.writelines(header)
        spef.write("*NAME_MAP\n")
        for index in sorted(names):
            spef.write(f"*{index} {names[index]}\n")
        spef.write("\n*PORTS\n")
        spef.writelines(top_ports)
        spef.write("\n")
        for net in merged_nets:
            write_net(spef, net)


if __name__ == "__main__":
    main()
