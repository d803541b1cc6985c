import re
from dataclasses import dataclass, field
from pathlib import Path

PLATFORM_LEF_DIR = Path("/opt/orfs/flow/platforms/asap7/lef")
TECH_LEF = PLATFORM_LEF_DIR / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM_LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [PLATFORM_LEF_DIR / "fakeregfile_64x64.lef", PLATFORM_LEF_DIR / "fakeregfile_128x64.lef"]
SCALE = 1000  # nanometres, the database unit of the platform and of every DEF here


class LayoutError(Exception):
    pass


def nanometres(values):
    return tuple(round(float(value) * SCALE) for value in values)


def microns(rect):
    return " ".join(f"{value / SCALE:g}" for value in rect)


def normal(rect):
    x1, y1, x2, y2 = rect
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def overlaps(rect, box):
    """True where the two rectangles share area; touching edges do not count."""
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


# ORIENTATIONS
# DEF names, the point transform about the origin, and whether width and height swap.
POINT_TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ODB_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def turn(rect, orient):
    if orient not in POINT_TURNS:
        raise LayoutError(f"orientation {orient}")
    x1, y1 = POINT_TURNS[orient](rect[0], rect[1])
    x2, y2 = POINT_TURNS[orient](rect[2], rect[3])
    return normal((x1, y1, x2, y2))


def place_in(rect, width, height, orient, origin):
    """A rectangle of a master of the given size, in the coordinates of a parent that places the master
    with its lower left corner at origin, the DEF way."""
    turned = turn(rect, orient)
    outline = turn((0, 0, width, height), orient)
    dx = origin[0] - outline[0]
    dy = origin[1] - outline[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


def footprint(size, orient):
    if orient in ("N", "S", "FN", "FS"):
        return size
    if orient in POINT_TURNS:
        return (size[1], size[0])
    raise LayoutError(f"orientation {orient}")


# LEF
@dataclass
class Pin:
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, rect)


@dataclass
class Macro:
    name: str
    size: tuple = None
    kind: str = ""
    pins: dict = field(default_factory=dict)
    obs: dict = field(default_factory=dict)  # layer: [rect]
    order: list = field(default_factory=list)  # pin names as written


