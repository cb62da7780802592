#!/usr/bin/env python3
"""Place a mapped ECO patch onto free spare cells of the base and write the ECO's description.

Each gate of the patch takes a free spare of its own type, near the pins it connects; each new
register takes a spare flip-flop, the clock and scan enable of the nearest scan flip-flop of its
clock, and a place in the chain just ahead of that flip-flop.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_netlists  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"


def def_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new", required=True, help="the new synthesis, for the new registers' clocks")
    parser.add_argument("--patch", required=True, help="the patch mapped onto the spares' cell types")
    parser.add_argument("--map", required=True, help="the patch's ports against base nets")
    parser.add_argument("--prefix", required=True, help="prefix of the new nets' names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="mamey_gae")
    parser.add_argument("--avoid", help="file of base nets that the ECO must not connect to, one a line")
    args = parser.parse_args()

    avoid = set(Path(args.avoid).read_text().split()) if args.avoid else set()
    base = read_netlists([args.base_netlist])[args.top]
    new = read_netlists([args.new])[args.top]
    patch = read_netlists([args.patch])["eco_patch"]
    places = def_places(args.base_def)
    instances = {instance.name: instance for instance in base.instances}

    # Free spares: inputs only on the group's tie nets
    ties = {}
    for instance in base.instances:
        if instance.cell.startswith("TIE") and instance.name.startswith("spare_"):
            for nets in instance.pins.values():
                ties[nets[0]] = instance.name
    free = {}
    for instance in base.instances:
        if not instance.name.startswith("spare_") or instance.cell.startswith("TIE"):
            continue
        inputs = [nets[0] for pin, nets in instance.pins.items() if pin not in OUTPUT_PINS and pin != "CLK"]
        outputs = [nets[0] for pin, nets in instance.pins.items() if pin in OUTPUT_PINS and nets[0]]
        if all(net in ties for net in inputs) and not any(net in ties for net in outputs):
            free.setdefault(instance.cell, []).append(instance.name)

    # Where each base net sits: its driver, else its first load
    driver_place = {}
    for instance in base.instances:
        for pin, nets in instance.pins.items():
            if pin in OUTPUT_PINS and instance.name in places:
                for net in nets:
                    driver_place[net] = places[instance.name]

    ports = {}
    for line in Path(args.map).read_text().splitlines()[1:]:
        port, kind, name = line.split("\t")
        ports[port] = (kind, name)

    # The patch's nets: a base net, a new register's output, or a wire of its own
    def patch_net(net):
        if net in ports:
            kind, name = ports[net]
            if kind == "base":
                return ("base", name)
            if kind == "new_register":
                return ("register", name)
            return ("d", name)
        return ("wire", net)

    gates = []
    for instance in patch.instances:
        pins = {pin: patch_net(nets[0]) for pin, nets in instance.pins.items()}
        gates.append((instance, pins))
    for target, source in patch.assigns:
        raise SystemExit(f"eco_assign: the mapped patch has an assign ({target} = {source}); map it with a buffer")

    registers = sorted({name for kind, name in ports.values() if kind == "new_register"})
    register_d = {name: port for port, (kind, name) in ports.items() if kind == "register_d"}

    # Clock of each new register in the new synthesis
    clock_of = {}
    for instance in new.instances:
        if instance.name in registers:
            clock_of[instance.name] = instance.pins["CLK"][0]

    # Scan flip-flops of the base by clock port, through the tree's leaf names
    chain = {}
    for instance in base.instances:
        if instance.cell.startswith("SDF") and "SI" in instance.pins and instance.name in places \
                and not instance.name.startswith("spare_"):
            clock = instance.pins["CLK"][0]
            for port in ("core_clk", "cfg_clk"):
                if clock.endswith(port):
                    chain.setdefault(port, []).append(instance.name)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Positions: fixed for base nets and changed registers, iterated for the patch
    position = {}
    for port, (kind, name) in ports.items():
        if kind == "base" and name in driver_place:
            position[("base", name)] = driver_place[name]
        if kind == "register_d" and name in places:
            position[("d", name)] = places[name]

    def centre(points):
        points = [point for point in points if point is not None]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Each gate and new register is pulled to the middle of what it connects, first freely and then
    # onto the nearest free spare of its type, a few rounds each
    objects = [("gate", index) for index in range(len(gates))] + [("register", name) for name in registers]
    members = {}
    for index, (instance, pins) in enumerate(gates):
        for net in pins.values():
            members.setdefault(net, []).append(("gate", index))
    for name in registers:
        members.setdefault(("register", name), []).append(("register", name))
        members.setdefault(("d", name), []).append(("register", name))

    def nets_of(item):
        if item[0] == "gate":
            return list(gates[item[1]][1].values())
        return [("register", item[1]), ("d", item[1])]

    fixed = [point for point in position.values()]
    middle = centre(fixed) or (0.0, 0.0)
    place_of = {item: middle for item in objects}

    def pull(item):
        points = []
        for net in nets_of(item):
            if net in position:
                points.append(position[net])
            points += [place_of[other] for other in members.get(net, []) if other != item]
        return centre(points) or place_of[item]

    for _ in range(200):
        for item in objects:
            place_of[item] = pull(item)

    assignment = {}
    register_spare = {}
    for _ in range(6):
        used = set()
        for name in registers:
            target = pull(("register", name))
            # Only spare flip-flops that the clock tree already reaches from the register's clock
            choices = [spare for spare in free[SPARE_FLOP] if spare not in used
                       and instances[spare].pins["CLK"][0].endswith(clock_of[name])]
            if not choices:
                raise SystemExit(f"eco_assign: no free spare flip-flop on the {clock_of[name]} tree for {name}")
            spare = min(choices, key=lambda spare: distance(places[spare], target))
            used.add(spare)
            register_spare[name] = spare
            place_of[("register", name)] = places[spare]
        for index, (instance, pins) in enumerate(gates):
            target = pull(("gate", index))
            choices = [spare for spare in free.get(instance.cell, []) if spare not in used]
            if not choices:
                raise SystemExit(f"eco_assign: no free spare {instance.cell} left")
            spare = min(choices, key=lambda spare: distance(places[spare], target))
            used.add(spare)
            assignment[index] = spare
            place_of[("gate", index)] = places[spare]

    # Description
    lines = ["# Generated by scripts/eco_assign.py; do not edit"]
    net_name = {}

    def name_of(net):
        if net[0] == "base":
            return net[1]
        if net[0] == "register":
            return f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', net[1]).strip('_')}_qn"
        if net[0] == "d":
            return f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', net[1]).strip('_')}_d"
        return f"{args.prefix}_{net[1]}"

    new_nets = []
    for instance, pins in gates:
        for net in pins.values():
            if net[0] != "base" and name_of(net) not in new_nets:
                new_nets.append(name_of(net))
    for name in registers:
        for net in (("register", name), ("d", name)):
            if name_of(net) not in new_nets:
                new_nets.append(name_of(net))
    for name in register_d:
        if name not in registers and name_of(("d", name)) not in new_nets:
            new_nets.append(name_of(("d", name)))

    lines.append("# Gates")
    for index, (instance, pins) in enumerate(gates):
        spare = assignment[index]
        lines.append(f"take\t{spare}\t# {instance.cell} {instance.name}")
    lines.append("# Registers")
    for name in registers:
        lines.append(f"take\t{register_spare[name]}\t# {name}")
    lines.append("# New nets")
    for name in new_nets:
        lines.append(f"net\t{name}")
    lines.append("# Gate pins")
    for index, (instance, pins) in enumerate(gates):
        spare = assignment[index]
        for pin, net in sorted(pins.items()):
            lines.append(f"connect\t{spare}\t{pin}\t{name_of(net)}")
    lines.append("# Changed registers of the base take their new D")
    for name, port in sorted(register_d.items()):
        if name in registers:
            continue
        lines.append(f"connect\t{name}\tD\t{name_of(('d', name))}")
    lines.append("# New registers: D, output, the scan enable of the nearest scan flip-flop on their clock leaf,")
    lines.append("# and a place in the chain just ahead of it")
    for name in registers:
        spare = register_spare[name]
        clock = clock_of.get(name)
        if clock not in chain:
            raise SystemExit(f"eco_assign: no scan flip-flops on {clock} for {name}")
        # The spare keeps its clock leaf, and the chain is opened at the nearest scan flip-flop on it
        leaf = instances[spare].pins["CLK"][0]
        usable = [other for other in chain[clock]
                  if not any(instances[other].pins[pin][0] in avoid for pin in ("SE", "SI"))]
        same_leaf = [other for other in usable if instances[other].pins["CLK"][0] == leaf]
        neighbour = min(same_leaf or usable, key=lambda other: distance(places[other], places[spare]))
        pins = instances[neighbour].pins
        lines.append(f"connect\t{spare}\tD\t{name_of(('d', name))}")
        lines.append(f"connect\t{spare}\tQN\t{name_of(('register', name))}")
        lines.append(f"connect\t{spare}\tSE\t{pins['SE'][0]}")
        lines.append(f"connect\t{spare}\tSI\t{pins['SI'][0]}")
        lines.append(f"connect\t{neighbour}\tSI\t{name_of(('register', name))}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # Reach: the farthest load that each taken spare drives, from cell origin to cell origin
    def loads_of(net, driver):
        points = []
        for index, (instance, pins) in enumerate(gates):
            for pin, other in pins.items():
                if other == net and pin not in OUTPUT_PINS and ("gate", index) != driver:
                    points.append(places[assignment[index]])
        if net[0] == "d":
            points.append(places[register_spare[net[1]]] if net[1] in register_spare else places.get(net[1]))
        return [point for point in points if point]

    report = []
    for index, (instance, pins) in enumerate(gates):
        spare = assignment[index]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        loads = [point for net in outputs for point in loads_of(net, ("gate", index))]
        reach = max((distance(places[spare], point) for point in loads), default=0.0)
        report.append(f"{spare}\t{instance.cell}\t{places[spare][0]:.1f}\t{places[spare][1]:.1f}\t{reach:.1f}\t{len(loads)}")
    for name in registers:
        spare = register_spare[name]
        loads = loads_of(("register", name), None)
        reach = max((distance(places[spare], point) for point in loads), default=0.0)
        report.append(f"{spare}\t{SPARE_FLOP}\t{places[spare][0]:.1f}\t{places[spare][1]:.1f}\t{reach:.1f}\t"
                      f"{len(loads)}\t{name}")
    print("spare\tcell\tx_um\ty_um\treach_um\tloads\tregister")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
