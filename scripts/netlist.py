"""Structural Verilog netlists as written by the layout tool, and scan chains traced through them."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []
        self._loads = None

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]

    def loads(self):
        """Net to the (instance, pin, bit) triples on it, every pin of every instance; an assign
        appears as (None, target net, 0)."""
        if self._loads is None:
            self._loads = {}
            for instance in self.instances:
                for pin, nets in instance.pins.items():
                    for index, net in enumerate(nets):
                        self._loads.setdefault(net, []).append((instance, pin, index))
            for target, source in self.assigns:
                self._loads.setdefault(source, []).append((None, target, 0))
        return self._loads


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.items[self.position]
        if expected is not None and item != expected:
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """One connection expression as a list of bit names, most significant first."""
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if item == ")":
            return []
        if "'" in item:
            self.take()
            size, value = item.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            width = int(size)
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = name_of(self.take())
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(name_of(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(name_of(item))
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            item = self.take()
            if item in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = name_of(self.take())
                    if width:
                        module.width[name] = width
                    if item != "wire":
                        module.direction[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns += list(zip(target, source))
            else:
                cell = name_of(item)
                name = name_of(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = name_of(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))
        self.take("endmodule")
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokens(Path(path).read_text()))
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


def evaluate(function, values):
    """Value of a Liberty function for VALUES (pin or state name to bool)."""
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"!\1", function)
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: str(values[match.group(0)]), text)
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    return bool(eval(text, {"__builtins__": {}}, {}))


def describe(kind, item):
    if kind == "flop":
        return f"flop {item.name}"
    if kind == "module":
        return f"{item[0].name}/{item[1]}"
    return f"port {item}"


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inversions = 0


class Tracer:
    """Follow scan chains from the scan inputs of a top module, through buffers, inverters,
    scan flops and the scan pins of its sub-modules, to its scan outputs."""

    def __init__(self, modules, cells, scan_ports):
        self.modules = modules
        self.cells = cells
        self.scan_ports = re.compile(scan_ports)
        self.memo = {}
        self.flop_inversion = {}

    def scan_flop(self, cell):
        """Inversion from SI to the output in shift, or None for a cell that is no scan flop."""
        if cell in self.flop_inversion:
            return self.flop_inversion[cell]
        info = self.cells.get(cell)
        inversion = None
        if info and info.sequential and info.sequential["kind"] == "ff" and "SI" in info.pins:
            state, inverse = info.sequential["states"]
            outputs = info.outputs()
            shifted = []
            for scan_in in (False, True):
                values = {pin: False for pin in info.inputs()}
                values.update(SE=True, SI=scan_in)
                values[state] = evaluate(info.sequential["next_state"], values)
                values[inverse] = not values[state]
                shifted.append(evaluate(info.pins[outputs[0]]["function"], values))
            if len(outputs) == 1 and shifted[0] != shifted[1]:
                inversion = int(shifted[1] is False)
        self.flop_inversion[cell] = inversion
        return inversion

    def ends(self, module, net):
        """Chain continuations on NET inside MODULE, each with the inversions on the way: scan
        inputs of flops, scan inputs of sub-modules and the module's scan outputs."""
        key = (module.name, net)
        if key in self.memo:
            return self.memo[key]
        found = []
        if module.direction.get(net.split("[")[0]) == "output" and self.scan_ports.search(net):
            found.append(("port", net, 0))
        for instance, pin, index in module.loads().get(net, []):
            if instance is None:
                found += self.ends(module, pin)
                continue
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                if self.scan_ports.search(pin) and inner.direction.get(pin) == "input":
                    found.append(("module", (instance, inner.bits(pin)[index]), 0))
                continue
            info = self.cells.get(instance.cell)
            if info is None:
                continue
            if pin == "SI" and self.scan_flop(instance.cell) is not None:
                found.append(("flop", instance, 0))
                continue
            kind = info.unary()
            if kind and pin in info.inputs():
                output = instance.pins.get(info.outputs()[0], [None])[0]
                if output:
                    added = int(kind == "inverter")
                    found += [(k, item, n + added) for k, item, n in self.ends(module, output)]
        self.memo[key] = found
        return found

    def trace(self, top, start):
        chain = Chain(start)
        stack = []
        module = self.modules[top]
        net = start
        inversions = 0
        visited = set()
        path = ""
        while True:
            ends = self.ends(module, net)
            if not ends:
                raise ChainError(f"chain from {start} stops at net {path}{net}")
            if len(ends) > 1:
                names = ", ".join(describe(kind, item) for kind, item, _ in ends)
                raise ChainError(f"chain from {start} forks at net {path}{net}: {names}")
            kind, item, added = ends[0]
            inversions += added
            if kind == "flop":
                name = path + item.name
                if name in visited:
                    raise ChainError(f"chain from {start} loops at {name}")
                visited.add(name)
                chain.flops.append(name)
                inversions += self.scan_flop(item.cell)
                net = item.pins.get(self.cells[item.cell].outputs()[0], [None])[0]
                if net is None:
                    raise ChainError(f"chain from {start} stops at {name}, whose output is open")
            elif kind == "module":
                instance, port = item
                stack.append((module, instance, path))
                path = f"{path}{instance.name}/"
                module = self.modules[instance.cell]
                net = port
            elif not stack:
                chain.end = item
                chain.inversions = inversions
                return chain
            else:
                parent, instance, path = stack.pop()
                pin = item.split("[")[0]
                index = module.bits(pin).index(item)
                nets = instance.pins.get(pin)
                if not nets:
                    raise ChainError(f"chain from {start} stops at {path}{instance.name}/{item}, which is open")
                net = nets[index]
                module = parent

    def chains(self, top):
        module = self.modules[top]
        starts = [bit for bit in module.port_bits("input") if self.scan_ports.search(bit)]
        return [self.trace(top, start) for start in starts]

    def idle_flops(self, top, path=""):
        """Scan flops under TOP that hold nothing anyone reads, as a spare does: every input but the
        clock on a constant (a tie cell's output or a literal), and the output open."""
        names = []
        module = self.modules[top]
        loads = module.loads()
        constants = set()
        for instance in module.instances:
            info = self.cells.get(instance.cell)
            if info is not None and not info.inputs() and len(info.outputs()) == 1:
                constants.update(instance.pins.get(info.outputs()[0], []))
        for instance in module.instances:
            if instance.cell in self.modules:
                names += self.idle_flops(instance.cell, f"{path}{instance.name}/")
                continue
            if self.scan_flop(instance.cell) is None:
                continue
            info = self.cells[instance.cell]
            inputs = [pin for pin in info.inputs() if pin != "CLK"]
            tied = all(net in constants or net.startswith("1'b")
                       for pin in inputs for net in instance.pins.get(pin, [None]) if net is not None)
            tied = tied and all(pin in instance.pins for pin in inputs)
            output = instance.pins.get(info.outputs()[0], [None])[0]
            read = output is not None and (len(loads.get(output, [])) > 1
                                           or module.direction.get(output.split("[")[0]) == "output")
            if tied and not read:
                names.append(path + instance.name)
        return names

    def scan_flops(self, top, path=""):
        """Every scan flop in the hierarchy under TOP, by path."""
        names = []
        for instance in self.modules[top].instances:
            if instance.cell in self.modules:
                names += self.scan_flops(instance.cell, f"{path}{instance.name}/")
            elif self.scan_flop(instance.cell) is not None:
                names.append(path + instance.name)
        return names


def cells_used(modules, top):
    """Cells of the hierarchy under TOP that are not modules of these netlists."""
    used = set()
    pending = [top]
    done = set()
    while pending:
        name = pending.pop()
        if name in done:
            continue
        done.add(name)
        for instance in modules[name].instances:
            if instance.cell in modules:
                pending.append(instance.cell)
            else:
                used.add((instance.cell, bool(instance.pins)))
    return used