def lef_words(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def read_lef(paths, names=None, shapes=True):
    """MACROs of the LEF files by name. With shapes, PIN and OBS rectangles are kept, and anything
    on a pin or obstruction that is not a plain RECT on a layer fails."""
    macros = {}
    for path in paths:
        words = lef_words(path)
        index = 0
        while index < len(words):
            if words[index] != "MACRO":
                index += 1
                continue
            name = words[index + 1]
            index, macro = read_macro_words(words, index + 2, name, shapes and (names is None or name in names))
            if names is None or name in names:
                macros[name] = macro
    if names is not None:
        missing = sorted(set(names) - set(macros))
        if missing:
            raise LayoutError(f"no MACRO {', '.join(missing[:5])} in {', '.join(str(path) for path in paths)}")
    return macros


def read_macro_words(words, index, name, shapes):
    macro = Macro(name)
    section = None
    pin = None
    layer = None
    while index < len(words):
        word = words[index]
        if word == "END" and words[index + 1] == name:
            if macro.size is None:
                raise LayoutError(f"MACRO {name} has no SIZE")
            return index + 2, macro
        if section is None:
            if word == "SIZE":
                macro.size = nanometres((words[index + 1], words[index + 3]))
                index += 5
            elif word == "CLASS":
                end = words.index(";", index)
                macro.kind = " ".join(words[index + 1:end])
                index = end + 1
            elif word == "PIN":
                pin = Pin()
                macro.pins[words[index + 1]] = pin
                macro.order.append(words[index + 1])
                section, layer = ("PIN", words[index + 1]), None
                index += 2
            elif word == "OBS":
                section, layer = ("OBS", None), None
                index += 1
            else:
                index += 1
            continue
        kind, pin_name = section
        if word == "END" and (kind == "OBS" or words[index + 1] == pin_name):
            section = None
            index += 1 if kind == "OBS" else 2
        elif word == "END":
            index += 1  # end of a PORT
        elif word == "DIRECTION" and kind == "PIN":
            pin.direction = words[index + 1]
            index += 3
        elif word == "USE" and kind == "PIN":
            pin.use = words[index + 1]
            index += 3
        elif word == "LAYER":
            layer = words[index + 1]
            index = words.index(";", index) + 1
        elif word == "RECT":
            index += 1
            if words[index] == "MASK":
                index += 2
            if layer is None:
                raise LayoutError(f"RECT without a layer in {kind} of {name}")
            if shapes:
                rect = normal(nanometres(words[index:index + 4]))
                if kind == "PIN":
                    pin.shapes.append((layer, rect))
                else:
                    macro.obs.setdefault(layer, []).append(rect)
            index += 5
        elif word in ("POLYGON", "VIA", "ITERATE") and shapes:
            raise LayoutError(f"{word} in {kind} of {name} on {layer}: not read")
        else:
            index += 1
    raise LayoutError(f"MACRO {name} has no END")


@dataclass
class Tech:
    widths: dict  # routing layer: default width
    vias: dict  # via name: [(layer, rect)]
    sites: dict  # site name: (width, height)


def read_tech(paths):
    widths, vias, sites = {}, {}, {}
    for path in paths:
        words = lef_words(path)
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "TYPE":
                name, kind = words[index + 1], words[index + 3]
                end = words.index("END", index)
                while words[end + 1] != name:
                    end = words.index("END", end + 1)
                if kind == "ROUTING":
                    body = words[index:end]
                    for position, token in enumerate(body):
                        if token == "WIDTH" and body[position + 2] == ";":
                            widths[name] = round(float(body[position + 1]) * SCALE)
                            break
                index = end + 2
            elif word == "VIA" and words[index - 1] != "END":
                name = words[index + 1]
                end = words.index("END", index)
                while words[end + 1] != name:
                    end = words.index("END", end + 1)
                body = words[index + 2:end]
                shapes, layer, position = [], None, 0
                while position < len(body):
                    if body[position] == "LAYER":
                        layer = body[position + 1]
                        position += 3
                    elif body[position] == "RECT":
                        shapes.append((layer, normal(nanometres(body[position + 1:position + 5]))))
                        position += 6
                    elif body[position] in ("POLYGON", "VIARULE"):
                        shapes = None
                        break
                    else:
                        position += 1
                if shapes is not None:
                    vias[name] = shapes
                index = end + 2
            elif word == "SITE" and words[index - 1] != "END" and words[index + 2] != ";":
                name = words[index + 1]
                position = words.index("SIZE", index)
                sites[name] = nanometres((words[position + 1], words[position + 3]))
                index = position + 4
            else:
                index += 1
    return Tech(widths, vias, sites)


# DEF
@dataclass
class Component:
    name: str
    master: str
    status: str
    location: tuple
    orient: str


@dataclass
class DefPin:
    name: str
    net: str
    direction: str
    use: str
    special: bool
    shapes: list  # (layer, rect) in the design's coordinates


@dataclass
class Layout:
    path: Path
    design: str = ""
    units: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)  # (name, site, x, y, orient, count_x, count_y, step_x, step_y)
    components: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    vias: dict = field(default_factory=dict)
    rules: dict = field(default_factory=dict)  # nondefault rule: {layer: width}
    blockages: list = field(default_factory=list)


SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "SCANCHAINS", "TRACKS", "GCELLGRID"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS"}


def def_statements(path):
    """(section, tokens) for every statement of a DEF file, up to and without its semicolon."""
    section = None
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[:2] == ["END", "DESIGN"]:
                break
            if not tokens and words[0] == "END" and len(words) > 1 and section == words[1]:
                section = None
                continue
            if not tokens and section is None and words[0] in READ_SECTIONS | SKIPPED_SECTIONS and \
                    words[0] not in ("TRACKS", "GCELLGRID"):
                section = words[0]
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        raise LayoutError(f"{path}: statement without its semicolon at the end: {' '.join(tokens[:8])}")
    if section is not None:
        raise LayoutError(f"{path}: section {section} has no END")


