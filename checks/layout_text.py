# LEF and DEF reader

import re


class ParseError(Exception):
    pass


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
OPENDB_ORIENTS = {"R0": "N", "R180": "S", "R90": "W", "R270": "E",
                  "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}


def place_box(width, height, x, y, orient):
    """Box of a cell of the given size placed at (x, y) with a DEF orientation"""
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def place_local(box, width, height, x, y, orient):
    """Map a box in a cell's own frame into the design, the cell placed at (x, y)"""
    corners = []
    for lx, ly in ((box[0], box[1]), (box[2], box[3])):
        if orient == "N":
            px, py = lx, ly
        elif orient == "S":
            px, py = width - lx, height - ly
        elif orient == "FN":
            px, py = width - lx, ly
        elif orient == "FS":
            px, py = lx, height - ly
        elif orient == "W":
            px, py = height - ly, lx
        elif orient == "E":
            px, py = ly, width - lx
        elif orient == "FW":
            px, py = ly, lx
        elif orient == "FE":
            px, py = height - ly, width - lx
        else:
            raise ValueError("unknown orientation " + orient)
        corners.append((x + px, y + py))
    (x0, y0), (x1, y1) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def turn_offset(dx, dy, orient):
    """Turn an offset from a pin's placement point by the pin's orientation"""
    return {
        "N": (dx, dy), "S": (-dx, -dy), "FN": (-dx, dy), "FS": (dx, -dy),
        "W": (-dy, dx), "E": (dy, -dx), "FW": (dy, dx), "FE": (-dy, -dx),
    }[orient]


def overlaps(a, b):
    """True where two boxes share some area, not only an edge"""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def plain_name(name):
    """A DEF name without its escapes, as the netlist spells it"""
    return name.replace("\\", "")


def to_number(token, what, line):
    try:
        return float(token)
    except ValueError:
        raise ParseError(f"line {line}: {what} is not a number: {token}")


def to_integer(token, what, line):
    try:
        return int(token)
    except ValueError:
        try:
            value = float(token)
        except ValueError:
            raise ParseError(f"line {line}: {what} is not a number: {token}")
        if value != round(value):
            raise ParseError(f"line {line}: {what} is not a whole number: {token}")
        return int(round(value))


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"]+')


class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.type = None
        self.width = None
        self.direction = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = None
        self.subclass = None
        self.width = None
        self.height = None
        self.pins = {}
        self.obstructions = []
        self.source = None

    def signal_pins(self, direction):
        return [pin for pin in self.pins.values()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


class Via:
    def __init__(self, name):
        self.name = name
        self.shapes = []

    def metal_layers(self, library):
        names = []
        for layer, _ in self.shapes:
            if library.is_routing(layer) and layer not in names:
                names.append(layer)
        return names

    def bbox(self):
        boxes = [box for _, box in self.shapes]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def generated_via_shapes(rule):
    """Metal and cut boxes of a via given by CUTSIZE, CUTSPACING, ENCLOSURE and ROWCOL"""
    bottom, cut, top = rule["LAYERS"]
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    rows, columns = rule.get("ROWCOL", (1, 1))
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offset = rule.get("OFFSET", (0, 0, 0, 0))
    half_w = (columns * cut_x + (columns - 1) * space_x) / 2
    half_h = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offset[0], offset[1]),
            (top, top_x, top_y, offset[2], offset[3])):
        cx = origin_x + shift_x
        cy = origin_y + shift_y
        shapes.append((layer, (cx - half_w - enclose_x, cy - half_h - enclose_y,
                               cx + half_w + enclose_x, cy + half_h + enclose_y)))
    shapes.append((cut, (origin_x - half_w, origin_y - half_h, origin_x + half_w, origin_y + half_h)))
    return shapes


