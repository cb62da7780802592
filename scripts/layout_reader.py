"""LEF and DEF reading for the layout checks."""

import gzip
import re
import sys
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Layout:
    design: str = ""
    dbu: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    regions: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths, masters=None):
    """Adds every MACRO of the given LEF files to masters, with its pins."""
    masters = {} if masters is None else masters
    for path in paths:
        macro = None
        pin = None
        in_obs = False
        layer = ""
        with open_text(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Master(words[1])
                    masters[macro.name] = macro
                elif key == "SITE" and macro is None and len(words) == 2:
                    macro = Master(words[1], kind="SITE")
                    masters["SITE " + macro.name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin.name:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and in_obs:
                    in_obs = False
                elif key == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:])
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = Pin(words[1])
                    macro.pins[pin.name] = pin
                elif pin is not None and key == "DIRECTION":
                    pin.direction = words[1]
                elif pin is not None and key == "USE":
                    pin.use = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and pin is not None and not in_obs:
                    box = tuple(float(value) for value in words[-4:])
                    shape = (layer, min(box[0], box[2]), min(box[1], box[3]),
                             max(box[0], box[2]), max(box[1], box[3]))
                    if shape not in pin.shapes:
                        pin.shapes.append(shape)
    return masters


def statements(stream, first_line):
    """Yields the statements of a DEF section, each as a list of words, up to its END."""
    words = []
    for line in stream:
        stripped = line.strip()
        if not words and stripped.startswith("END ") and stripped.split()[1] == first_line:
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
        elif words and words[-1].endswith(";") and words[-1] != ";":
            words[-1] = words[-1][:-1]
            yield words
            words = []


def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "REGIONS", "BLOCKAGES")):
    layout = Layout()
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                layout.design = words[1]
            elif key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                values = [float(word) / layout.dbu for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = values[0::2], values[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                layout.rows.append(_row(words, layout.dbu))
            elif key in ("COMPONENTS", "PINS", "NETS", "REGIONS", "BLOCKAGES"):
                if key not in sections:
                    for _ in statements(stream, key):
                        pass
                    continue
                reader = {"COMPONENTS": _component, "PINS": _pin, "NETS": _net,
                          "REGIONS": _region, "BLOCKAGES": _blockage}[key]
                for statement in statements(stream, key):
                    reader(layout, statement)
    return layout


def _row(words, dbu):
    x, y = float(words[3]) / dbu, float(words[4]) / dbu
    count_x, count_y = int(words[7]), int(words[9])
    step_x = float(words[11]) / dbu
    return {"name": words[1], "site": words[2], "x": x, "y": y, "orient": words[5],
            "sites": count_x * count_y, "step": step_x}


def _component(layout, words):
    if not words or words[0] != "-":
        return
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            status = word
            x = float(words[index + 2]) / layout.dbu
            y = float(words[index + 3]) / layout.dbu
            orient = words[index + 5]
    layout.components[name] = Component(name, master, status, x, y, orient)


def _pin(layout, words):
    if not words or words[0] != "-":
        return
    pin = Pin(words[1])
    pin.net = ""
    local = []
    origin, orient = (0.0, 0.0), "N"
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin.net = words[index + 1]
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "LAYER":
            values = [float(value) / layout.dbu for value in words[index + 2:index + 10]
                      if re.fullmatch(r"-?\d+(\.\d+)?", value)]
            local.append((words[index + 1], *values[:4]))
        elif word in ("PLACED", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] == "(":
            origin = (float(words[index + 2]) / layout.dbu, float(words[index + 3]) / layout.dbu)
            orient = words[index + 5]
        index += 1
    for layer, x1, y1, x2, y2 in local:
        box = rotate_box((x1, y1, x2, y2), orient)
        pin.shapes.append((layer, box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]))
    layout.pins[pin.name] = pin


def _net(layout, words):
    if not words or words[0] != "-":
        return
    connections = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
        while index < len(words) and words[index] not in ("(", "+"):
            index += 1
    layout.nets[words[1]] = connections


def _region(layout, words):
    if not words or words[0] != "-":
        return
    values = []
    kind = ""
    for index, word in enumerate(words):
        if re.fullmatch(r"-?\d+", word):
            values.append(float(word) / layout.dbu)
        if word == "TYPE":
            kind = words[index + 1]
    boxes = [tuple(values[index:index + 4]) for index in range(0, len(values) - 3, 4)]
    layout.regions[words[1]] = {"type": kind, "boxes": boxes}


def _blockage(layout, words):
    if not words or words[0] != "-":
        return
    values = [float(word) / layout.dbu for word in words if re.fullmatch(r"-?\d+", word)]
    kind = "PLACEMENT" if words[1] == "PLACEMENT" else "LAYER"
    layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
    for index in range(0, len(values) - 3, 4):
        layout.blockages.append({"kind": kind, "layer": layer, "box": tuple(values[index:index + 4])})


def rotate_box(box, orient):
    """Turns a box about the origin as a DEF orientation does (pins, before their offset)."""
    x1, y1, x2, y2 = box
    points = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = points(x1, y1), points(x2, y2)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def placed_box(component, master):
    """Outline of a placed instance."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def placed_shape(component, master, shape):
    """A master's pin shape where the instance puts it."""
    layer, x1, y1, x2, y2 = shape
    box = rotate_box((x1, y1, x2, y2), component.orient)
    outline = rotate_box((0.0, 0.0, master.width, master.height), component.orient)
    dx, dy = component.x - outline[0], component.y - outline[1]
    return (layer, round(box[0] + dx, 4), round(box[1] + dy, 4), round(box[2] + dx, 4), round(box[3] + dy, 4))


def core_box(layout, masters):
    """Bounding box of the rows, which is the core as the placer sees it."""
    boxes = [row_box(row, masters) for row in layout.rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def row_box(row, masters):
    site = masters["SITE " + row["site"]]
    return (row["x"], row["y"], row["x"] + row["sites"] * row["step"], row["y"] + site.height)


def cell_kind(master):
    """Groups a master as macro, tap, fill (filler and decap) or cell."""
    if master.kind.startswith("BLOCK") or master.kind.startswith("RING") or master.kind.startswith("PAD"):
        return "macro"
    if master.kind == "CORE WELLTAP" or master.name.startswith("TAPCELL"):
        return "tap"
    if master.kind == "CORE SPACER" or master.name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "cell"


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def run_check(title, main):
    """Runs a check's main, so that a crash or a missing file is a failure too."""
    try:
        status = main()
    except Exception as error:
        print(f"{title}: FAIL ({type(error).__name__}: {error})")
        status = 1
    sys.exit(status)
