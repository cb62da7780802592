#!/usr/bin/env python3
"""Cut the fan-in cones of changed registers out of a new synthesis, against the nets of a base.

Both netlists are simulated on the same random values, keyed by register, port and macro pin
names. A net of the new netlist whose value matches a base net on every pattern, and again on
every combination of its inputs where the cone is small enough to enumerate, is taken from the
base; the gates between those nets and the changed registers' D pins form the patch.
"""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import expression, read_kit  # noqa: E402
from netlist import read_netlists  # noqa: E402

PATTERNS = 2048
EXHAUSTIVE_LIMIT = 16


def random_word(key, width):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(width)


class Design:
    """A flat netlist with every net's driver and a Python form of each gate's function."""

    def __init__(self, path, top, cells):
        self.module = read_netlists([path])[top]
        self.cells = cells
        self.driver = {}
        self.sources = {}
        self.instance = {instance.name: instance for instance in self.module.instances}
        for bit in self.module.port_bits("input"):
            self.sources[bit] = "port:" + bit
        for instance in self.module.instances:
            cell = cells.get(instance.cell)
            if cell is None or cell.sequential or cell.clock_gate:
                # Registers give their stored value, keyed by name; macros their pins
                for pin, nets in instance.pins.items():
                    direction = cell.pins.get(pin, {}).get("direction") if cell else None
                    if cell is None or direction == "output":
                        for index, net in enumerate(nets):
                            if cell is not None and pin in ("QN", "Q"):
                                self.sources[net] = ("reg:" + instance.name, pin == "Q")
                            elif cell is None and net not in self.sources:
                                self.sources[net] = f"pin:{instance.name}.{pin}[{index}]"
                continue
            for pin in cell.outputs():
                if pin in instance.pins:
                    self.driver[instance.pins[pin][0]] = (instance, cell, pin)
        for target, source in self.module.assigns:
            self.driver.setdefault(target, ("assign", source, None))
        self.functions = {}

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            text = expression(cell.pins[pin]["function"]).replace("1'b1", "(-1)").replace("1'b0", "0")
            self.functions[key] = compile(text, key[0], "eval")
        return self.functions[key]

    def source_key(self, net):
        source = self.sources[net]
        return source if isinstance(source, str) else source[0]

    def simulate(self, source_value, width):
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for net, source in self.sources.items():
            if isinstance(source, str):
                values[net] = source_value(source)
            else:
                value = source_value(source[0])
                values[net] = (~value & mask) if source[1] else value

        def value_of(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    values[current] = source_value("free:" + current)
                    stack.pop()
                    continue
                if driver[0] == "assign":
                    if driver[1] in values:
                        values[current] = values[driver[1]]
                        stack.pop()
                    else:
                        stack.append(driver[1])
                    continue
                instance, cell, pin = driver
                inputs = [instance.pins[name][0] if name in instance.pins else "1'b0" for name in cell.inputs()]
                missing = [item for item in inputs if item not in values]
                if missing:
                    stack.extend(missing)
                    continue
                env = dict(zip(cell.inputs(), (values[item] for item in inputs)))
                values[current] = eval(self.function(cell, pin), {}, env) & mask
                stack.pop()
            return values[net]

        return value_of

    def support(self, net, limit=64):
        """Source keys that NET depends on, or None past LIMIT."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.sources:
                found.add(self.source_key(current))
            elif current in self.driver:
                driver = self.driver[current]
                if driver[0] == "assign":
                    stack.append(driver[1])
                else:
                    instance, cell, _ = driver
                    stack.extend(instance.pins[name][0] for name in cell.inputs() if name in instance.pins)
            elif current not in ("1'b0", "1'b1"):
                found.add("free:" + current)
            if len(found) > limit:
                return None
        return found

    def register_d(self, name):
        instance = self.instance.get(name)
        if instance is None or "D" not in instance.pins:
            raise SystemExit(f"eco_patch: no register {name} with a D pin")
        return instance.pins["D"][0]


def exhaustive_equal(base, base_net, new, new_net, keys):
    """True if the two nets agree, or disagree, on every combination of KEYS, as 'same'/'inverted'."""
    keys = sorted(keys)
    width = 1 << len(keys)
    mask = (1 << width) - 1
    columns = {}
    for position, key in enumerate(keys):
        period = 1 << position
        word = 0
        for start in range(0, width, 2 * period):
            word |= ((1 << period) - 1) << (start + period)
        columns[key] = word

    def source_value(key):
        return columns.get(key, 0)

    base_value = base.simulate(source_value, width)(base_net)
    new_value = new.simulate(source_value, width)(new_net)
    if base_value == new_value:
        return "same"
    if base_value == (~new_value & mask):
        return "inverted"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist of the new RTL's synthesis")
    parser.add_argument("--top", default="mamey_gae")
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for Liberty functions")
    parser.add_argument("--changed", required=True, help="file naming the changed registers, one a line")
    parser.add_argument("--out", required=True, help="patch module, Verilog")
    parser.add_argument("--map", required=True, help="table of the patch's ports against base nets")
    parser.add_argument("--avoid", help="file of base nets that the patch must not connect to, one a line")
    args = parser.parse_args()

    avoid = set(Path(args.avoid).read_text().split()) if args.avoid else set()
    cells = read_kit(args.platform)
    base = Design(args.base, args.top, cells)
    new = Design(args.new, args.top, cells)
    changed = []
    forms = {}
    for line in Path(args.changed).read_text().splitlines():
        words = line.split("#")[0].strip().split("\t")
        if not words[0]:
            continue
        changed.append(words[0])
        if len(words) > 1:
            if len(words) != 3 or words[1] != "or":
                raise SystemExit(f"eco_patch: cannot read the line '{line}'")
            forms[words[0]] = words[2]

    # Base registers: a new register is one the base lacks
    base_registers = {key for key in (base.source_key(net) for net in base.sources) if key.startswith("reg:")}
    new_registers = [name for name in changed if "reg:" + name not in base_registers]

    def source_value(key):
        return random_word(key, PATTERNS)

    base_value = base.simulate(source_value, PATTERNS)
    new_value = new.simulate(source_value, PATTERNS)
    mask = (1 << PATTERNS) - 1

    # Registers outside the list must keep their next state
    unexpected = []
    for instance in new.module.instances:
        if "D" in instance.pins and instance.name in base.instance and instance.name not in changed:
            cell = cells.get(instance.cell)
            if cell is None or not cell.sequential:
                continue
            new_support = new.support(instance.pins["D"][0])
            if new_support is None or any(key.startswith(("pin:", "free:")) for key in new_support):
                continue
            if new_value(instance.pins["D"][0]) != base_value(base.register_d(instance.name)):
                unexpected.append(instance.name)
    for name in changed:
        if name not in new.instance:
            raise SystemExit(f"eco_patch: {name} is not a register of the new synthesis")

    # Signatures of every base net that a cut may take
    signature = {}
    for net in list(base.driver) + list(base.sources):
        if net.startswith("1'b") or net in avoid:
            continue
        value = base_value(net)
        if value in (0, mask):
            continue
        signature.setdefault(value, []).append(net)
        signature.setdefault(("inv", ~value & mask), []).append(net)

    ports = {}
    gates = []
    done = {}
    counter = [0]

    def port_for(kind, name):
        key = (kind, name)
        if key not in ports:
            ports[key] = f"in{len(ports)}"
        return ports[key]

    def take(net):
        """Patch expression name for a new-netlist net."""
        if net in done:
            return done[net]
        if net in ("1'b0", "1'b1"):
            return net
        if net in new.sources:
            key = new.source_key(net)
            inverted = not isinstance(new.sources[net], str) and new.sources[net][1]
            if key.startswith("reg:") and key[4:] in new_registers:
                name = port_for("new_register", key[4:])
                done[net] = f"~{name}" if inverted else name
                return done[net]
        value = new_value(net)
        match = None
        candidates = signature.get(value, []) + signature.get(("inv", value), [])
        keys = new.support(net, EXHAUSTIVE_LIMIT) if candidates else None
        if keys is not None and not any(key.startswith(("pin:", "free:")) for key in keys):
            # Nets of the same support first, the base's own register outputs before gates
            for candidate in candidates:
                base_keys = base.support(candidate, EXHAUSTIVE_LIMIT)
                if base_keys != keys:
                    continue
                verdict = exhaustive_equal(base, candidate, new, net, keys)
                if verdict:
                    match = (candidate, verdict)
                    if candidate in base.sources:
                        break
        if match:
            name = port_for("base", match[0])
            done[net] = name if match[1] == "same" else f"~{name}"
            return done[net]
        if net in new.sources:
            raise SystemExit(f"eco_patch: {net} ({new.source_key(net)}) has no equal in the base")
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: {net} has no driver")
        if driver[0] == "assign":
            done[net] = take(driver[1])
            return done[net]
        instance, cell, pin = driver
        operands = {name: take(instance.pins[name][0]) for name in cell.inputs() if name in instance.pins}
        text = expression(cell.pins[pin]["function"])
        text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"({operands[m.group(1)]})" if m.group(1) in operands else m.group(1), text)
        counter[0] += 1
        wire = f"w{counter[0]}"
        gates.append((wire, text, f"{instance.cell} {instance.name}"))
        done[net] = wire
        return wire

    atom = re.compile(r"(Q|net)\{([^}]*)\}")

    def form_value(text):
        def value(match):
            kind, name = match.group(1), match.group(2)
            if kind == "net":
                return f"({base_value(name)})"
            return f"({~random_word('reg:' + name, PATTERNS) & mask})"
        return eval(atom.sub(value, text).replace("~", "-1^"), {}, {}) & mask

    def form_patch(text):
        def name(match):
            kind, item = match.group(1), match.group(2)
            if kind == "net":
                if item in avoid:
                    raise SystemExit(f"eco_patch: {item} is a net that the patch must not connect to")
                return port_for("base", item)
            if item in new_registers:
                return f"(~{port_for('new_register', item)})"
            # Any base net that carries the register's value, or its complement
            value = ~random_word("reg:" + item, PATTERNS) & mask
            keys = {"reg:" + item}
            for candidate in signature.get(value, []) + signature.get(("inv", value), []):
                if base.support(candidate, 2) == keys:
                    same = base_value(candidate) == value
                    return port_for("base", candidate) if same else f"(~{port_for('base', candidate)})"
            raise SystemExit(f"eco_patch: no net of the base carries {item}")
        return atom.sub(name, text)

    outputs = []
    for name in changed:
        if name in forms:
            # The base's D cone stays, and only a term is ORed onto it
            old = base.register_d(name)
            if old in avoid:
                raise SystemExit(f"eco_patch: the D net of {name} is a net that the patch must not connect to")
            if new_value(new.register_d(name)) != (base_value(old) | form_value(forms[name])):
                raise SystemExit(f"eco_patch: the new next state of {name} is not its old one OR {forms[name]}")
            counter[0] += 1
            wire = f"w{counter[0]}"
            gates.append((wire, f"({port_for('base', old)}) | ({form_patch(forms[name])})", f"term ORed onto the base D of {name}"))
            outputs.append((name, wire))
        else:
            outputs.append((name, take(new.register_d(name))))

    # Complements that the base already has, so that the mapping needs fewer inverters
    complements = {}
    for (kind, net), port in list(ports.items()):
        if kind != "base":
            continue
        keys = base.support(net, EXHAUSTIVE_LIMIT)
        if keys is None:
            continue
        for candidate in signature.get(("inv", base_value(net)), []):
            if candidate != net and base.support(candidate, EXHAUSTIVE_LIMIT) == keys \
                    and exhaustive_equal(base, candidate, base, net, keys) == "inverted":
                complements[port] = port_for("base", candidate)
                break
    for index, (wire, text, origin) in enumerate(gates):
        for port, complement in complements.items():
            text = re.sub(rf"~\(\s*{port}\s*\)", complement, text)
            text = re.sub(rf"~\s*{port}\b", complement, text)
        gates[index] = (wire, text, origin)

    lines = ["// Generated by scripts/eco_patch.py; do not edit",
             "// Fan-in cones of the changed registers, cut at nets that the base already has", ""]
    inputs = [port for port in ports.values()]
    outputs_names = [f"d{index}" for index in range(len(outputs))]
    lines.append(f"module eco_patch({', '.join(inputs + outputs_names)});")
    for port in inputs:
        lines.append(f"  input {port};")
    for port in outputs_names:
        lines.append(f"  output {port};")
    for wire, text, origin in gates:
        lines.append(f"  wire {wire} = {text};  // {origin}")
    for port, (name, wire) in zip(outputs_names, outputs):
        lines.append(f"  assign {port} = {wire};  // D of {name}")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")

    table = ["port\tkind\tname"]
    for (kind, name), port in ports.items():
        table.append(f"{port}\t{kind}\t{name}")
    for port, (name, _) in zip(outputs_names, outputs):
        table.append(f"{port}\tregister_d\t{name}")
    Path(args.map).write_text("\n".join(table) + "\n")

    print(f"eco_patch: {len(changed)} changed registers ({len(new_registers)} new), {len(gates)} gates "
          f"of the new synthesis, {sum(1 for kind, _ in ports if kind == 'base')} base nets taken")
    if unexpected:
        print(f"eco_patch: FAIL, registers outside the list whose next state differs: {' '.join(sorted(unexpected)[:20])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