class Library:
    """Layers, vias, sites and macros of one or more LEF files, in microns"""

    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.sites = {}
        self.macros = {}
        self.files = []

    def is_routing(self, layer):
        return layer in self.layers and self.layers[layer].type == "ROUTING"

    def routing_layers(self):
        return [layer for layer in sorted(self.layers.values(), key=lambda item: item.index)
                if layer.type == "ROUTING"]

    def routing_rank(self, name):
        """Position of a routing layer counted from the lowest, from 1"""
        for rank, layer in enumerate(self.routing_layers(), 1):
            if layer.name == name:
                return rank
        raise KeyError(name)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = []
        line = 1
        position = 0
        for match in LEF_TOKEN.finditer(text):
            line += text.count("\n", position, match.start())
            position = match.start()
            token = match.group()
            if not token.startswith("#"):
                tokens.append((token, line))
        self.files.append(path)
        LefWalker(self, path, tokens).top()


class LefWalker:
    def __init__(self, library, path, tokens):
        self.library = library
        self.path = path
        self.tokens = tokens
        self.at = 0

    def fail(self, message):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path} line {line}: {message}")

    def peek(self):
        if self.at >= len(self.tokens):
            return None
        return self.tokens[self.at][0]

    def take(self):
        if self.at >= len(self.tokens):
            self.fail("the file ends inside a statement or block")
        token = self.tokens[self.at][0]
        self.at += 1
        return token

    def statement(self):
        """Tokens up to the next ;, which is dropped"""
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            if token.endswith(";") and not token.startswith('"'):
                words.append(token[:-1])
                return words
            words.append(token)

    def end(self, name):
        token = self.take()
        if token != name:
            self.fail(f"END {token} closes the block {name}")

    def number(self, token):
        try:
            return float(token)
        except ValueError:
            self.fail(f"{token} is not a number")

    def rect(self, words):
        values = [self.number(word) for word in words[1:5]]
        if len(values) != 4:
            self.fail("a RECT needs four numbers")
        x0, y0, x1, y1 = values
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def polygon_box(self, words):
        values = [self.number(word) for word in words[1:]]
        if len(values) < 6 or len(values) % 2:
            self.fail("a POLYGON needs at least three points")
        xs = values[0::2]
        ys = values[1::2]
        return (min(xs), min(ys), max(xs), max(ys))

    def top(self):
        while self.peek() is not None:
            keyword = self.take()
            if keyword == "END":
                if self.take() != "LIBRARY":
                    self.fail("END at the top level must be END LIBRARY")
                if self.peek() is not None:
                    self.fail("text after END LIBRARY")
                return
            if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.plain_block(keyword)
            elif keyword == "LAYER":
                self.layer()
            elif keyword == "VIA":
                self.via()
            elif keyword == "VIARULE":
                name = self.take()
                while self.peek() in ("GENERATE", "DEFAULT"):
                    self.take()
                self.plain_block(name)
            elif keyword == "SITE":
                self.site()
            elif keyword == "MACRO":
                self.macro()
            elif keyword == "NONDEFAULTRULE":
                self.nondefault_rule()
            elif keyword == "BEGINEXT":
                while self.take() != "ENDEXT":
                    pass
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID",
                             "CLEARANCEMEASURE", "USEMINSPACING", "NAMESCASESENSITIVE",
                             "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK", "ANTENNAINPUTGATEAREA",
                             "ANTENNAINOUTDIFFAREA", "ANTENNAOUTPUTDIFFAREA", "INPUTPINANTENNASIZE",
                             "OUTPUTPINANTENNASIZE", "INOUTPINANTENNASIZE"):
                self.statement()
            else:
                self.fail(f"unknown statement {keyword}")

    def plain_block(self, name):
        while True:
            if self.peek() == "END":
                self.take()
                self.end(name)
                return
            self.statement()

    def layer(self):
        name = self.take()
        layer = Layer(name, len(self.library.layers))
        while True:
            if self.peek() == "END":
                self.take()
                self.end(name)
                break
            words = self.statement()
            if not words:
                continue
            if words[0] == "TYPE" and len(words) > 1:
                layer.type = words[1]
            elif words[0] == "WIDTH" and len(words) > 1:
                layer.width = self.number(words[1])
            elif words[0] == "DIRECTION" and len(words) > 1:
                layer.direction = words[1]
        if name not in self.library.layers:
            self.library.layers[name] = layer

    def via(self):
        name = self.take()
        if self.peek() is not None and self.peek().upper() in ("DEFAULT", "GENERATED"):
            self.take()
        via = Via(name)
        layer = None
        rule = {}
        while True:
            if self.peek() == "END":
                self.take()
                self.end(name)
                break
            words = self.statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    self.fail(f"RECT before LAYER in via {name}")
                via.shapes.append((layer, self.rect(words[1:] if words[1] == "MASK" else words)))
            elif words[0] == "POLYGON":
                via.shapes.append((layer, self.polygon_box(words)))
            elif words[0] in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                rule[words[0]] = tuple(self.number(word) for word in words[1:3])
            elif words[0] in ("ENCLOSURE", "OFFSET"):
                rule[words[0]] = tuple(self.number(word) for word in words[1:5])
            elif words[0] == "ROWCOL":
                rule["ROWCOL"] = tuple(int(self.number(word)) for word in words[1:3])
            elif words[0] == "LAYERS":
                rule["LAYERS"] = tuple(words[1:4])
        if "LAYERS" in rule:
            via.shapes.extend(generated_via_shapes(rule))
        self.library.vias[name] = via

    def site(self):
        name = self.take()
        size = None
        while True:
            if self.peek() == "END":
                self.take()
                self.end(name)
                break
            words = self.statement()
            if words and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    self.fail(f"SIZE of site {name} is not 'SIZE w BY h'")
                size = (self.number(words[1]), self.number(words[3]))
        if size is None:
            self.fail(f"site {name} has no SIZE")
        self.library.sites.setdefault(name, size)

    def macro(self):
        name = self.take()
        macro = Macro(name)
        macro.source = self.path
        while True:
            keyword = self.peek()
            if keyword == "END":
                self.take()
                self.end(name)
                break
            if keyword == "PIN":
                self.take()
                self.pin(macro)
            elif keyword == "OBS":
                self.take()
                macro.obstructions.extend(self.port())
            else:
                words = self.statement()
                if not words:
                    continue
                if words[0] == "CLASS":
                    macro.cls = words[1] if len(words) > 1 else None
                    macro.subclass = words[2] if len(words) > 2 else None
                elif words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        self.fail(f"SIZE of macro {name} is not 'SIZE w BY h'")
                    macro.width = self.number(words[1])
                    macro.height = self.number(words[3])
        if macro.cls is None or macro.width is None:
            self.fail(f"macro {name} lacks its CLASS or SIZE")
        self.library.macros[name] = macro

    def pin(self, macro):
        name = self.take()
        pin = Pin(name)
        while True:
            keyword = self.peek()
            if keyword == "END":
                self.take()
                self.end(name)
                break
            if keyword == "PORT":
                self.take()
                pin.shapes.extend(self.port())
            else:
                words = self.statement()
                if not words:
                    continue
                if words[0] == "DIRECTION":
                    pin.direction = words[1]
                elif words[0] == "USE":
                    pin.use = words[1]
        macro.pins[name] = pin

    def port(self):
        """Shapes of a PORT or OBS block, up to its bare END"""
        shapes = []
        layer = None
        while True:
            if self.peek() == "END":
                self.take()
                return shapes
            words = self.statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rest = words[2:] if len(words) > 1 and words[1] == "MASK" else words
                shapes.append((layer, self.rect(rest)))
            elif words[0] == "POLYGON":
                shapes.append((layer, self.polygon_box(words)))

    def nondefault_rule(self):
        name = self.take()
        while True:
            keyword = self.peek()
            if keyword == "END":
                self.take()
                self.end(name)
                return
            if keyword in ("LAYER", "VIA"):
                self.take()
                inner = self.take()
                self.plain_block(inner)
            else:
                self.statement()


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# DEF

