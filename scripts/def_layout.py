# ----------------------------------------------------------------------------
# def_layout.py
# Shapes of a DEF layout, with LEF sizes and vias
# ----------------------------------------------------------------------------

import collections

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def orient_box(box, orient, width, height):
    """A box in a cell of width x height, turned as the DEF orientation says, lower left at 0."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise ParseError("unknown orientation %s" % orient)
        moved.append(point)
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Technology:
    def __init__(self):
        self.widths = {}
        self.vias = {}
        self.masters = {}
        self.sites = {}


def read_lef(path, technology):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError("cannot read %s: %s" % (path, error.strerror))
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        # The kit's LEF writes the keyword VIA as 'Via'.
        if len(words) == 3 and words[0].upper() == "VIA" and words[2] == "DEFAULT":
            words = words[:2]
        if len(words) != 2 or words[0].upper() not in ("LAYER", "VIA", "MACRO", "SITE"):
            continue
        kind, name = words[0].upper(), words[1]
        shapes = []
        layer = None
        size = None
        while index < len(lines):
            inner = lines[index].replace(";", " ").split()
            index += 1
            if inner[:2] == ["END", name]:
                break
            if kind == "LAYER" and inner[:1] == ["WIDTH"] and len(inner) == 2 and name not in technology.widths:
                technology.widths[name] = float(inner[1])
            elif kind in ("MACRO", "SITE") and inner[:1] == ["SIZE"] and size is None:
                size = (float(inner[1]), float(inner[3]))
            elif kind == "VIA" and inner[:1] == ["LAYER"] and len(inner) >= 2:
                layer = inner[1]
            elif kind == "VIA" and inner[:1] == ["RECT"] and layer:
                values = [float(value) for value in inner[1:5]]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
        if kind == "VIA":
            technology.vias[name] = shapes
        elif kind == "MACRO":
            if size is None:
                raise ParseError("%s: %s has no size" % (path, name))
            technology.masters[name] = size
        elif kind == "SITE" and size is not None:
            technology.sites[name] = size


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(path):
    """Yields (section, statement words) for every statement of the DEF."""
    section = None
    words = []
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise ParseError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            tokens = stripped.split()
            if not words and tokens[0] == "END" and len(tokens) == 2 and section == tokens[1]:
                section = None
                continue
            if not words and section is None and tokens == ["END", "DESIGN"]:
                return
            if not words and section is None and tokens[0] in (
                    "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "FILLS", "BLOCKAGES",
                    "NONDEFAULTRULES", "GROUPS", "REGIONS", "PINPROPERTIES", "SCANCHAINS",
                    "PROPERTYDEFINITIONS", "STYLES", "SLOTS"):
                section = tokens[0]
                continue
            for token in tokens:
                if token == ";":
                    yield section, words
                    words = []
                elif token.endswith(";") and not token.startswith("\\"):
                    words.append(token[:-1])
                    yield section, words
                    words = []
                else:
                    words.append(token)
    if words:
        raise ParseError("%s ends inside a statement" % path)


def points_of(words, start):
    """Reads '( x y [ext] )' at start; '*' repeats the previous value."""
    if words[start] != "(":
        raise ParseError("expected '(' near %s" % " ".join(words[start:start + 4]))
    end = words.index(")", start)
    return words[start + 1:end], end + 1


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = []
        self.shapes = []
        self.rows = []
        self.vias = {}
        self.rule_widths = {}


def via_shapes(name, layout, technology):
    if name in layout.vias:
        return layout.vias[name]
    if name in technology.vias:
        shapes = technology.vias[name]
        scaled = [(layer, tuple(round(value * layout.units) for value in box)) for layer, box in shapes]
        layout.vias[name] = scaled
        return scaled
    raise ParseError("via %s is defined nowhere" % name)


def define_via(words, layout):
    name = words[1]
    fields = collections.defaultdict(list)
    key = None
    for word in words[2:]:
        if word == "+":
            key = None
            continue
        if key is None:
            key = word
            fields[key].append([])
            continue
        if word not in ("(", ")"):
            fields[key][-1].append(word)
    shapes = []
    if "VIARULE" in fields:
        cut = [int(value) for value in fields["CUTSIZE"][0]]
        bottom, cut_layer, top = fields["LAYERS"][0]
        spacing = [int(value) for value in fields["CUTSPACING"][0]]
        enclosure = [int(value) for value in fields["ENCLOSURE"][0]]
        rows, columns = ([int(value) for value in fields["ROWCOL"][0]] if "ROWCOL" in fields else (1, 1))
        origin = [int(value) for value in fields["ORIGIN"][0]] if "ORIGIN" in fields else [0, 0]
        offset = [int(value) for value in fields["OFFSET"][0]] if "OFFSET" in fields else [0, 0, 0, 0]
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        cut_box = (-width // 2, -height // 2, width - width // 2, height - height // 2)
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            shapes.append((layer, (cut_box[0] - ex + ox, cut_box[1] - ey + oy, cut_box[2] + ex + ox, cut_box[3] + ey + oy)))
        shapes.append((cut_layer, cut_box))
        shapes = [(layer, (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]))
                  for layer, box in shapes]
    else:
        for rect in fields.get("RECT", []):
            layer = rect[0]
            values = [int(value) for value in rect[-4:]]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
        for polygon in fields.get("POLYGON", []):
            values = [int(value) for value in polygon[1:] if value.lstrip("-").isdigit()]
            xs, ys = values[0::2], values[1::2]
            shapes.append((polygon[0], (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise ParseError("cannot read via %s" % name)
    layout.vias[name] = shapes


def read_wiring(words, start, owner, use, special, layout, technology, width_rule):
    """Reads routing from words[start] on, up to the next '+ KEYWORD' that is not routing."""
    index = start
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
                layer = words[index]
                index += 1
                if special:
                    width = int(words[index])
                    index += 1
                else:
                    width = width_rule(layer)
                last = None
                continue
            if keyword in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                index += 3
                continue
            if keyword in ("TAPER",):
                index += 2
                continue
            return index
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            if special:
                width = int(words[index])
                index += 1
            else:
                width = width_rule(layer)
            last = None
            continue
        if word in ("TAPER",):
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "RECT":
            values, index = points_of(words, index + 1)
            if last is None:
                raise ParseError("%s: RECT without a point" % owner)
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            layout.shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), owner, use))
            continue
        if word == "VIRTUAL":
            values, index = points_of(words, index + 1)
            last = (int(values[0]), int(values[1]))
            continue
        if word == "(":
            values, index = points_of(words, index)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if special:
                extension = int(values[2]) if len(values) > 2 else 0
            else:
                extension = int(values[2]) if len(values) > 2 else width // 2
            half = width // 2
            if last is None:
                if len(values) > 2 or not special:
                    layout.shapes.append((layer, (x - half, y - half, x + half, y + half), owner, use))
            else:
                if last[0] == x:
                    box = (x - half, min(last[1], y) - extension, x + half, max(last[1], y) + extension)
                elif last[1] == y:
                    box = (min(last[0], x) - extension, y - half, max(last[0], x) + extension, y + half)
                else:
                    box = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
                layout.shapes.append((layer, box, owner, use))
            last = (x, y)
            continue
        if last is None:
            raise ParseError("%s: via %s without a point" % (owner, word))
        turned = index + 1 < len(words) and words[index + 1] in ORIENTATIONS
        if turned and words[index + 1] != "N":
            raise ParseError("%s: turned via %s is not read" % (owner, word))
        for via_layer, box in via_shapes(word, layout, technology):
            layout.shapes.append((via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]),
                                  owner, use))
        index += 2 if turned else 1
    return index


def read_def(path, technology):
    layout = Layout()
    counts = collections.Counter()
    for section, words in def_statements(path):
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in words[1:] if value.lstrip("-").isdigit()]
                xs, ys = values[0::2], values[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                if words[2] not in technology.sites:
                    raise ParseError("row %s: site %s is in no LEF" % (words[1], words[2]))
                width, height = (round(value * layout.units) for value in technology.sites[words[2]])
                x, y = int(words[3]), int(words[4])
                columns, rows = (int(words[7]), int(words[9])) if "DO" in words else (1, 1)
                step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (width, height)
                layout.rows.append((words[1], (x, y, x + (columns - 1) * step_x + width,
                                               y + (rows - 1) * step_y + height)))
            continue
        if layout.units is None:
            raise ParseError("%s: no UNITS before %s" % (path, section))
        counts[section] += 1
        if section == "VIAS":
            define_via(words, layout)
        elif section == "COMPONENTS":
            read_component(words, layout, technology)
        elif section == "PINS":
            read_pin(words, layout, technology)
        elif section in ("NETS", "SPECIALNETS"):
            read_net(words, section == "SPECIALNETS", layout, technology)
        elif section == "FILLS":
            read_fill(words, layout)
        elif section == "NONDEFAULTRULES":
            read_rule(words, layout)
    if layout.die is None:
        raise ParseError("%s: no DIEAREA" % path)
    if not counts["COMPONENTS"]:
        raise ParseError("%s: no COMPONENTS" % path)
    return layout, counts


def read_component(words, layout, technology):
    name, master = words[1], words[2]
    if master not in technology.masters:
        raise ParseError("component %s: cell %s is in no LEF" % (name, master))
    status = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            status = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            break
        if word == "UNPLACED":
            break
    width, height = technology.masters[master]
    width, height = round(width * layout.units), round(height * layout.units)
    if status is None:
        layout.components.append((name, master, None))
        return
    x, y, orient = status
    box = orient_box((0, 0, width, height), orient, width, height)
    layout.components.append((name, master, (x + box[0], y + box[1], x + box[2], y + box[3])))


def read_pin(words, layout, technology):
    name = words[1]
    use = "SIGNAL"
    shapes = []
    place = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            use = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 1
            first, index = points_of(words, index)
            second, index = points_of(words, index)
            shapes.append((layer, (int(first[0]), int(first[1]), int(second[0]), int(second[1]))))
            continue
        elif word == "VIA":
            via = words[index + 1]
            point, index = points_of(words, index + 2)
            for via_layer, box in via_shapes(via, layout, technology):
                shapes.append((via_layer, (int(point[0]) + box[0], int(point[1]) + box[1],
                                           int(point[0]) + box[2], int(point[1]) + box[3])))
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            point, index = points_of(words, index + 1)
            place = (int(point[0]), int(point[1]), words[index])
            index += 1
            flush(name, use, shapes, place, layout)
            shapes = []
            continue
        index += 1
    if shapes:
        if place is None:
            raise ParseError("pin %s has shapes but no place" % name)
        flush(name, use, shapes, place, layout)


def flush(name, use, shapes, place, layout):
    x, y, orient = place
    for layer, box in shapes:
        low_x, low_y, high_x, high_y = min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])
        if orient in ("N",):
            moved = (low_x, low_y, high_x, high_y)
        else:
            # Pin geometry turns about the pin's origin.
            moved = orient_box((low_x, low_y, high_x, high_y), orient, 0, 0)
        layout.shapes.append((layer, (x + moved[0], y + moved[1], x + moved[2], y + moved[3]), "PIN " + name, use))


def read_net(words, special, layout, technology):
    name = words[1]
    use = "SIGNAL"
    rule = None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words):
            if words[index + 1] == "USE":
                use = words[index + 2]
            elif words[index + 1] == "NONDEFAULTRULE":
                rule = words[index + 2]

    def width_rule(layer):
        if rule and (rule, layer) in layout.rule_widths:
            return layout.rule_widths[(rule, layer)]
        if layer not in technology.widths:
            raise ParseError("net %s: layer %s has no width" % (name, layer))
        return round(technology.widths[layer] * layout.units)

    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_wiring(words, index, name, use, special, layout, technology, width_rule)
                continue
            if keyword == "RECT" and special:
                layer = words[index + 2]
                position = index + 3
                if words[position] == "+":
                    position += 3
                first, position = points_of(words, position)
                second, position = points_of(words, position)
                values = [int(value) for value in first[:2] + second[:2]]
                layout.shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3])), name, use))
                index = position
                continue
            if keyword == "POLYGON" and special:
                layer = words[index + 2]
                position = index + 3
                values = []
                while position < len(words) and words[position] != "+":
                    if words[position].lstrip("-").isdigit():
                        values.append(int(words[position]))
                    position += 1
                xs, ys = values[0::2], values[1::2]
                layout.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), name, use))
                index = position
                continue
        index += 1


def read_fill(words, layout):
    layer = None
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
        elif words[index] == "RECT" and layer:
            first, index = points_of(words, index + 1)
            second, index = points_of(words, index)
            values = [int(value) for value in first[:2] + second[:2]]
            layout.shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3])), "FILL", "FILL"))
            continue
        elif words[index] == "POLYGON" and layer:
            position = index + 1
            values = []
            while position < len(words) and words[position] not in ("RECT", "POLYGON", "+"):
                if words[position].lstrip("-").isdigit():
                    values.append(int(words[position]))
                position += 1
            xs, ys = values[0::2], values[1::2]
            layout.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), "FILL", "FILL"))
            index = position
            continue
        index += 1


def read_rule(words, layout):
    name = words[1]
    index = 2
    while index < len(words):
        if words[index] == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
            layout.rule_widths[(name, words[index + 1])] = int(words[index + 3])
        index += 1
