# =============================================================================
# layout_files.py : LEF and DEF readers for the layout checks
# =============================================================================

import gzip
import re
from dataclasses import dataclass, field

from figures import CheckError

TOKEN = re.compile(r'"[^"]*"|\S+')


class LayoutError(CheckError):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None


def statements(lines, path):
    """Yield (line number, tokens) for each statement ending in ';'.

    DEF closes a section with "END NAME", which has no ';'.
    """
    tokens = []
    start = None
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for token in TOKEN.findall(line):
            if start is None:
                start = number
            if tokens == ["END"]:
                yield start, ["END", token]
                tokens = []
                start = None
            elif token.endswith(";") and not token.startswith('"'):
                if token != ";":
                    tokens.append(token[:-1])
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(token)
    if tokens:
        raise LayoutError(f"{path}:{start}: statement without ';' at the end of the file")


def plain_name(name):
    """Instance name without DEF escapes, as the netlist and odb give it."""
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)


@dataclass
class Library:
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)

    def master(self, name):
        if name not in self.masters:
            raise LayoutError(f"no LEF defines the master {name}")
        return self.masters[name]


def read_lef(paths):
    library = Library()
    for path in paths:
        with open_text(path) as lines:
            read_lef_file(path, lines, library)
    return library


def read_lef_file(path, lines, library):
    # MACRO and SITE blocks end with "END <name>", which has no ';'.
    block = None
    name = None
    kind = ""
    size = None
    pins = {}
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if block is None:
            if words[0] == "PROPERTYDEFINITIONS":
                block, name = "PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS"
            elif words[0] in ("MACRO", "SITE") and len(words) >= 2:
                block, name, kind, size, pins, pin = words[0], words[1], "", None, {}, None
            continue
        if block == "PROPERTYDEFINITIONS":
            if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                block = None
            continue
        # Pin directions and uses, as [direction, use]
        if pin is not None:
            if words[0] == "DIRECTION" and len(words) >= 2:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and len(words) >= 2:
                pins[pin][1] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            continue
        if words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            pins[pin] = ["", "SIGNAL"]
            continue
        if words[0] == "CLASS":
            kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'") from None
        elif words[0] == "END" and len(words) >= 2 and words[1] == name:
            if size is None:
                raise LayoutError(f"{path}:{number}: {block} {name} has no SIZE")
            if block == "MACRO":
                library.masters[name] = Master(name, kind, size[0], size[1],
                                               {key: tuple(value) for key, value in pins.items()})
            else:
                library.sites[name] = size
            block = None
    if block is not None:
        raise LayoutError(f"{path}: {block} {name} has no END")


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Row:
    site: str
    x: float
    y: float
    columns: int
    rows: int
    step_x: float
    step_y: float


@dataclass
class Net:
    name: str
    use: str
    pins: list


@dataclass
class Design:
    name: str = ""
    units: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    nets: list = field(default_factory=list)

    def core(self, library):
        """Bounding box of the rows, as the placer takes the core."""
        if not self.rows:
            raise LayoutError(f"design {self.name} has no rows")
        boxes = []
        for row in self.rows:
            if row.site not in library.sites:
                raise LayoutError(f"no LEF defines the site {row.site}")
            width, height = library.sites[row.site]
            span_x = (row.columns - 1) * row.step_x + width
            span_y = (row.rows - 1) * row.step_y + height
            boxes.append((row.x, row.y, row.x + span_x, row.y + span_y))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_def(path, nets=False):
    """Header, rows and components, and with nets the signal nets. The file
    is read no further."""
    design = Design()
    with open_text(path) as lines:
        section = None
        for number, tokens in statements(lines, path):
            if not tokens:
                continue
            try:
                if section == "COMPONENTS":
                    if tokens[0] == "END":
                        if not nets:
                            break
                        section = "DONE"
                        continue
                    design.components.append(component(tokens, design.units))
                elif section == "NETS":
                    if tokens[0] == "END":
                        break
                    design.nets.append(signal_net(tokens))
                elif section == "DONE" and tokens[0] == "NETS":
                    section = "NETS"
                elif tokens[0] == "DESIGN" and not design.name:
                    design.name = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.units = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    design.die = die_box(tokens, design.units)
                elif tokens[0] == "ROW":
                    design.rows.append(row(tokens, design.units))
                elif tokens[0] == "COMPONENTS":
                    section = "COMPONENTS"
            except (IndexError, ValueError, ZeroDivisionError):
                raise LayoutError(f"{path}:{number}: cannot read '{' '.join(tokens)[:120]}'") from None
    if not design.units:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    if section is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if nets and section != "NETS":
        raise LayoutError(f"{path}: no NETS section")
    return design


def signal_net(tokens):
    # - name ( inst pin ) ( PIN port ) ... [+ USE kind] [+ ROUTED ...]
    if tokens[0] != "-":
        raise ValueError
    pins = []
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        if tokens[at + 3] != ")":
            raise ValueError
        pins.append((tokens[at + 1], tokens[at + 2]))
        at += 4
    use = "SIGNAL"
    for index, token in enumerate(tokens[at:-1], at):
        if token == "USE" and tokens[index - 1] == "+":
            use = tokens[index + 1]
    return Net(tokens[1], use, pins)


def die_box(tokens, units):
    values = [int(token) / units for token in tokens[1:] if token not in ("(", ")")]
    xs, ys = values[0::2], values[1::2]
    if len(xs) < 2 or len(xs) != len(ys):
        raise ValueError
    return (min(xs), min(ys), max(xs), max(ys))


def row(tokens, units):
    # ROW name site x y orient [DO columns BY rows [STEP sx sy]]
    site = tokens[2]
    x, y = int(tokens[3]) / units, int(tokens[4]) / units
    columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
    if "DO" in tokens:
        at = tokens.index("DO")
        columns, rows = int(tokens[at + 1]), int(tokens[at + 3])
    if "STEP" in tokens:
        at = tokens.index("STEP")
        step_x, step_y = int(tokens[at + 1]) / units, int(tokens[at + 2]) / units
    return Row(site, x, y, columns, rows, step_x, step_y)


def component(tokens, units):
    # - name master [+ PLACED|FIXED|COVER ( x y ) orient] [+ other ...]
    if tokens[0] != "-":
        raise ValueError
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
    for at, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[at - 1] == "+":
            if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                raise ValueError
            status = token
            x, y = int(tokens[at + 2]) / units, int(tokens[at + 3]) / units
            orient = tokens[at + 5]
    return Component(name, master, status, x, y, orient)


def footprint(component, master):
    """Placed box of an instance, whose lower left corner DEF gives."""
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    elif component.orient in ("E", "W", "FE", "FW"):
        width, height = master.height, master.width
    else:
        raise LayoutError(f"instance {component.name} has the orientation {component.orient}")
    return (component.x, component.y, component.x + width, component.y + height)