class Row:
    def __init__(self, name, site, x, y, orient, columns, rows, step_x, step_y):
        self.name = name
        self.site = site
        self.x = x
        self.y = y
        self.orient = orient
        self.columns = columns
        self.rows = rows
        self.step_x = step_x
        self.step_y = step_y

    def box(self, site_width, site_height):
        width = (self.columns - 1) * self.step_x + site_width if self.columns > 1 else site_width
        height = (self.rows - 1) * self.step_y + site_height if self.rows > 1 else site_height
        return (self.x, self.y, self.x + width, self.y + height)


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None

    @property
    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER")


class PinPort:
    def __init__(self):
        self.shapes = []
        self.status = None
        self.x = None
        self.y = None
        self.orient = "N"

    def boxes(self):
        """Shapes in the design's frame, as (layer, box)"""
        placed = []
        for layer, (x0, y0, x1, y1) in self.shapes:
            ax, ay = turn_offset(x0, y0, self.orient)
            bx, by = turn_offset(x1, y1, self.orient)
            placed.append((layer, (self.x + min(ax, bx), self.y + min(ay, by),
                                   self.x + max(ax, bx), self.y + max(ay, by))))
        return placed


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Net:
    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.terminals = []
        self.use = None


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.die_points = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.vias = {}
        self.sections = []
        self.wired_nets = 0

    def um(self, value):
        return value / self.dbu


SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "STYLES", "FILLS", "SLOTS", "SCANCHAINS", "PINPROPERTIES",
            "COMPONENTMASKSHIFT")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
          "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE")


def def_statements(path):
    """Yield (line, words) for each DEF statement; words drop the closing ;"""
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if '"' in line or "#" in line:
                found = []
                for token in re.findall(r'"[^"]*"|[^\s"]+', line):
                    if token.startswith("#"):
                        break
                    found.append(token)
            else:
                found = line.split()
            for token in found:
                if not words:
                    start = number
                if token == ";":
                    yield start, words
                    words = []
                    continue
                words.append(token)
                if len(words) == 1 and token == "PROPERTYDEFINITIONS":
                    yield start, words
                    words = []
                elif len(words) == 2 and words[0] == "END":
                    yield start, words
                    words = []
    if words:
        raise ParseError(f"{path} line {start}: the file ends inside a statement: {' '.join(words[:6])}")


class ItemReader:
    """Walks the words of one DEF item"""

    def __init__(self, words, line, path):
        self.words = words
        self.line = line
        self.path = path
        self.at = 0

    def fail(self, message):
        raise ParseError(f"{self.path} line {self.line}: {message}")

    def more(self):
        return self.at < len(self.words)

    def peek(self, ahead=0):
        if self.at + ahead < len(self.words):
            return self.words[self.at + ahead]
        return None

    def take(self):
        if self.at >= len(self.words):
            self.fail("the statement ends too early")
        word = self.words[self.at]
        self.at += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            self.fail(f"expected {word}, found {found}")

    def integer(self):
        return to_integer(self.take(), "a coordinate", self.line)

    def point(self, previous=None):
        """( x y [extension] ), where * repeats the previous value"""
        self.expect("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word == "*":
                if previous is None:
                    self.fail("* with no earlier point")
                values.append(previous[len(values)])
            else:
                values.append(to_integer(word, "a coordinate", self.line))
        self.expect(")")
        if len(values) not in (2, 3):
            self.fail("a point needs two numbers")
        return values[0], values[1]

    def skip_option(self):
        """Skip the words of an option up to the next +"""
        while self.more() and self.peek() != "+":
            self.take()


class DefReader:
    def __init__(self, path, library, wire_visitor=None, skip_nets=False):
        self.path = path
        self.library = library
        self.visitor = wire_visitor
        self.skip_nets = skip_nets
        self.design = Design(path)

    def fail(self, line, message):
        raise ParseError(f"{self.path} line {line}: {message}")

    def read(self):
        design = self.design
        section = None
        count = 0
        expected = 0
        ended = False
        handlers = {
            "VIAS": self.via, "COMPONENTS": self.component, "PINS": self.pin,
            "NETS": self.net, "SPECIALNETS": self.special_net,
        }
        for line, words in def_statements(self.path):
            if ended:
                self.fail(line, "text after END DESIGN")
            if not words:
                continue
            keyword = words[0]
            if section is not None:
                if keyword == "END":
                    if words[1] != section:
                        self.fail(line, f"END {words[1]} inside the section {section}")
                    if expected is not None and count != expected:
                        self.fail(line, f"{section} declares {expected} items and holds {count}")
                    section = None
                    continue
                if section == "PROPERTYDEFINITIONS":
                    continue
                if keyword != "-":
                    self.fail(line, f"an item of {section} must begin with -, found {keyword}")
                count += 1
                handler = handlers.get(section)
                if handler is not None:
                    handler(ItemReader(words, line, self.path))
                continue
            if keyword == "END":
                if words[1] != "DESIGN":
                    self.fail(line, f"END {words[1]} outside its section")
                ended = True
            elif keyword == "PROPERTYDEFINITIONS":
                section = keyword
                expected = None
                count = 0
            elif keyword in SECTIONS:
                if len(words) != 2:
                    self.fail(line, f"{keyword} needs its item count")
                section = keyword
                expected = to_integer(words[1], "the item count", line)
                count = 0
                design.sections.append(keyword)
            elif keyword == "BEGINEXT":
                self.fail(line, "BEGINEXT blocks are not read")
            elif keyword in HEADER:
                self.header(words, line)
            else:
                self.fail(line, f"unknown statement {keyword}")
        if section is not None:
            raise ParseError(f"{self.path}: the section {section} has no END")
        if not ended:
            raise ParseError(f"{self.path}: no END DESIGN")
        if design.dbu is None or design.die is None or design.name is None:
            raise ParseError(f"{self.path}: DESIGN, UNITS or DIEAREA is missing")
        return design

    def header(self, words, line):
        design = self.design
        keyword = words[0]
        if keyword == "DESIGN":
            design.name = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                self.fail(line, "UNITS must read UNITS DISTANCE MICRONS n")
            design.dbu = to_integer(words[3], "the units", line)
        elif keyword == "DIEAREA":
            reader = ItemReader(words, line, self.path)
            reader.take()
            points = []
            while reader.more():
                points.append(reader.point())
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            if len(points) < 4:
                self.fail(line, "DIEAREA needs two or more points")
            design.die_points = points
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            if len(words) < 6:
                self.fail(line, "ROW needs a name, site, origin and orientation")
            orient = words[5]
            if orient not in ORIENTS:
                self.fail(line, f"unknown orientation {orient}")
            columns = rows = 1
            step_x = step_y = 0
            rest = words[6:]
            if rest and rest[0] == "DO":
                if len(rest) < 4 or rest[2] != "BY":
                    self.fail(line, "ROW ... DO n BY m")
                columns = to_integer(rest[1], "DO", line)
                rows = to_integer(rest[3], "BY", line)
                rest = rest[4:]
                if rest and rest[0] == "STEP":
                    step_x = to_integer(rest[1], "STEP", line)
                    step_y = to_integer(rest[2], "STEP", line)
                    rest = rest[3:]
            if rest and rest[0] != "+":
                self.fail(line, f"unexpected {rest[0]} in ROW")
            design.rows.append(Row(words[1], words[2], to_integer(words[3], "x", line),
                                   to_integer(words[4], "y", line), orient, columns, rows, step_x, step_y))

    def placement(self, reader):
        reader.take()
        x, y = reader.point()
        orient = reader.take()
        if orient in OPENDB_ORIENTS:
            orient = OPENDB_ORIENTS[orient]
        if orient not in ORIENTS:
            reader.fail(f"unknown orientation {orient}")
        return x, y, orient

    def component(self, reader):
        reader.expect("-")
        name = reader.take()
        master = reader.take()
        component = Component(name, master)
        while reader.more():
            reader.expect("+")
            option = reader.peek()
            if option in ("PLACED", "FIXED", "COVER"):
                component.x, component.y, component.orient = self.placement(reader)
                component.status = option
            elif option == "UNPLACED":
                reader.take()
                if reader.peek() == "(":
                    self.placement_after_unplaced(reader)
            elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO",
                            "PROPERTY", "MASKSHIFT", "FOREIGN"):
                reader.take()
                reader.skip_option()
            else:
                reader.fail(f"unknown option + {option} of component {name}")
        if name in self.design.components:
            reader.fail(f"component {name} is given twice")
        self.design.components[name] = component

    def placement_after_unplaced(self, reader):
        reader.point()
        reader.take()

    def via(self, reader):
        reader.expect("-")
        name = reader.take()
        via = Via(name)
        rule = {}
        while reader.more():
            reader.expect("+")
            option = reader.take()
            if option == "RECT":
                layer = reader.take()
                if reader.peek() == "+" and reader.peek(1) == "MASK":
                    reader.take()
                    reader.take()
                    reader.take()
                a = reader.point()
                b = reader.point()
                via.shapes.append((layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))))
            elif option == "POLYGON":
                layer = reader.take()
                if reader.peek() == "+" and reader.peek(1) == "MASK":
                    reader.take()
                    reader.take()
                    reader.take()
                points = []
                while reader.peek() == "(":
                    points.append(reader.point(points[-1] if points else None))
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                via.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif option in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[option] = (reader.integer(), reader.integer())
            elif option in ("ENCLOSURE", "OFFSET"):
                rule[option] = tuple(reader.integer() for _ in range(4))
            elif option == "LAYERS":
                rule["LAYERS"] = (reader.take(), reader.take(), reader.take())
            elif option in ("VIARULE", "PATTERN"):
                reader.take()
            else:
                reader.fail(f"unknown option + {option} of via {name}")
        if "LAYERS" in rule:
            via.shapes.extend(generated_via_shapes(rule))
        if not via.shapes:
            reader.fail(f"via {name} has no shapes")
        self.design.vias[name] = via

    def pin(self, reader):
        reader.expect("-")
        name = reader.take()
        pin = DefPin(name)
        port = PinPort()
        while reader.more():
            reader.expect("+")
            option = reader.take()
            if option == "NET":
                pin.net = reader.take()
            elif option == "SPECIAL":
                pin.special = True
            elif option == "DIRECTION":
                pin.direction = reader.take()
            elif option == "USE":
                pin.use = reader.take()
            elif option == "PORT":
                if port.shapes or port.status:
                    pin.ports.append(port)
                port = PinPort()
            elif option == "LAYER":
                layer = reader.take()
                while reader.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    reader.take()
                    reader.take()
                a = reader.point()
                b = reader.point()
                port.shapes.append((layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))))
            elif option == "POLYGON":
                layer = reader.take()
                while reader.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    reader.take()
                    reader.take()
                points = []
                while reader.peek() == "(":
                    points.append(reader.point(points[-1] if points else None))
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                port.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif option == "VIA":
                via_name = reader.take()
                if reader.peek() == "MASK":
                    reader.take()
                    reader.take()
                x, y = reader.point()
                via = self.find_via(via_name, reader)
                for layer, box in via.shapes:
                    port.shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
            elif option in ("PLACED", "FIXED", "COVER"):
                reader.at -= 1
                port.x, port.y, port.orient = self.placement(reader)
                port.status = option
            elif option in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY") \
                    or option.startswith("ANTENNA"):
                reader.skip_option()
            else:
                reader.fail(f"unknown option + {option} of pin {name}")
        if port.shapes or port.status:
            pin.ports.append(port)
        if pin.net is None:
            reader.fail(f"pin {name} has no NET")
        self.design.pins[name] = pin

    def find_via(self, name, reader):
        if name in self.design.vias:
            return self.design.vias[name]
        if name in self.library.vias:
            via = Via(name)
            dbu = self.design.dbu
            for layer, box in self.library.vias[name].shapes:
                via.shapes.append((layer, tuple(round(value * dbu) for value in box)))
            self.design.vias[name] = via
            return via
        reader.fail(f"via {name} is in neither the DEF nor the LEF")

    def net(self, reader):
        self.any_net(reader, special=False)

    def special_net(self, reader):
        self.any_net(reader, special=True)

    def any_net(self, reader, special):
        reader.expect("-")
        name = reader.take()
        net = Net(name, special)
        while reader.peek() == "(" or reader.peek() == "MUSTJOIN":
            if reader.peek() == "MUSTJOIN":
                reader.take()
            reader.expect("(")
            owner = reader.take()
            pin = reader.take()
            while reader.peek() != ")":
                reader.take()
            reader.expect(")")
            net.terminals.append((owner, pin))
        wired = False
        while reader.more():
            reader.expect("+")
            option = reader.take()
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if option == "SHIELD":
                    reader.take()
                self.wiring(reader, net, special)
                wired = True
            elif option == "USE":
                net.use = reader.take()
            elif option in ("RECT", "POLYGON") and special:
                layer = reader.take()
                if reader.peek() == "+" and reader.peek(1) == "MASK":
                    reader.take()
                    reader.take()
                    reader.take()
                points = []
                while reader.peek() == "(":
                    points.append(reader.point(points[-1] if points else None))
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                self.visit(net, layer, (min(xs), min(ys), max(xs), max(ys)))
                wired = True
            elif option in ("SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "ORIGINAL",
                            "FREQUENCY", "XTALK", "SHIELDNET", "VOLTAGE", "FIXEDBUMP", "PROPERTY",
                            "SYNTHESIZED"):
                reader.skip_option()
            else:
                reader.fail(f"unknown option + {option} of net {name}")
        if wired and not special:
            self.design.wired_nets += 1
        table = self.design.special_nets if special else self.design.nets
        if name in table and not special:
            reader.fail(f"net {name} is given twice")
        if name in table:
            table[name].terminals.extend(net.terminals)
        else:
            table[name] = net

    def visit(self, net, layer, box, via=None):
        if self.visitor is not None:
            self.visitor(net, layer, box, via)

    def wiring(self, reader, net, special):
        """One routing statement: layer, points and vias, up to a + that ends it"""
        while True:
            layer = reader.take()
            if self.library and layer not in self.library.layers:
                reader.fail(f"net {net.name} is routed on {layer}, which the LEF lacks")
            width = None
            if special:
                width = reader.integer()
            elif self.library and self.library.layers[layer].width:
                width = round(self.library.layers[layer].width * self.design.dbu)
            while reader.peek() == "+" and reader.peek(1) in ("SHAPE", "STYLE", "MASK"):
                reader.take()
                reader.take()
                reader.take()
            if reader.peek() in ("TAPER",):
                reader.take()
            elif reader.peek() == "TAPERRULE":
                reader.take()
                reader.take()
            elif reader.peek() == "STYLE":
                reader.take()
                reader.take()
            previous = None
            half = (width or 0) // 2
            while reader.more():
                word = reader.peek()
                if word == "(":
                    point = reader.point(previous)
                    if previous is not None:
                        # Special wires end at their points; others run on by half their width.
                        run_on = 0 if special else half
                        along_x = previous[1] == point[1]
                        x0 = min(previous[0], point[0]) - (run_on if along_x else half)
                        x1 = max(previous[0], point[0]) + (run_on if along_x else half)
                        y0 = min(previous[1], point[1]) - (half if along_x else run_on)
                        y1 = max(previous[1], point[1]) + (half if along_x else run_on)
                        self.visit(net, layer, (x0, y0, x1, y1))
                    previous = point
                elif word == "NEW":
                    reader.take()
                    break
                elif word == "+":
                    if reader.peek(1) in ("SHAPE", "STYLE", "MASK"):
                        reader.take()
                        reader.take()
                        reader.take()
                        continue
                    return
                elif word == "MASK":
                    reader.take()
                    reader.take()
                elif word == "RECT":
                    reader.take()
                    reader.expect("(")
                    values = [reader.integer() for _ in range(4)]
                    reader.expect(")")
                    if previous is None:
                        reader.fail("RECT with no point before it")
                    self.visit(net, layer, (previous[0] + min(values[0], values[2]),
                                            previous[1] + min(values[1], values[3]),
                                            previous[0] + max(values[0], values[2]),
                                            previous[1] + max(values[1], values[3])))
                elif word == "VIRTUAL":
                    reader.take()
                    previous = reader.point(previous)
                else:
                    via_name = reader.take()
                    if previous is None:
                        reader.fail(f"via {via_name} with no point before it")
                    orient = "N"
                    if reader.peek() in ORIENTS:
                        orient = reader.take()
                    via = self.find_via(via_name, reader)
                    columns = rows = 1
                    step_x = step_y = 0
                    if reader.peek() == "DO":
                        reader.take()
                        columns = reader.integer()
                        reader.expect("BY")
                        rows = reader.integer()
                        reader.expect("STEP")
                        step_x = reader.integer()
                        step_y = reader.integer()
                    for layer_name, box in via.shapes:
                        ax, ay = turn_offset(box[0], box[1], orient)
                        bx, by = turn_offset(box[2], box[3], orient)
                        x0 = previous[0] + min(ax, bx)
                        y0 = previous[1] + min(ay, by)
                        x1 = previous[0] + max(ax, bx) + (columns - 1) * step_x
                        y1 = previous[1] + max(ay, by) + (rows - 1) * step_y
                        self.visit(net, layer_name, (x0, y0, x1, y1), via_name)
                    metals = via.metal_layers(self.library) if self.library else []
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if metals[0] == layer else metals[0]
                        if not special and self.library.layers[layer].width:
                            half = round(self.library.layers[layer].width * self.design.dbu) // 2
            else:
                return


