# ============================================================================
# layout_files.py : DEF, LEF and flow settings readers
# ============================================================================

import glob
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

# DEF orientation: (turned by 90 degrees, mirrored about the y axis)
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        return self.kind.startswith("CORE SPACER") or self.name.startswith(("FILLER", "DECAP"))


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = ""
    layers: list = field(default_factory=list)
    x: float = None
    y: float = None


@dataclass
class Design:
    units: float = 1000.0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    blockages: list = field(default_factory=list)
    signal_layers: set = field(default_factory=set)
    supply_layers: set = field(default_factory=set)


def unescape(name):
    return name.replace("\\", "")


def _statements(text):
    """The ';'-ended statements of a DEF section, as lists of words."""
    return [statement.split() for statement in text.split(";") if statement.strip()]


def _section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return found[1] if found else None


def _points(words):
    """The numbers of every '( x y )' group, with '*' repeating the last value."""
    points, last = [], [0.0, 0.0]
    at = 0
    while at < len(words):
        if words[at] == "(":
            values = []
            for index, word in enumerate(words[at + 1:at + 3]):
                values.append(last[index] if word == "*" else float(word))
            points.append(tuple(values))
            last = values
            at += 4
        else:
            at += 1
    return points


def read_def(path, need_placement=True):
    path = Path(path)
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    design = Design()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS, so this is no DEF")
    design.units = float(units[1])
    scale = 1.0 / design.units

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise LayoutError(f"{path}: no DIEAREA")
    corners = _points(die[1].split())
    xs = [point[0] * scale for point in corners]
    ys = [point[1] * scale for point in corners]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    for found in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", text, re.M):
        count_x = int(found[6] or 1)
        count_y = int(found[7] or 1)
        step_x = float(found[8] or 0) * scale
        step_y = float(found[9] or 0) * scale
        design.rows.append((found[2], float(found[3]) * scale, float(found[4]) * scale, found[5], count_x, count_y, step_x, step_y))

    components = _section(text, "COMPONENTS")
    if components is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    for words in _statements(components):
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: unreadable component {' '.join(words[:4])}")
        component = Component(unescape(words[1]), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index >= 1 and words[index - 1] == "+":
                component.status = word
                component.x = float(words[index + 2]) * scale
                component.y = float(words[index + 3]) * scale
                component.orient = words[index + 5]
                if component.orient not in ORIENTATIONS:
                    raise LayoutError(f"{path}: {component.name} has orientation {component.orient}")
        design.components.append(component)
    if need_placement and not any(component.status for component in design.components):
        raise LayoutError(f"{path}: no component is placed")

    pins = _section(text, "PINS")
    for words in _statements(pins or ""):
        if words[0] != "-":
            continue
        pin = Pin(unescape(words[1]))
        for index, word in enumerate(words[:-1]):
            following = words[index + 1]
            if word == "NET":
                pin.net = unescape(following)
            elif word == "DIRECTION":
                pin.direction = following
            elif word == "USE":
                pin.use = following
            elif word == "LAYER":
                pin.layers.append(following)
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                pin.x = float(words[index + 2]) * scale
                pin.y = float(words[index + 3]) * scale
        design.pins.append(pin)

    blockages = _section(text, "BLOCKAGES")
    for words in _statements(blockages or ""):
        if words[:2] != ["-", "PLACEMENT"]:
            continue
        soft = "SOFT" in words or "PARTIAL" in words
        at = words.index("RECT") if "RECT" in words else None
        if at is None:
            continue
        (x1, y1), (x2, y2) = _points(words[at + 1:])[:2]
        design.blockages.append((min(x1, x2) * scale, min(y1, y2) * scale, max(x1, x2) * scale, max(y1, y2) * scale, soft))

    # Layers that carry routing, by kind of net
    for section, layers in (("NETS", design.signal_layers), ("SPECIALNETS", design.supply_layers)):
        body = _section(text, section)
        if body:
            layers.update(re.findall(r"(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW)\s+(\w+)", body))
    return design


def supply_stripes(path, layer):
    """{net: [(x1, y1, x2, y2)]} of the straight supply wires on one layer of a DEF, in um."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    body = _section(text, "SPECIALNETS")
    if not units or body is None:
        raise LayoutError(f"{path}: no UNITS or no SPECIALNETS, so no supply wires")
    scale = 1.0 / float(units[1])
    stripes = {}
    for words in _statements(body):
        if words[0] != "-":
            continue
        net = unescape(words[1])
        pieces = " ".join(words).replace("+ ROUTED", " NEW").replace("+ FIXED", " NEW").replace("+ COVER", " NEW").split(" NEW ")[1:]
        for piece in pieces:
            parts = piece.split()
            if len(parts) < 2 or parts[0] != layer:
                continue
            points = _points(parts)
            if len(points) < 2:
                continue
            half = float(parts[1]) * scale / 2
            (x1, y1), (x2, y2) = [(x * scale, y * scale) for x, y in points[:2]]
            if x1 == x2:
                stripes.setdefault(net, []).append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                stripes.setdefault(net, []).append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return stripes


def read_lefs(paths):
    """{name: Master} and {site: (width, height)} from the LEF files."""
    masters, sites = {}, {}
    if not paths:
        raise LayoutError("no LEF file given")
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise LayoutError(f"{path}: {error.strerror}") from None
        site = master = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif key == "MACRO" and len(words) == 2:
                master = Master(words[1])
            elif key == "END" and len(words) == 2:
                if master and pin and words[1] == pin[0]:
                    master.pins[pin[0]] = (pin[1], pin[2])
                    pin = None
                elif master and not pin and words[1] == master.name:
                    if not master.width:
                        raise LayoutError(f"{path}: macro {master.name} has no SIZE")
                    masters[master.name] = master
                    master = None
                elif words[1] == site:
                    site = None
            elif key == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if master:
                    master.width, master.height = size
                elif site:
                    sites[site] = size
            elif master and key == "CLASS" and not pin:
                master.kind = " ".join(words[1:])
            elif master and key == "PIN" and len(words) == 2:
                pin = [words[1], "SIGNAL", []]
            elif pin and key == "USE" and len(words) >= 2:
                pin[1] = words[1]
            elif pin and key == "RECT":
                numbers = [word for word in words[1:] if word not in ("MASK",)]
                pin[2].append(tuple(float(word) for word in numbers[-4:]))
    if not masters:
        raise LayoutError("the LEF files hold no macro")
    return masters, sites


def platform_lefs(folder=None):
    folder = folder or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    technology = [path for path in paths if "tech" in os.path.basename(path)]
    return technology + [path for path in paths if path not in technology]


def placed_box(component, master):
    """(x1, y1, x2, y2) of a placed component, in um."""
    turned = component.orient in ("E", "W", "FE", "FW")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return (component.x, component.y, component.x + width, component.y + height)


def transform(component, master, x, y):
    """A point of the master's own frame, placed as the component is."""
    width, height = master.width, master.height
    local = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[component.orient]
    return component.x + local[0], component.y + local[1]


def read_settings(path):
    """Plain assignments of a make file, as {name: value}; later ones win."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    settings = {}
    for line in text.replace("\\\n", " ").splitlines():
        found = re.match(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*(?::|\?|\+)?=\s*(.*?)\s*$", line)
        if found and not line.lstrip().startswith("#"):
            settings[found[1]] = found[2]
    if not settings:
        raise LayoutError(f"{path}: no settings")
    return settings
