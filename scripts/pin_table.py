#!/usr/bin/env python3
import re
import sys
from fractions import Fraction
from pathlib import Path

TABLE_COLUMNS = ("name", "direction", "use", "layer", "xl", "yl", "xh", "yh")


class AbstractError(Exception):
    pass


class Abstract:
    """Die and pins in microns, held as exact fractions."""

    def __init__(self, source):
        self.source = source
        self.dbu = None
        self.die = None
        self.pins = {}
        self.unplaced = []

    def add_pin(self, name, direction, use):
        if name in self.pins:
            raise AbstractError(f"{self.source}: pin {name} is given twice")
        self.pins[name] = {"direction": direction, "use": use, "shapes": []}
        return self.pins[name]

    def check_complete(self):
        if self.dbu is None:
            raise AbstractError(f"{self.source}: no database units")
        if self.die is None:
            raise AbstractError(f"{self.source}: no die size")
        if not self.pins:
            raise AbstractError(f"{self.source}: no pins")
        for name, pin in self.pins.items():
            if not pin["shapes"] and name not in self.unplaced:
                raise AbstractError(f"{self.source}: pin {name} has no shape")
            pin["shapes"].sort()


def micron(text, source):
    try:
        return Fraction(text)
    except ValueError:
        raise AbstractError(f"{source}: {text} is not a number") from None


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def decimal_places(dbu):
    places = 0
    while (10 ** places) % dbu:
        places += 1
        if places > 9:
            raise AbstractError(f"{dbu} database units per micron give no exact decimal")
    return places


def format_micron(value, dbu):
    """Exact, with as many decimals as one database unit needs."""
    places = decimal_places(dbu)
    scaled = value * 10 ** places
    if scaled.denominator != 1:
        raise AbstractError(f"{float(value)} um is off the {dbu} per micron grid")
    sign = "-" if scaled < 0 else ""
    whole, part = divmod(abs(scaled.numerator), 10 ** places)
    return f"{sign}{whole}.{part:0{places}d}" if places else f"{sign}{whole}"