def point(tokens, index, previous=None):
    """( x y [ext] ) at tokens[index]; '*' repeats the previous coordinate. Returns x, y, ext, next index."""
    if tokens[index] != "(":
        raise LayoutError(f"expected a point at '{' '.join(tokens[index:index + 6])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise LayoutError(f"point ( {' '.join(values)} )")
    coordinates = []
    for position, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise LayoutError("'*' in a first point")
            coordinates.append(previous[position])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return coordinates[0], coordinates[1], extension, end + 1


def via_shapes(layout, tech, name, x, y, orient="N"):
    shapes = layout.vias.get(name)
    if shapes is None:
        shapes = tech.vias.get(name)
    if shapes is None:
        raise LayoutError(f"via {name} is defined neither in the DEF nor in the technology LEF")
    result = []
    for layer, rect in shapes:
        turned = turn(rect, orient)
        result.append((layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)))
    return result


def read_def_via(tokens):
    name = tokens[1]
    words = tokens[2:]
    if "VIARULE" in words:
        values = {}
        index = 0
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                values[key] = words[index + 2:end]
                index = end
            else:
                raise LayoutError(f"via {name}: '{words[index]}'")
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        bottom, cut, top = values["LAYERS"]
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        enclosure = [int(value) for value in values["ENCLOSURE"]]
        rows, columns = (int(value) for value in values.get("ROWCOL", ("1", "1")))
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ("0", "0")))
        offset = [int(value) for value in values.get("OFFSET", ("0", "0", "0", "0"))]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        cuts = (-width // 2, -height // 2, width - width // 2, height - height // 2)
        shapes = [(cut, cuts)]
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            shapes.append((layer, (cuts[0] - ex + ox, cuts[1] - ey + oy, cuts[2] + ex + ox, cuts[3] + ey + oy)))
        return name, [(layer, (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y))
                      for layer, rect in shapes]
    shapes = []
    index = 0
    while index < len(words):
        if words[index:index + 2] == ["+", "RECT"]:
            layer = words[index + 2]
            position = index + 3
            if words[position] == "+" and words[position + 1] == "MASK":
                position += 3
            x1, y1, _, position = point(words, position)
            x2, y2, _, position = point(words, position)
            shapes.append((layer, normal((x1, y1, x2, y2))))
            index = position
        else:
            raise LayoutError(f"via {name}: '{' '.join(words[index:index + 4])}' is not read")
    return name, shapes


def read_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise LayoutError(f"component statement '{' '.join(tokens[:6])}'")
    status, location, orient = "UNPLACED", None, None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            x, y, _, after = point(tokens, index + 1)
            status, location, orient = word, (x, y), tokens[after]
            if orient not in POINT_TURNS:
                raise LayoutError(f"component {tokens[1]}: orientation {orient}")
    return Component(tokens[1], tokens[2], status, location, orient)


def read_pin(tokens):
    name = tokens[1]
    net, direction, use, special = "", "", "SIGNAL", False
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise LayoutError(f"pin {name}: '{' '.join(tokens[index:index + 4])}' is not read")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            net = tokens[index]
            index += 1
        elif key == "SPECIAL":
            special = True
        elif key == "DIRECTION":
            direction = tokens[index]
            index += 1
        elif key == "USE":
            use = tokens[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, _, index = point(tokens, index)
            x2, y2, _, index = point(tokens, index)
            port["shapes"].append((layer, normal((x1, y1, x2, y2))))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            x, y, _, index = point(tokens, index)
            port["place"] = (x, y, tokens[index])
            index += 1
        elif key == "UNPLACED":
            pass
        else:
            raise LayoutError(f"pin {name}: '+ {key}' is not read")
    shapes = []
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise LayoutError(f"pin {name} has a shape but no placement")
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        for layer, rect in port["shapes"]:
            turned = turn(rect, orient)
            shapes.append((layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)))
    return DefPin(name, net, direction, use, special, shapes)


def read_def(path, wiring=None, tech=None):
    """The DEF's header, rows, vias, components, pins and blockages. With wiring, a function that takes
    (section, net, layer, rect), every wire, via and fill shape of SPECIALNETS, NETS and FILLS is passed to
    it, which needs the technology (read_tech) for wire widths and its vias."""
    layout = Layout(Path(path))
    sections_seen = set()
    for section, tokens in def_statements(path):
        if not tokens:
            continue
        sections_seen.add(section)
        if section is None:
            keyword = tokens[0]
            if keyword == "DESIGN":
                layout.design = tokens[1]
            elif keyword == "UNITS":
                layout.units = int(tokens[3])
            elif keyword == "DIEAREA":
                corners = []
                index = 1
                while index < len(tokens):
                    x, y, _, index = point(tokens, index, corners[-1] if corners else None)
                    corners.append((x, y))
                if len(corners) != 2:
                    raise LayoutError(f"{path}: DIEAREA is not a rectangle")
                layout.die = normal((*corners[0], *corners[1]))
            elif keyword == "ROW":
                count_x = count_y = 1
                step_x = step_y = 0
                if "DO" in tokens:
                    at = tokens.index("DO")
                    count_x, count_y = int(tokens[at + 1]), int(tokens[at + 3])
                    if "STEP" in tokens:
                        at = tokens.index("STEP")
                        step_x, step_y = int(tokens[at + 1]), int(tokens[at + 2])
                layout.rows.append((tokens[1], tokens[2], int(tokens[3]), int(tokens[4]), tokens[5],
                                    count_x, count_y, step_x, step_y))
            elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "HISTORY",
                             "TECHNOLOGY"):
                pass
            else:
                raise LayoutError(f"{path}: statement {keyword} is not read")
        elif section == "VIAS":
            name, shapes = read_def_via(tokens)
            layout.vias[name] = shapes
        elif section == "NONDEFAULTRULES":
            rule = {}
            for index, word in enumerate(tokens):
                if word == "LAYER" and tokens[index + 2] == "WIDTH":
                    rule[tokens[index + 1]] = int(tokens[index + 3])
            layout.rules[tokens[1]] = rule
        elif section == "COMPONENTS":
            layout.components.append(read_component(tokens))
        elif section == "PINS":
            layout.pins.append(read_pin(tokens))
        elif section == "BLOCKAGES":
            layout.blockages.append(tokens)
        elif section in ("SPECIALNETS", "NETS"):
            if wiring is not None:
                read_net(layout, tech, section, tokens, wiring)
        elif section == "FILLS":
            if wiring is not None:
                read_fill(tokens, wiring)
        elif section in SKIPPED_SECTIONS:
            pass
        else:
            raise LayoutError(f"{path}: section {section} is not read")
    for part in ("die", "units"):
        if not getattr(layout, part):
            raise LayoutError(f"{path}: no {part.upper()}")
    if layout.units != SCALE:
        raise LayoutError(f"{path}: UNITS DISTANCE MICRONS {layout.units}, expected {SCALE}")
    if wiring is not None and not {"NETS", "SPECIALNETS"} <= sections_seen:
        raise LayoutError(f"{path}: no NETS or no SPECIALNETS section")
    return layout


