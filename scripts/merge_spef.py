#!/usr/bin/env python3
"""One SPEF of the top with each block instance's parasitics under its path."""

import argparse
import sys

SCALE = {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15,
         "F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC", "*END")


class Spef:
    """A SPEF file split into its header, name map, ports and nets."""

    def __init__(self, path):
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = {}
        self.preamble = []
        self.nets = []
        section = "header"
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    if section != "nets":
                        (self.header if section == "header" else self.preamble).append(line)
                    continue
                key = words[0]
                if key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") and section != "nets":
                    section = key
                    self.preamble.append(line)
                    continue
                if key == "*D_NET":
                    section = "nets"
                    current = [line]
                    continue
                if section == "header":
                    self.header.append(line)
                    if key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                        self.units[key] = float(words[1]) * SCALE.get(words[2].upper(), 1.0)
                elif section == "*NAME_MAP":
                    self.preamble.append(line)
                    self.names[key] = words[1]
                elif section == "*PORTS":
                    self.preamble.append(line)
                    self.ports[self.resolve(key)] = words[1]
                elif section == "nets" and current is not None:
                    current.append(line)
                    if key == "*END":
                        self.nets.append(current)
                        current = None
                else:
                    self.preamble.append(line)

    def resolve(self, token):
        if token.startswith("*") and token in self.names:
            return self.names[token]
        return token

    def node(self, token):
        """A node name with its mapped parts written out."""
        if ":" in token:
            head, _, tail = token.rpartition(":")
            return f"{self.resolve(head)}:{tail}"
        return self.resolve(token)


class Network:
    """One net's connections, capacitances and resistances, in full names and the top's units."""

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.grounded = []
        self.coupled = []
        self.resistors = []

    def total(self):
        return sum(value for _, value in self.grounded) + sum(value for _, _, value in self.coupled)


def parse_net(lines, spef, rename, cap_scale, res_scale):
    """Reads one D_NET, with every node passed through rename."""
    words = lines[0].split()
    network = Network(rename(spef.resolve(words[1]), net=True))
    section = ""
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in SECTIONS:
            section = words[0]
            continue
        if section == "*CONN" and words[0] in ("*P", "*I"):
            network.connections.append((words[0], rename(spef.node(words[1]), port=words[0] == "*P"),
                                        words[2], " ".join(words[3:])))
        elif section == "*CAP" and len(words) == 3:
            network.grounded.append((rename(spef.node(words[1])), float(words[2]) * cap_scale))
        elif section == "*CAP" and len(words) >= 4:
            network.coupled.append((rename(spef.node(words[1])), rename(spef.node(words[2])),
                                    float(words[3]) * cap_scale))
        elif section == "*RES":
            network.resistors.append((rename(spef.node(words[1])), rename(spef.node(words[2])),
                                      float(words[3]) * res_scale))
    return network


def write_net(output, network):
    output.write(f"*D_NET {network.name} {network.total():.6g}\n*CONN\n")
    for kind, pin, direction, rest in network.connections:
        output.write(f"{kind} {pin} {direction}" + (f" {rest}" if rest else "") + "\n")
    output.write("*CAP\n")
    grounded = {}
    for node, value in network.grounded:
        grounded[node] = grounded.get(node, 0.0) + value
    index = 0
    for node, value in grounded.items():
        index += 1
        output.write(f"{index} {node} {value:.6g}\n")
    for first, second, value in network.coupled:
        index += 1
        output.write(f"{index} {first} {second} {value:.6g}\n")
    output.write("*RES\n")
    for index, (first, second, value) in enumerate(network.resistors, 1):
        output.write(f"{index} {first} {second} {value:.6g}\n")
    output.write("*END\n\n")