def read_design(path, library, wire_visitor=None):
    return DefReader(path, library, wire_visitor).read()


# Cells and connections

PHYSICAL_SUBCLASSES = ("SPACER", "WELLTAP", "ANTENNACELL")


def is_fill_or_decap(macro):
    return (macro.cls == "CORE" and macro.subclass == "SPACER") or macro.name.upper().startswith(("DECAP", "FILL"))


def is_tap(macro):
    return macro.cls == "ENDCAP" or (macro.cls == "CORE" and macro.subclass == "WELLTAP")


def is_standard_cell(macro):
    return macro.cls in ("CORE", "ENDCAP")


def is_logic_cell(macro):
    """A standard cell that is neither fill, decap, tap nor endcap"""
    return is_standard_cell(macro) and not is_fill_or_decap(macro) and not is_tap(macro) \
        and macro.subclass not in PHYSICAL_SUBCLASSES


def masters_of(design, library):
    """Map every component to its LEF macro, or raise for a master that no LEF has"""
    missing = sorted({component.master for component in design.components.values()
                      if component.master not in library.macros})
    if missing:
        raise ParseError(f"{design.path}: no LEF holds the masters {', '.join(missing[:8])}"
                         + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    return {name: library.macros[component.master] for name, component in design.components.items()}


def component_box(component, macro, dbu):
    width = round(macro.width * dbu)
    height = round(macro.height * dbu)
    return place_box(width, height, component.x, component.y, component.orient)
