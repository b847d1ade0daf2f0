#!/usr/bin/env python3
"""Merge the top's SPEF and one SPEF of a hardened block into one flat SPEF.

The top's extraction sees each block as a macro and ends every net that crosses a block's edge
at the block's pin; the block's extraction ends the same net at its port. A flat timing session
that reads the two files separately (read_spef -path for each block) keeps the two halves apart
and leaves the crossing nets, clock entries included, without their wires. This script joins
them: each copy of the block is renamed under its instance name, and every block net that
reaches a port is merged into the top net on the block's pin, the pin and the port becoming one
internal node of the merged net. Coupling between a block's wires and the top's is not in either
extraction and is not added.

Usage: merge_spef.py TOP.spef BLOCK.spef BLOCK_CELL OUT.spef
"""

import sys

PORT_NODE = 900000      # internal node number of a port, added to the copy's offset
COPY_OFFSET = 1000000   # node numbers of merged block nets, per copy of the block


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}         # index -> name
        self.ports = []         # (name, direction)
        self.nets = []          # [index, cap, conn, caps, ress] in file order
        self.divider = "/"
        self.delimiter = ":"
        self.read(path)

    def read(self, path):
        section = "header"
        net = None
        part = None
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line.strip():
                    continue
                if section == "header":
                    if line.startswith("*NAME_MAP"):
                        section = "names"
                        continue
                    if line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.header.append(line)
                        if line.startswith("*DIVIDER"):
                            self.divider = line.split()[1]
                        if line.startswith("*DELIMITER"):
                            self.delimiter = line.split()[1]
                        continue
                if section == "names":
                    if line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        index, name = line.split(None, 1)
                        self.names[int(index[1:])] = name
                        continue
                if section == "ports":
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        fields = line.split()
                        self.ports.append((fields[0], fields[1]))
                        continue
                # nets
                if line.startswith("*D_NET"):
                    fields = line.split()
                    if not fields[1].startswith("*"):
                        raise SystemExit(f"{path}: net {fields[1]} is not in the name map")
                    net = [int(fields[1][1:]), float(fields[2]), [], [], []]
                    self.nets.append(net)
                    part = None
                elif line.startswith("*CONN"):
                    part = 2
                elif line.startswith("*CAP"):
                    part = 3
                elif line.startswith("*RES"):
                    part = 4
                elif line.startswith("*END"):
                    net = None
                    part = None
                elif line.startswith("*INDUC"):
                    raise SystemExit(f"{path}: inductance is not handled")
                elif net is not None and part is not None:
                    net[part].append(line.split())
                else:
                    raise SystemExit(f"{path}: unparsed line: {line}")
        if section != "nets":
            raise SystemExit(f"{path}: no net found")


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    top_path, block_path, block_cell, out_path = sys.argv[1:]
    top = Spef(top_path)
    block = Spef(block_path)
    for spef, path in ((top, top_path), (block, block_path)):
        if spef.delimiter != ":":
            raise SystemExit(f"{path}: delimiter {spef.delimiter} is not handled")
    if top.divider != block.divider:
        raise SystemExit("the two files use different dividers")
    divider = top.divider

    def escape(name):
        """A name of one level in the merged file, whose divider is '/'."""
        if divider != "/":
            if divider in name:
                raise SystemExit(f"name {name} holds the divider {divider}")
            return name.replace("/", "\\/")
        return name

    # Copies of the block: top instances whose pins the top's nets list with the block's cell
    copies = {}                 # top instance index -> copy number
    for net in top.nets:
        for conn in net[2]:
            if conn[0] == "*I" and "*D" in conn and conn[conn.index("*D") + 1] == block_cell:
                instance = int(conn[1][1:].split(":", 1)[0])
                copies.setdefault(instance, None)
    for number, instance in enumerate(sorted(copies, key=lambda i: top.names[i])):
        copies[instance] = number
    if not copies:
        raise SystemExit(f"no pin of {block_cell} in {top_path}")

    # Block ports: their number and the block net that holds each
    port_number = {name: number for number, (name, _) in enumerate(block.ports)}
    port_net = {}
    block_nets = {}
    for net in block.nets:
        block_nets[net[0]] = net
        for conn in net[2]:
            if conn[0] == "*P":
                if conn[1] in port_net:
                    raise SystemExit(f"port {conn[1]} lies on two nets")
                port_net[conn[1]] = net[0]

    # Top net on each copy's pin
    merged_into = {}            # (copy, block net index) -> top net index
    pin_net = {}                # (copy, port) -> top net index
    for net in top.nets:
        for conn in net[2]:
            if conn[0] != "*I":
                continue
            reference, pin = conn[1][1:].split(":", 1)
            if int(reference) not in copies:
                continue
            copy = copies[int(reference)]
            if pin not in port_number:
                raise SystemExit(f"{top.names[int(reference)]} pin {pin} is no port of {block_cell}")
            pin_net[(copy, pin)] = net[0]
            if pin in port_net:
                key = (copy, port_net[pin])
                if key in merged_into and merged_into[key] != net[0]:
                    raise SystemExit(f"block net {block.names[port_net[pin]]} joins two top nets")
                merged_into[key] = net[0]

    top_last = max(top.names)
    block_last = max(block.names)
    base = {copy: top_last + copy * block_last for copy in copies.values()}
    prefix = {copy: escape(top.names[instance]) + "/" for instance, copy in copies.items()}

    def block_node(copy, token):
        """A node or pin of one copy of the block, in the merged file."""
        offset = (copy + 1) * COPY_OFFSET
        if token.startswith("*"):
            head, _, rest = token[1:].partition(":")
            index = int(head)
            if index in block_nets and (copy, index) in merged_into:
                if not rest.isdigit() or int(rest) >= PORT_NODE:
                    raise SystemExit(f"node {token} of a merged net is out of range")
                return f"*{merged_into[(copy, index)]}:{offset + int(rest)}"
            return f"*{base[copy] + index}" + (f":{rest}" if rest else "")
        if token in port_number:
            index = port_net.get(token)
            if index is None:
                raise SystemExit(f"port {token} has no net in {block_path}")
            node = PORT_NODE + port_number[token]
            if (copy, index) in merged_into:
                return f"*{merged_into[(copy, index)]}:{offset + node}"
            return f"*{base[copy] + index}:{node}"
        raise SystemExit(f"node {token} of {block_path} is neither mapped nor a port")

    def top_node(token):
        """A node or pin of the top, with the block pins turned into the merged nets' nodes."""
        if token.startswith("*"):
            head, _, rest = token[1:].partition(":")
            index = int(head)
            if index in copies:
                copy = copies[index]
                if (copy, rest) not in pin_net:
                    raise SystemExit(f"pin {token} lies on no net of the top")
                node = (copy + 1) * COPY_OFFSET + PORT_NODE + port_number[rest]
                return f"*{pin_net[(copy, rest)]}:{node}"
            return token
        return token

    # The block nets that go into each top net
    parts = {}
    for (copy, index), net in merged_into.items():
        parts.setdefault(net, []).append((copy, index))

    written = {"nets": 0, "merged": 0, "lines": 0}
    with open(out_path, "w") as out:
        for line in top.header:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER /"
            if line.startswith("*PROGRAM"):
                line = f'*PROGRAM "merge_spef.py: {top_path} with {len(copies)} copies of {block_path}"'
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index in sorted(top.names):
            out.write(f"*{index} {escape(top.names[index])}\n")
        for instance, copy in sorted(copies.items(), key=lambda item: item[1]):
            for index in sorted(block.names):
                # A name inside the block that holds the divider is one name, not a path
                name = escape(block.names[index])
                out.write(f"*{base[copy] + index} {prefix[copy]}{name}\n")
        out.write("\n*PORTS\n")
        for name, direction in top.ports:
            out.write(f"{name} {direction}\n")
        out.write("\n")

        def write_net(index, cap, conns, caps, ress):
            out.write(f"*D_NET *{index} {cap:.6g}\n*CONN\n")
            for conn in conns:
                out.write(" ".join(conn) + "\n")
            out.write("*CAP\n")
            for number, fields in enumerate(caps, 1):
                out.write(f"{number} {' '.join(fields)}\n")
            out.write("*RES\n")
            for number, fields in enumerate(ress, 1):
                out.write(f"{number} {' '.join(fields)}\n")
            out.write("*END\n\n")
            written["nets"] += 1
            written["lines"] += len(conns) + len(caps) + len(ress)

        def block_lines(copy, net):
            conns = []
            for conn in net[2]:
                if conn[0] == "*P":
                    continue
                conns.append([conn[0], block_node(copy, conn[1])] + conn[2:])
            caps = [[block_node(copy, token) for token in fields[1:-1]] + [fields[-1]] for fields in net[3]]
            ress = [[block_node(copy, token) for token in fields[1:-1]] + [fields[-1]] for fields in net[4]]
            return conns, caps, ress

        for net in top.nets:
            index, cap, conn, caps, ress = net
            conns = []
            for fields in conn:
                if fields[0] == "*I" and int(fields[1][1:].split(":", 1)[0]) in copies:
                    continue
                conns.append(fields)
            caps = [[top_node(token) for token in fields[1:-1]] + [fields[-1]] for fields in caps]
            ress = [[top_node(token) for token in fields[1:-1]] + [fields[-1]] for fields in ress]
            for copy, part in parts.get(index, []):
                more = block_lines(copy, block_nets[part])
                conns += more[0]
                caps += more[1]
                ress += more[2]
                cap += block_nets[part][1]
                written["merged"] += 1
            write_net(index, cap, conns, caps, ress)

        for instance, copy in sorted(copies.items(), key=lambda item: item[1]):
            for net in block.nets:
                if (copy, net[0]) in merged_into:
                    continue
                conns, caps, ress = block_lines(copy, net)
                write_net(base[copy] + net[0], net[1], conns, caps, ress)

    print(f"merge_spef: {len(copies)} copies of {block_cell}, {written['merged']} block nets merged "
          f"into top nets, {written['nets']} nets written to {out_path}")


if __name__ == "__main__":
    main()