def read_fill(tokens, wiring):
    if tokens[:2] != ["-", "LAYER"]:
        raise LayoutError(f"fill '{' '.join(tokens[:4])}' is not read")
    layer = tokens[2]
    index = 3
    while index < len(tokens):
        if tokens[index] == "+":
            index += 3 if tokens[index + 1] == "MASK" else 2
        elif tokens[index] == "RECT":
            x1, y1, _, index = point(tokens, index + 1)
            x2, y2, _, index = point(tokens, index)
            wiring("FILLS", "", layer, normal((x1, y1, x2, y2)))
        else:
            raise LayoutError(f"fill on {layer}: '{tokens[index]}' is not read")


WIRING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def read_net(layout, tech, section, tokens, wiring):
    name = tokens[1]
    special = section == "SPECIALNETS"
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule = layout.rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1])
        if rule is None:
            raise LayoutError(f"net {name}: nondefault rule not defined")
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in WIRING_KEYS:
            index = read_wiring(layout, tech, section, name, tokens, index + 2, special, rule, wiring)
        elif tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA") and special:
            key = tokens[index + 1]
            if key != "RECT":
                raise LayoutError(f"net {name}: '+ {key}' is not read")
            layer = tokens[index + 2]
            position = index + 3
            if tokens[position] == "+" and tokens[position + 1] == "MASK":
                position += 3
            x1, y1, _, position = point(tokens, position)
            x2, y2, _, position = point(tokens, position)
            wiring(section, name, layer, normal((x1, y1, x2, y2)))
            index = position
        else:
            index += 1