def join(top_net, parts):
    """One network from a top net and the block nets behind its block pins.

    Each block pin becomes an internal node of the joined net, numbered past the nodes in use.
    """
    joined = Network(top_net.name)
    pins = {pin for _, pin, _, _ in top_net.connections if pin in parts}
    base = 1 + max([int(node.rpartition(":")[2]) for node, _ in top_net.grounded
                    if node.startswith(top_net.name + ":") and node.rpartition(":")[2].isdigit()] + [0])
    inner = {pin: f"{top_net.name}:{base + index}" for index, pin in enumerate(sorted(pins))}
    for part in [top_net] + [parts[pin] for pin in sorted(pins)]:
        rename = {pin: inner[pin] for pin in pins}
        for kind, pin, direction, rest in part.connections:
            if pin not in pins:
                joined.connections.append((kind, pin, direction, rest))
        joined.grounded += [(rename.get(node, node), value) for node, value in part.grounded]
        joined.coupled += [(rename.get(first, first), rename.get(second, second), value)
                           for first, second, value in part.coupled]
        joined.resistors += [(rename.get(first, first), rename.get(second, second), value)
                             for first, second, value in part.resistors]
    for pin in pins:
        if not any(node == inner[pin] for node, _ in joined.grounded):
            joined.grounded.append((inner[pin], 0.0))
    return joined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    block = Spef(arguments.block)
    for unit in ("*C_UNIT", "*R_UNIT"):
        if unit not in top.units or unit not in block.units:
            print(f"merge: {unit} missing")
            return 1
    if not block.nets or not top.nets:
        print("merge: a SPEF without nets")
        return 1
    cap_scale = block.units["*C_UNIT"] / top.units["*C_UNIT"]
    res_scale = block.units["*R_UNIT"] / top.units["*R_UNIT"]

    # The static timer keeps only the last SPEF read into a corner, even with -path, and finds a
    # net's parasitics under its top-level net. So a net that crosses a block pin is written as one
    # network, the top's part and the block's part joined at the pin.

    # Block nets under each instance's path, those on a block pin kept apart by that pin
    inner_nets = []
    pin_nets = {}
    for path in arguments.instances:
        def rename(name, net=False, port=False, path=path):
            if ":" not in name and (port or (not net and name in block.ports)):
                return f"{path}:{name}"
            return f"{path}/{name}"
        for lines in block.nets:
            network = parse_net(lines, block, rename, cap_scale, res_scale)
            ports = [pin for kind, pin, _, _ in network.connections if kind == "*P"]
            if ports:
                for pin in ports:
                    pin_nets[pin] = network
            else:
                inner_nets.append(network)

    # Top nets, joined with the block nets behind their block pins
    joined = 0
    feedthroughs = 0
    used = set()
    with open(arguments.output, "w") as output:
        output.writelines(top.header)
        output.writelines(top.preamble)
        output.write("\n")
        for lines in top.nets:
            network = parse_net(lines, top, lambda name, net=False, port=False: name, 1.0, 1.0)
            parts = {}
            for kind, pin, _, _ in network.connections:
                if kind == "*I" and pin in pin_nets and id(pin_nets[pin]) not in used:
                    parts[pin] = pin_nets[pin]
            if not parts:
                output.writelines(lines)
                output.write("\n")
                continue
            # A block net on two pins (a bare feedthrough) joins the first top net only
            for pin, part in parts.items():
                used.add(id(part))
                feedthrough = [other for kind, other, _, _ in part.connections if kind == "*P" and other != pin]
                if feedthrough:
                    part.connections = [entry for entry in part.connections if entry[1] not in feedthrough]
                    feedthroughs += 1
            for part in parts.values():
                part.connections = [(("*I" if kind == "*P" else kind), pin, direction, rest)
                                    for kind, pin, direction, rest in part.connections]
            write_net(output, join(network, parts))
            joined += 1
        left = 0
        for network in {id(net): net for net in pin_nets.values()}.values():
            if id(network) not in used:
                network.connections = [(("*I" if kind == "*P" else kind), pin, direction, rest)
                                       for kind, pin, direction, rest in network.connections]
                write_net(output, network)
                left += 1
        for network in inner_nets:
            write_net(output, network)
    print(f"merged: {len(top.nets)} top nets, {joined} of them joined with block nets at block pins, "
          f"{left} block pin nets without a top net, {len(inner_nets)} inner block nets "
          f"over {len(arguments.instances)} instances, {feedthroughs} bare feedthroughs, into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