# LEF
def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class LefReader:
    def __init__(self, path, macro_name):
        self.path = path
        self.tokens = lef_tokens(Path(path).read_text())
        self.position = 0
        self.macro_name = macro_name

    def next(self):
        if self.position >= len(self.tokens):
            raise AbstractError(f"{self.path}: ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        """The tokens up to the next semicolon."""
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.position < len(self.tokens) and self.tokens[self.position] == name:
                self.position += 1
                return

    def read(self):
        abstract = Abstract(self.path)
        macros = []
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
                self.statement()
            elif keyword == "UNITS":
                self.read_units(abstract)
            elif keyword == "PROPERTYDEFINITIONS":
                self.skip_block("PROPERTYDEFINITIONS")
            elif keyword == "MACRO":
                name = self.next()
                macros.append(name)
                if self.macro_name in (None, name):
                    self.read_macro(abstract, name)
                else:
                    self.skip_block(name)
            elif keyword == "END" and self.next() == "LIBRARY":
                break
            else:
                raise AbstractError(f"{self.path}: unparsed statement at {keyword}")
        if self.macro_name is None and len(macros) != 1:
            raise AbstractError(f"{self.path}: holds {len(macros)} macros, expected one")
        abstract.check_complete()
        return abstract

    def read_units(self, abstract):
        while (token := self.next()) != "END":
            words = [token] + self.statement()
            if words[:2] == ["DATABASE", "MICRONS"]:
                abstract.dbu = int(words[2])
        if self.next() != "UNITS":
            raise AbstractError(f"{self.path}: UNITS does not end")

    def read_macro(self, abstract, name):
        origin = (Fraction(0), Fraction(0))
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    raise AbstractError(f"{self.path}: macro {name} does not end")
                return
            if keyword == "PIN":
                self.read_pin(abstract, self.next(), origin)
            elif keyword == "OBS":
                self.skip_block_end()
            elif keyword == "ORIGIN":
                words = self.statement()
                origin = (micron(words[0], self.path), micron(words[1], self.path))
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise AbstractError(f"{self.path}: unparsed SIZE {' '.join(words)}")
                abstract.die = (Fraction(0), Fraction(0), micron(words[0], self.path), micron(words[2], self.path))
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "FIXEDMASK"):
                self.statement()
            else:
                raise AbstractError(f"{self.path}: unparsed statement {keyword} in macro {name}")

    def skip_block_end(self):
        """An OBS or PORT body is closed by a bare END."""
        while self.next() != "END":
            pass

    def read_pin(self, abstract, name, origin):
        direction = use = None
        shapes = []
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    raise AbstractError(f"{self.path}: pin {name} does not end")
                break
            if keyword == "PORT":
                shapes.extend(self.read_port(name, origin))
            elif keyword == "DIRECTION":
                direction = self.statement()[0]
            elif keyword == "USE":
                use = self.statement()[0]
            elif keyword.startswith("ANTENNA") or keyword in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN",
                                                              "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                self.statement()
            else:
                raise AbstractError(f"{self.path}: unparsed statement {keyword} in pin {name}")
        pin = abstract.add_pin(name, direction or "INPUT", use or "SIGNAL")
        pin["shapes"] = shapes

    def read_port(self, pin_name, origin):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if keyword == "LAYER":
                layer = words[0]
            elif keyword == "RECT":
                if words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) != 4:
                    raise AbstractError(f"{self.path}: unparsed RECT in pin {pin_name}")
                x1, y1, x2, y2 = (micron(word, self.path) for word in words)
                shapes.append((layer, *box(x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
            elif keyword in ("CLASS", "WIDTH"):
                continue
            else:
                raise AbstractError(f"{self.path}: pin {pin_name} has a {keyword}, which this reader does not take")


def read_lef(path, macro_name=None):
    return LefReader(path, macro_name).read()


# DEF
# Pin shapes are relative to the pin's placement point, turned by its orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    abstract = Abstract(path)
    with open(path) as stream:
        count = None
        for line in stream:
            if match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line):
                abstract.dbu = int(match.group(1))
            elif line.startswith("DIEAREA"):
                points = [tuple(int(value) for value in point)
                          for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) != 2 or abstract.dbu is None:
                    raise AbstractError(f"{path}: die is not a rectangle given after UNITS: {line.strip()}")
                (x1, y1), (x2, y2) = points
                abstract.die = tuple(Fraction(value, abstract.dbu) for value in box(x1, y1, x2, y2))
            elif match := re.match(r"PINS\s+(\d+)\s*;", line):
                count = int(match.group(1))
                break
        if count is None:
            raise AbstractError(f"{path}: no PINS section")

        statements = []
        statement = ""
        for line in stream:
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if line.rstrip().endswith(";"):
                statements.append(statement.strip())
                statement = ""
        else:
            raise AbstractError(f"{path}: PINS section does not end")
    if statement.strip() or len(statements) != count:
        raise AbstractError(f"{path}: declares {count} pins and holds {len(statements)}")
    for text in statements:
        try:
            read_def_pin(abstract, text)
        except IndexError:
            raise AbstractError(f"{path}: pin statement ends early: {text[:80]}") from None
    abstract.check_complete()
    return abstract


def read_def_pin(abstract, text):
    words = re.findall(r"\(|\)|;|[^\s();]+", text)
    if len(words) < 2 or words[0] != "-":
        raise AbstractError(f"{abstract.source}: unparsed pin {text[:80]}")
    name = words[1]
    properties = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(words):
        if words[index] == ";":
            break
        if words[index] != "+":
            raise AbstractError(f"{abstract.source}: pin {name}: unparsed at {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("DIRECTION", "USE", "NET"):
            properties[keyword] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [word for word in words[index:index + 8] if word not in ("(", ")")]
            if words[index] != "(" or words[index + 7] != ")" or len(numbers) != 4:
                raise AbstractError(f"{abstract.source}: pin {name}: unparsed LAYER {layer}")
            ports[-1]["shapes"].append((layer, *(int(number) for number in numbers)))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTATIONS:
                raise AbstractError(f"{abstract.source}: pin {name}: unparsed {keyword} placement")
            ports[-1]["place"] = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
            index += 5
        elif keyword.startswith("ANTENNA") or keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
        else:
            raise AbstractError(f"{abstract.source}: pin {name} has a {keyword}, which this reader does not take")

    pin = abstract.add_pin(name, properties["DIRECTION"], properties["USE"])
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            abstract.unplaced.append(name)
            continue
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].append((layer, *(Fraction(value, abstract.dbu)
                                           for value in box(x + ax, y + ay, x + bx, y + by))))
    if not pin["shapes"] and name not in abstract.unplaced:
        abstract.unplaced.append(name)


# PIN TABLE
def read_table(path):
    abstract = Abstract(path)
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "dbu" and len(fields) == 2 and fields[1].isdigit():
                abstract.dbu = int(fields[1])
            elif fields[0] == "die" and len(fields) == 5:
                abstract.die = tuple(micron(field, path) for field in fields[1:])
            elif tuple(fields) == TABLE_COLUMNS:
                header = fields
            elif header and len(fields) == len(TABLE_COLUMNS):
                name, direction, use, layer = fields[:4]
                pin = abstract.pins.get(name) or abstract.add_pin(name, direction, use)
                if (pin["direction"], pin["use"]) != (direction, use):
                    raise AbstractError(f"{path}:{number}: pin {name} changes its direction or use")
                pin["shapes"].append((layer, *(micron(field, path) for field in fields[4:])))
            else:
                raise AbstractError(f"{path}:{number}: unparsed line")
    abstract.check_complete()
    return abstract


def write_table(abstract, path, note):
    dbu = abstract.dbu
    lines = [f"# {note}", f"dbu\t{dbu}", "die\t" + "\t".join(format_micron(value, dbu) for value in abstract.die),
             "\t".join(TABLE_COLUMNS)]
    for name in sorted(abstract.pins):
        pin = abstract.pins[name]
        for layer, *corners in pin["shapes"]:
            lines.append("\t".join([name, pin["direction"], pin["use"], layer]
                                   + [format_micron(value, dbu) for value in corners]))
    Path(path).write_text("\n".join(lines) + "\n")


def read_any(path):
    """A pin table, a DEF or a LEF, told apart by the file name."""
    if not Path(path).is_file():
        raise AbstractError(f"{path}: no such file")
    if path.endswith(".tsv"):
        return read_table(path)
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".lef"):
        return read_lef(path)
    raise AbstractError(f"{path}: neither .lef, .def nor .tsv")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: pin_table.py ABSTRACT OUTPUT.tsv RELEASE MAKE_TARGET")
    source, output, release, target = argv
    try:
        abstract = read_any(source)
        if abstract.unplaced:
            raise AbstractError(f"{source}: {len(abstract.unplaced)} pins are not placed, {abstract.unplaced[0]} first")
    except AbstractError as error:
        sys.exit(f"pin_table: {error}")
    note = (f"Generated by scripts/pin_table.py from release {release}'s top abstract ({source}). "
            f"Not edited by hand: run make {target}.")
    write_table(abstract, output, note)
    shapes = sum(len(pin["shapes"]) for pin in abstract.pins.values())
    print(f"pin_table: {len(abstract.pins)} pins, {shapes} shapes, die "
          f"{format_micron(abstract.die[2], abstract.dbu)} x {format_micron(abstract.die[3], abstract.dbu)} um to {output}")


if __name__ == "__main__":
    main(sys.argv[1:])