def read_wiring(layout, tech, section, name, tokens, index, special, rule, wiring):
    """Reads the paths from tokens[index], the first layer name, to the next '+' that is not part of a
    path; returns the index of that '+' or the end."""
    while index < len(tokens):
        layer = tokens[index]
        index += 1
        width = None
        if special:
            width = int(tokens[index])
            index += 1
        while index < len(tokens) and tokens[index] in ("+", "TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "+":
                if tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                    return index
                index += 3
            elif tokens[index] == "TAPERRULE" or tokens[index] == "STYLE":
                raise LayoutError(f"net {name}: {tokens[index]} is not read")
            else:
                index += 1
        if width is None:
            width = (rule or {}).get(layer) or tech.widths.get(layer)
            if width is None:
                raise LayoutError(f"net {name}: no width for layer {layer}")
        previous = None
        default_extension = 0 if special else width // 2
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                x, y, extension, index = point(tokens, index, previous)
                extension = default_extension if extension is None else extension
                if previous is not None:
                    px, py, pext = previous
                    if px != x and py != y:
                        raise LayoutError(f"net {name}: diagonal wire on {layer}")
                    half = width // 2
                    if py == y:
                        low, high = (px, pext), (x, extension)
                        if low[0] > high[0]:
                            low, high = high, low
                        rect = (low[0] - low[1], y - half, high[0] + high[1], y + half)
                    else:
                        low, high = (py, pext), (y, extension)
                        if low[0] > high[0]:
                            low, high = high, low
                        rect = (x - half, low[0] - low[1], x + half, high[0] + high[1])
                    wiring(section, name, layer, rect)
                previous = (x, y, extension)
            elif word == "NEW":
                index += 1
                break
            elif word == "+":
                if tokens[index + 1] == "MASK":
                    index += 3
                    continue
                return index
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if previous is None:
                    raise LayoutError(f"net {name}: RECT without a point")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise LayoutError(f"net {name}: RECT '{' '.join(tokens[index:index + 7])}'")
                wiring(section, name, layer, normal((previous[0] + dx1, previous[1] + dy1,
                                                     previous[0] + dx2, previous[1] + dy2)))
                index += 7
            elif word == "VIRTUAL":
                x, y, _, index = point(tokens, index + 1, previous)
                previous = (x, y, default_extension)
            elif word in ("DO", "BY", "STEP"):
                raise LayoutError(f"net {name}: via array ({word}) is not read")
            else:
                if previous is None:
                    raise LayoutError(f"net {name}: via {word} without a point")
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in POINT_TURNS:
                    orient = tokens[index]
                    index += 1
                for via_layer, rect in via_shapes(layout, tech, word, previous[0], previous[1], orient):
                    wiring(section, name, via_layer, rect)
    return index
