#!/usr/bin/env python3
"""Join the pair's parasitics with the block's across each instance pin, for flat timing of the pair.

    stitch_spef.py PAIR.spef BLOCK.spef BLOCK_MASTER INSTANCE... -o OUT.spef

Read with 'read_spef -path INSTANCE' alone, the block's parasitics stop at its ports: the timer looks a
driver's network up by the highest net it drives, which for a net across an instance pin is the pair's
net, and the pair's extraction ends at the instance pin. The wire and load on the other side of the pin
are then lost, and so is the pair's wire into the block. This script writes the pair's parasitics with the
network of each block port net joined onto the pair's net at that instance pin, so that every net across
a pin has one network from its driver to all its loads. The block's nets that touch no port are left to
'read_spef -path'.

Inside a joined net, the block's nodes are renamed into the pair's net (internal nodes get new indices,
cell pins get the instance path), and the block's coupling capacitances, whose other node lies on a net
of the block, are taken to ground at their own node, as the timer does by default when reading
parasitics. Any fault stops the script with FAIL and exit 1.
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL spef stitch: {message}")
    sys.exit(1)


UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Spef:
    """A SPEF file as header lines, expanded names, ports and nets."""

    def __init__(self, path, keep=None):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = []  # [name, total, conns, caps, ress]; conns: [kind, node, rest]
        names = {}
        section = "header"
        net = None
        part = None

        def expand(token):
            if token.startswith("*") and token[1:2].isdigit():
                head, sep, tail = token[1:].partition(":")
                if head not in names:
                    fail(f"{path}: name *{head} is not in the name map")
                return names[head] + sep + tail
            return token

        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if section == "header":
                    if key == "*NAME_MAP":
                        section = "names"
                        continue
                    if key == "*PORTS":
                        section = "ports"
                        continue
                    if key == "*D_NET":
                        section = "nets"
                    else:
                        self.header.append(line.rstrip("\n"))
                        if key in UNITS:
                            self.units[key] = " ".join(words[1:])
                        continue
                if section == "names":
                    if key == "*PORTS":
                        section = "ports"
                        continue
                    if key == "*D_NET":
                        section = "nets"
                    else:
                        if len(words) != 2 or not re.fullmatch(r"\*\d+", key):
                            fail(f"{path}:{number}: unparsed name map line: {line.strip()}")
                        names[key[1:]] = words[1]
                        continue
                if section == "ports":
                    if key == "*D_NET":
                        section = "nets"
                    else:
                        if len(words) < 2:
                            fail(f"{path}:{number}: unparsed port line: {line.strip()}")
                        self.ports.append([expand(words[0])] + words[1:])
                        continue
                # nets
                if key == "*D_NET":
                    if net is not None:
                        fail(f"{path}:{number}: *D_NET inside a net")
                    if len(words) != 3:
                        fail(f"{path}:{number}: unparsed net line: {line.strip()}")
                    net = [expand(words[1]), float(words[2]), [], [], []]
                    part = None
                elif net is None:
                    fail(f"{path}:{number}: line outside a net: {line.strip()}")
                elif key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*END":
                    if keep is None or keep(net):
                        self.nets.append(net)
                    net = None
                elif part == "*CONN" and key in ("*P", "*I"):
                    if len(words) < 3:
                        fail(f"{path}:{number}: unparsed connection: {line.strip()}")
                    net[2].append([key, expand(words[1]), words[2:]])
                elif part == "*CAP" and len(words) in (3, 4):
                    nodes = [expand(word) for word in words[1:-1]]
                    net[3].append(nodes + [float(words[-1])])
                elif part == "*RES" and len(words) == 4:
                    net[4].append([expand(words[1]), expand(words[2]), float(words[3])])
                else:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
        if net is not None:
            fail(f"{path}: the file ends inside net {net[0]}")
        if section != "nets":
            fail(f"{path}: no nets")
        for key in UNITS:
            if key not in self.units:
                fail(f"{path}: no {key} line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pair")
    parser.add_argument("block")
    parser.add_argument("master")
    parser.add_argument("instances", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    pair = Spef(args.pair)
    # only the block's nets that reach a port are needed
    block = Spef(args.block, keep=lambda net: any(conn[0] == "*P" for conn in net[2]))
    for key in UNITS:
        if pair.units[key] != block.units[key]:
            fail(f"{key} is {pair.units[key]} in {args.pair} but {block.units[key]} in {args.block}")
    divider = pair.units["*DIVIDER"]
    delimiter = pair.units["*DELIMITER"]

    # the block's net at each port
    port_net = {}
    for net in block.nets:
        ports = [conn[1] for conn in net[2] if conn[0] == "*P"]
        for port in ports:
            if port in port_net:
                fail(f"port {port} of {args.master} has two nets")
            port_net[port] = (net, ports)
    block_ports = [port[0] for port in block.ports]
    if not block_ports:
        fail(f"{args.block} lists no ports")

    instances = set(args.instances)
    joined = 0
    unjoined = []
    seen_pins = set()
    out_nets = []
    for name, total, conns, caps, ress in pair.nets:
        new_conns = []
        new_caps = [list(cap) for cap in caps]
        new_ress = [list(res) for res in ress]
        indices = [int(node.rpartition(delimiter)[2]) for cap in caps for node in cap[:-1]
                   if node.rpartition(delimiter)[0] == name and node.rpartition(delimiter)[2].isdigit()]
        next_index = max(indices, default=0) + 1
        for kind, node, rest in conns:
            instance, _, pin = node.rpartition(delimiter)
            if kind != "*I" or instance not in instances:
                new_conns.append([kind, node, rest])
                continue
            if "*D" not in rest or rest[rest.index("*D") + 1] != args.master:
                fail(f"net {name}: {node} is on {instance}, which is not a {args.master}")
            seen_pins.add(node)
            if pin not in port_net:
                if pin not in block_ports:
                    fail(f"net {name}: {args.master} has no port {pin}")
                # a port whose net has no parasitics in the block: the pin stays a load of the pair's network
                unjoined.append(node)
                new_conns.append([kind, node, rest])
                continue
            block_net, ports = port_net[pin]
            if len(ports) > 1:
                fail(f"net {name}: port {pin} of {args.master} shares its net with {', '.join(p for p in ports if p != pin)}")
            # the instance pin and the block's port node become one internal node of the pair's net
            joint = f"{name}{delimiter}{next_index}"
            next_index += 1
            renamed = {}
            block_name = block_net[0]

            def rename(block_node):
                nonlocal next_index
                if block_node == pin:
                    return joint
                if block_node in renamed:
                    return renamed[block_node]
                owner, _, suffix = block_node.rpartition(delimiter)
                if owner == block_name and suffix.isdigit():
                    new = f"{name}{delimiter}{next_index}"
                    next_index += 1
                elif owner:
                    new = f"{instance}{divider}{block_node}"
                else:
                    fail(f"net {name}: node {block_node} of the block's net {block_name} is no pin or internal node")
                renamed[block_node] = new
                return new

            own_pins = {conn[1] for conn in block_net[2] if conn[0] == "*I"}

            def own(block_node):
                owner, _, suffix = block_node.rpartition(delimiter)
                return block_node == pin or block_node in own_pins or (owner == block_name and suffix.isdigit())

            for cap in new_caps:
                cap[:-1] = [joint if node == f"{instance}{delimiter}{pin}" else node for node in cap[:-1]]
            for res in new_ress:
                res[:2] = [joint if node == f"{instance}{delimiter}{pin}" else node for node in res[:2]]
            for block_kind, block_node, block_rest in block_net[2]:
                if block_kind == "*P":
                    continue
                new_conns.append(["*I", rename(block_node), block_rest])
            for cap in block_net[3]:
                if len(cap) == 2:
                    new_caps.append([rename(cap[0]), cap[1]])
                else:
                    first, second, value = cap
                    if own(first):
                        new_caps.append([rename(first), value])
                    elif own(second):
                        new_caps.append([rename(second), value])
                    else:
                        fail(f"net {name}: a coupling capacitance of the block's net {block_name} touches neither of its nodes")
            for first, second, value in block_net[4]:
                new_ress.append([rename(first), rename(second), value])
            total += block_net[1]
            joined += 1
        out_nets.append([name, total, new_conns, new_caps, new_ress])

    if not joined:
        fail("no instance pin joined")
    with open(args.output, "w") as out:
        for line in pair.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port in pair.ports:
            out.write(" ".join(port) + "\n")
        for name, total, conns, caps, ress in out_nets:
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, node, rest in conns:
                out.write(f"{kind} {node} {' '.join(rest)}\n")
            out.write("*CAP\n")
            for number, cap in enumerate(caps, 1):
                out.write(f"{number} {' '.join(cap[:-1])} {cap[-1]:.6g}\n")
            out.write("*RES\n")
            for number, (first, second, value) in enumerate(ress, 1):
                out.write(f"{number} {first} {second} {value:.6g}\n")
            out.write("*END\n")
    print(f"spef stitch: {joined} instance pins joined to the block's port nets, "
          f"{len(unjoined)} left as loads (no block net), {len(out_nets)} nets written to {args.output}")
    if unjoined:
        print("  left as loads: " + " ".join(sorted(unjoined)[:20]) + (" ..." if len(unjoined) > 20 else ""))


if __name__ == "__main__":
    main()
