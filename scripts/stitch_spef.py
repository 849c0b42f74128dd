#!/usr/bin/env python3
"""Stitched parasitics of a top and its block copies"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"stitch_spef: {message}")


def read_spef(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not text.startswith("*SPEF"):
        fail(f"{path} is no SPEF file")

    # Split off the header, name map and ports
    head, _, body = text.partition("\n*D_NET ")
    if not body:
        fail(f"{path} has no *D_NET")
    names = {}
    ports = []
    section = None
    for line in head.splitlines():
        if line.startswith("*NAME_MAP"):
            section = "names"
            continue
        if line.startswith("*PORTS"):
            section = "ports"
            continue
        if not line.strip():
            continue
        if section == "names":
            key, _, name = line.partition(" ")
            names[key] = name.strip()
        elif section == "ports":
            ports.append(line.strip())
    header = [line for line in head.split("*NAME_MAP")[0].splitlines() if line.strip()]

    # Read each net
    nets = []
    for block in ("*D_NET " + body).split("\n*D_NET ")[0:]:
        block = block[len("*D_NET "):] if block.startswith("*D_NET ") else block
        lines = block.splitlines()
        first = lines[0].split()
        if len(first) != 2:
            fail(f"{path}: unparsed net line '{lines[0]}'")
        net = {"name": first[0], "conn": [], "cap": [], "res": []}
        section = None
        for line in lines[1:]:
            word = line.strip()
            if not word:
                continue
            if word in ("*CONN", "*CAP", "*RES"):
                section = word[1:].lower()
                continue
            if word == "*END":
                section = "end"
                break
            if section is None:
                fail(f"{path}: line '{word}' of net {first[0]} outside a section")
            net[section].append(word.split())
        if section != "end":
            fail(f"{path}: net {first[0]} has no *END")
        nets.append(net)
    return {"header": header, "names": names, "ports": ports, "nets": nets}


def resolve(names, token):
    # Escape the dividers inside a level's own names, which the netlists hold as flat names
    if token.startswith("*"):
        key, colon, rest = token.partition(":")
        if key not in names:
            fail(f"name {key} is not in the name map")
        return re.sub(r"(?<!\\)/", r"\\/", names[key]) + colon + rest
    return token


def split_node(node):
    prefix, colon, suffix = node.rpartition(":")
    if not colon:
        return None, node
    return prefix, suffix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="SPEF of the top")
    parser.add_argument("--block", required=True, help="SPEF of the block")
    parser.add_argument("--cell", required=True, help="cell name of the block in the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read both levels
    print(f"stitch_spef: reading {args.top}", flush=True)
    top = read_spef(args.top)
    print(f"stitch_spef: reading {args.block}", flush=True)
    block = read_spef(args.block)

    # Index the block's nets by the ports that they reach
    block_port_net = {}
    block_nets = []
    for net in block["nets"]:
        name = resolve(block["names"], net["name"])
        ports = [resolve(block["names"], line[1]) for line in net["conn"] if line[0] == "*P"]
        entry = {"name": name, "net": net, "ports": ports}
        for port in ports:
            if port in block_port_net:
                fail(f"block port {port} is on two nets")
            block_port_net[port] = entry
        block_nets.append(entry)

    # Find the block copies and the top nets that reach them
    copies = set()
    boundary = {}
    for net in top["nets"]:
        for line in net["conn"]:
            if line[0] == "*I" and "*D" in line and line[line.index("*D") + 1] == args.cell:
                instance, _ = split_node(resolve(top["names"], line[1]))
                copies.add(instance)
    if not copies:
        fail(f"no copy of {args.cell} in {args.top}")
    print(f"stitch_spef: {len(copies)} copies of {args.cell}: {' '.join(sorted(copies))}", flush=True)

    output = open(args.output, "w")
    for line in top["header"]:
        if line.startswith("*DESIGN_FLOW"):
            line = '*DESIGN_FLOW "NAME_SCOPE FLAT" "PIN_CAP NONE"'
        output.write(line + "\n")
    output.write("\n*PORTS\n")
    for port in top["ports"]:
        output.write(port + "\n")
    output.write("\n")

    def write_net(name, conn, caps, resistors):
        total = sum(float(cap[-1]) for cap in caps)
        output.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for line in conn:
            output.write(" ".join(line) + "\n")
        output.write("*CAP\n")
        for index, cap in enumerate(caps, 1):
            output.write(f"{index} {' '.join(cap)}\n")
        output.write("*RES\n")
        for index, resistor in enumerate(resistors, 1):
            output.write(f"{index} {' '.join(resistor)}\n")
        output.write("*END\n\n")

    def grounded(caps, members):
        # Ground each coupling capacitor at this net's node, as the timer does by default
        result = []
        for cap in caps:
            nodes = cap[1:-1]
            if len(nodes) == 1:
                result.append([nodes[0], cap[-1]])
                continue
            own = [node for node in nodes if node in members]
            if not own:
                fail(f"coupling capacitor {' '.join(cap)} touches no node of its net")
            result.append([own[0], cap[-1]])
        return result

    def block_part(entry, copy, net_name, offset):
        # Rename a block net's nodes into the flat net, with the port as node offset
        names = block["names"]
        local_name = entry["name"]

        def rename(token):
            node = resolve(names, token)
            prefix, suffix = split_node(node)
            if prefix is None:
                return f"{net_name}:{offset}"
            if prefix == local_name:
                if not suffix.isdigit():
                    fail(f"node {node} of block net {local_name} has no number")
                return f"{net_name}:{offset + int(suffix)}"
            return f"{copy}/{node}"

        conn = []
        members = set()
        for line in entry["net"]["conn"]:
            if line[0] == "*P":
                members.add(line[1])
                continue
            conn.append([line[0], rename(line[1])] + line[2:])
            members.add(line[1])
        for resistor in entry["net"]["res"]:
            members.update(resistor[1:3])
        caps = [[rename(node) for node in cap[:-1]] + [cap[-1]]
                for cap in grounded(entry["net"]["cap"], members)]
        resistors = [[rename(res[1]), rename(res[2]), res[3]] for res in entry["net"]["res"]]
        return conn, caps, resistors

    # Write the top's nets, each boundary net with the block nets behind it
    used = set()
    stitched = 0
    names = top["names"]
    for net in top["nets"]:
        name = resolve(names, net["name"])
        members = set(line[1] for line in net["conn"])
        for resistor in net["res"]:
            members.update(resistor[1:3])
        offset = 10_000_000
        conn = []
        parts = []
        node_map = {}
        for line in net["conn"]:
            node = resolve(names, line[1])
            if line[0] == "*I" and "*D" in line and line[line.index("*D") + 1] == args.cell:
                copy, port = split_node(node)
                if port not in block_port_net:
                    fail(f"block has no net at port {port} ({name})")
                entry = block_port_net[port]
                key = (copy, entry["name"])
                node_map[line[1]] = f"{name}:{offset}"
                if key not in used:
                    used.add(key)
                    parts.append(block_part(entry, copy, name, offset))
                else:
                    fail(f"block net {entry['name']} of {copy} reaches two top nets or two ports")
                offset += 10_000_000
                continue
            conn.append([line[0], node] + line[2:])

        def rename(token):
            if token in node_map:
                return node_map[token]
            return resolve(names, token)

        caps = [[rename(node) for node in cap[:-1]] + [cap[-1]] for cap in grounded(net["cap"], members)]
        resistors = [[rename(res[1]), rename(res[2]), res[3]] for res in net["res"]]
        for part_conn, part_caps, part_resistors in parts:
            conn += part_conn
            caps += part_caps
            resistors += part_resistors
        if parts:
            stitched += 1
        write_net(name, conn, caps, resistors)

    # Write the block's inner nets for each copy
    inner = 0
    open_ports = 0
    for copy in sorted(copies):
        for entry in block_nets:
            if (copy, entry["name"]) in used:
                continue
            if entry["ports"]:
                open_ports += 1
            net_name = f"{copy}/{entry['name']}"
            conn, caps, resistors = block_part(entry, copy, net_name, 0)
            write_net(net_name, conn, caps, resistors)
            inner += 1
    output.close()
    print(f"stitch_spef: {stitched} boundary nets stitched, {inner} block nets copied "
          f"({open_ports} at ports that no top net joins), wrote {args.output}",
          flush=True)


if __name__ == "__main__":
    main()
