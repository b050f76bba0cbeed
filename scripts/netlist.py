# ----------------------------------------------------------------------------
# netlist.py
# Reader of flat gate-level Verilog netlists
# ----------------------------------------------------------------------------

import re


class ParseError(Exception):
    pass


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), re.S)
CONNECTION = re.compile(r"\.\s*(%s)\s*\(\s*([^()]*?)\s*\)" % IDENTIFIER)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = []


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def normal_net(text):
    text = text.strip()
    if not text:
        return None
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ParseError("cannot read '%s'" % text[:40])
        return tuple(normal_net(part) for part in split_concatenation(text[1:-1]))
    if CONSTANT.match(text):
        return "const:" + text.split("'")[1][1:].lower()
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        rest = rest.strip()
        return name[1:] + rest if rest.startswith("[") else name[1:]
    return re.sub(r"\s+", "", text)


def split_concatenation(text):
    parts = []
    current = ""
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[position:end] + " "
            position = end
            continue
        if char == ",":
            parts.append(current)
            current = ""
        else:
            current += char
        position += 1
    parts.append(current)
    return [part for part in parts if part.strip()]


def strip_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def statements(body):
    # Escaped names may hold ';' or parentheses, so the text is split by hand.
    found = []
    current = []
    depth = 0
    position = 0
    length = len(body)
    while position < length:
        char = body[position]
        if char == "\\":
            end = position
            while end < length and not body[end].isspace():
                end += 1
            current.append(body[position:end] + " ")
            position = end
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth < 0:
                raise ParseError("unbalanced ')'")
        if char == ";" and depth == 0:
            found.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        position += 1
    if depth != 0 or "".join(current).strip():
        raise ParseError("the last statement is not closed")
    return found


# Ports declared in the module header, as a small hand-written netlist does.
def read_header_ports(header, netlist):
    listing = re.match(r"\s*%s\s*\((.*)\)\s*$" % IDENTIFIER, header, re.S)
    if not listing or not re.search(r"\b(input|output|inout)\b", listing.group(1)):
        return
    kind = None
    width = None
    for item in split_concatenation(listing.group(1)):
        declaration = DECLARATION.match(item.strip())
        if declaration:
            kind, high, low, names = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else None
        elif kind is None:
            raise ParseError("port '%s' has no direction" % item.strip()[:40])
        else:
            names = item
        names = re.sub(r"^\s*(wire|logic|reg)\b", " ", names)
        for name in re.findall(IDENTIFIER, names):
            netlist.ports[clean_name(name)] = (kind, width)


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = strip_text(handle.read())
    except OSError as error:
        raise ParseError("cannot read %s: %s" % (path, error.strerror))
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise ParseError("%s: %d modules, a flat netlist has one" % (path, len(modules)))

    netlist = Netlist()
    body = statements(modules[0])
    if not body:
        raise ParseError("%s: empty module" % path)
    header = re.match(r"\s*(%s)" % IDENTIFIER, body[0])
    if not header:
        raise ParseError("%s: no module name" % path)
    netlist.module = clean_name(header.group(1))
    read_header_ports(body[0], netlist)

    for statement in body[1:]:
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind in ("input", "output", "inout"):
                for name in re.findall(IDENTIFIER, names):
                    width = abs(int(high) - int(low)) + 1 if high is not None else None
                    netlist.ports[clean_name(name)] = (kind, width)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            netlist.assigns.append((normal_net(assign.group(1)), normal_net(assign.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError("%s: cannot read '%s'" % (path, " ".join(statement.split())[:80]))
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            pins[clean_name(pin)] = normal_net(net)
        if not pins and match.group(3).strip():
            raise ParseError("%s: cannot read the pins of %s" % (path, clean_name(match.group(2))))
        netlist.instances.append(Instance(clean_name(match.group(2)), clean_name(match.group(1)), pins))

    if not netlist.instances:
        raise ParseError("%s: no instances" % path)
    return netlist


class Master:
    __slots__ = ("name", "width", "height", "kind", "pins")

    def __init__(self, name, width, height, kind, pins):
        self.name = name
        self.width = width
        self.height = height
        self.kind = kind
        self.pins = pins

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise ParseError("cannot read %s: %s" % (path, error.strerror))
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if master is None:
                if words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1], None, None, "", {})
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    master.pins[pin] = words[1].upper()
                elif words[:2] == ["END", pin]:
                    pin = None
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                master.pins[pin] = "INOUT"
            elif words[0] == "CLASS":
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[:2] == ["END", master.name]:
                if master.width is None:
                    raise ParseError("%s: %s has no size" % (path, master.name))
                masters[master.name] = master
                master = None
        if master is not None:
            raise ParseError("%s: %s is not closed" % (path, master.name))
    if not masters:
        raise ParseError("no MACRO found in %s" % ", ".join(paths))
    return masters
