#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets held against a layout DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
TURNED = {"W", "E", "FW", "FE"}

STREAM_IN = re.compile(r"^s_axis_")
STREAM_OUT = re.compile(r"^m_axis_")
NORTH_PORTS = re.compile(r"^(s_axil_|scan_|test_mode$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)")
CENTRE_PORTS = {"core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"}
RESET_PORTS = ("core_rst_n", "cfg_rst_n")
REPEATERS = {re.compile(r"^sg13g2_buf_\d+$"): ("A", "X", 0), re.compile(r"^sg13g2_inv_\d+$"): ("A", "Y", 1)}
CLOCK_CELLS = {**REPEATERS, re.compile(r"^sg13g2_slgcp_\d+$"): ("CLK", "GCLK", 0)}
TIE_HIGH = {"sg13g2_tiehi": "L_HI"}
TIES = {"sg13g2_tielo": "L_LO", **TIE_HIGH}

# Clock ports in the order in which a chain passes their domains, and the
# lockup flop that must stand where it passes from the first to the second,
# clocked on the falling edge of the second.
SCAN_DOMAINS = ("cfg_clk", "core_clk")
LOCKUP = re.compile(r"^sg13g2_dfrbpq_\d+$")

# Limits that the floorplan holds to, beside the flow settings
UTILIZATION_TOLERANCE = 1.0      # points around the target, at the floorplan
ASPECT_TOLERANCE = 0.005
CHAIN_SPREAD = 0.10
CENTRE_BAND = 0.05               # share of the die width either side of the middle
SCAN_ENABLE_FANOUT = 8
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_TOP_LAYER = "TopMetal1"


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_setup(path):
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            if value.startswith('"') and value.endswith('"'):
                value = value[1:-1]
            settings[match.group(1)] = value
    needed = ["aspect_ratio", "target_utilization", "keepout_ratio", "core_margin_x",
              "core_margin_y", "signal_layers", "clock_layers", "scan_chains", "die_height",
              "spare_prefix", "spare_groups"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ParseError("%s does not set %s" % (path, ", ".join(missing)))
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.masters = {}
        self.layers = []
        self.via_layers = {}
        self.site = None


def read_lef(path, library):
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            kind = None
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:1] == ["TYPE"]:
                    kind = inner[1]
                if inner[:2] == ["END", name]:
                    break
            if kind == "ROUTING" and name not in library.layers:
                library.layers.append(name)
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            layers = []
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:1] == ["LAYER"]:
                    layers.append(inner[1])
                if inner[:2] == ["END", name]:
                    break
            library.via_layers[name] = layers
        elif words[0] == "SITE" and len(words) == 2:
            name = words[1]
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:1] == ["SIZE"] and name == "CoreSite":
                    library.site = (float(inner[1]), float(inner[3]))
                if inner[:2] == ["END", name]:
                    break
        elif words[0] == "MACRO" and len(words) == 2:
            name = words[1]
            master = {"class": "", "size": None, "pins": {}, "supplies": set()}
            pin = None
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:1] == ["CLASS"] and pin is None:
                    master["class"] = " ".join(inner[1:]).rstrip(" ;")
                elif inner[:1] == ["SIZE"]:
                    master["size"] = (float(inner[1]), float(inner[3]))
                elif inner[:1] == ["PIN"] and len(inner) >= 2:
                    pin = inner[1]
                    master["pins"][pin] = None
                elif inner[:1] == ["DIRECTION"] and pin is not None:
                    master["pins"][pin] = inner[1].rstrip(";")
                elif inner[:1] == ["USE"] and pin is not None and inner[1].rstrip(";") in ("POWER", "GROUND"):
                    master["supplies"].add(pin)
                elif inner[:2] == ["END", pin]:
                    pin = None
                elif inner[:2] == ["END", name]:
                    break
            if master["size"] is None:
                raise ParseError("%s: macro %s has no size" % (path, name))
            library.masters[name] = master


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.nets = {}
        self.wires = []


def statements(tokens, start):
    current = []
    for index in range(start, len(tokens)):
        token = tokens[index]
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def points_after(words, start):
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        points.append(words[index + 1:close])
        index = close + 1
    return points, index


def read_section(tokens, name):
    """Statements between NAME n ; and END NAME."""
    try:
        begin = tokens.index(name)
    except ValueError:
        return None
    try:
        end = tokens.index("END", begin)
        while tokens[end + 1] != name:
            end = tokens.index("END", end + 1)
    except (ValueError, IndexError):
        raise ParseError("section %s has no END" % name)
    body = tokens[begin + 3:end]
    result = []
    current = []
    for token in body:
        if token == ";":
            if current:
                result.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise ParseError("section %s ends inside a statement" % name)
    return result


def routing_shapes(words, special):
    """Segments and vias of ROUTED, FIXED and NEW parts: (layer, box or point, via)."""
    shapes = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
            index += 1
            if words[index - 1] == "SHIELD":
                index += 1
            layer = words[index]
            index += 1
            width = 0.0
            if special and index < len(words) and re.match(r"^-?\d+$", words[index]):
                width = float(words[index])
                index += 1
            while index < len(words) and words[index] == "+":
                index += 2
                if words[index - 1] == "SHAPE" or words[index - 1] == "STYLE":
                    continue
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = previous[0] if values[0] == "*" else float(values[0])
                    y = previous[1] if values[1] == "*" else float(values[1])
                    if previous is not None:
                        shapes.append((layer, (min(previous[0], x) - width / 2, min(previous[1], y) - width / 2,
                                               max(previous[0], x) + width / 2, max(previous[1], y) + width / 2), None))
                    previous = (x, y)
                    index = close + 1
                elif words[index] == "RECT":
                    close = words.index(")", index)
                    index = close + 1
                elif words[index] == "VIRTUAL":
                    close = words.index(")", index + 1)
                    index = close + 1
                    previous = None
                else:
                    if previous is not None:
                        shapes.append((None, (previous[0], previous[1], previous[0], previous[1]), words[index]))
                    index += 1
            continue
        index += 1
    return shapes


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    tokens = re.sub(r"([();])", r" \1 ", text).split()
    layout = Layout()

    for words in statements(tokens, 0):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout.units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            points, _ = points_after(words, 1)
            xs = [float(point[0]) for point in points]
            ys = [float(point[1]) for point in points]
            layout.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[:1] == ["ROW"]:
            step = words.index("STEP")
            layout.rows.append({"site": words[2], "x": float(words[3]), "y": float(words[4]),
                                "count": int(words[step - 3]), "step": float(words[step + 1])})
        elif words[:1] in (["COMPONENTS"], ["VIAS"], ["PINS"], ["NETS"], ["SPECIALNETS"], ["BLOCKAGES"]):
            break
    if layout.units is None or layout.die is None:
        raise ParseError("no UNITS or DIEAREA")

    for words in read_section(tokens, "VIAS") or []:
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers = [words[index + 1], words[index + 2], words[index + 3]]
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                if words[index + 1] not in layers:
                    layers.append(words[index + 1])
        layout.vias[words[1]] = layers

    components = read_section(tokens, "COMPONENTS")
    if components is None:
        raise ParseError("no COMPONENTS section")
    for words in components:
        if words[0] != "-" or len(words) < 3:
            raise ParseError("cannot read component %s" % " ".join(words[:4]))
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(words):
                entry["status"] = word
                entry["x"] = float(words[index + 2])
                entry["y"] = float(words[index + 3])
                entry["orient"] = words[index + 5]
        layout.components[words[1]] = entry

    for words in read_section(tokens, "PINS") or []:
        entry = {"net": None, "use": "SIGNAL", "layers": [], "rects": [], "x": None, "y": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                points, after = points_after(words, index + 2)
                entry["layers"].append(words[index + 1])
                entry["rects"].append([float(value) for point in points for value in point[:2]])
                index = after
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["x"] = float(words[index + 2])
                entry["y"] = float(words[index + 3])
            index += 1
        layout.pins[words[1]] = entry

    for words in read_section(tokens, "BLOCKAGES") or []:
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        for index, word in enumerate(words):
            if word == "RECT":
                points, _ = points_after(words, index + 1)
                box = (float(points[0][0]), float(points[0][1]), float(points[1][0]), float(points[1][1]))
                layout.blockages.append((kind, layer, box))

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for words in read_section(tokens, section) or []:
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                connections.append(tuple(words[index + 1:close][:2]))
                index = close + 1
            if not special:
                layout.nets[name] = connections
            for layer, box, via in routing_shapes(words[index:], special):
                layout.wires.append((name, special, layer, box, via))
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print("MISS  %s" % text)

    @staticmethod
    def note(text):
        print("      %s" % text)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(entry, library):
    size = library.masters[entry["master"]]["size"]
    width, height = size
    if entry["orient"] in TURNED:
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def layer_index(library, name):
    if name not in library.layers:
        raise ParseError("layer %s is not a routing layer of the LEF" % name)
    return library.layers.index(name)


def check_geometry(layout, library, settings, report, floorplan_stage):
    scale = layout.units
    die = tuple(value / scale for value in layout.die)
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    report.note("die %.2f x %.2f um, width over height %.4f" % (width, height, width / height))
    if abs(width / height - aspect) > ASPECT_TOLERANCE * aspect:
        report.miss("width over height is %.4f, the flow sets %.2f" % (width / height, aspect))
    frozen = settings["die_height"].strip()
    if frozen and abs(height - float(frozen)) > 3.78:
        report.miss("die height %.2f um differs from the frozen %s um" % (height, frozen))

    side = float(settings["keepout_ratio"]) * height
    keepout = (die[2] - side, die[1], die[2], die[1] + side)
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    report.note("keep-out %.2f um square at (%.2f, %.2f)" % (side, keepout[0], keepout[1]))
    return die, core, keepout


def check_keepout(layout, library, keepout, report):
    scale = layout.units
    placement = False
    routing = set()
    for kind, layer, box in layout.blockages:
        box = tuple(value / scale for value in box)
        covers = box[0] <= keepout[0] + 0.01 and box[1] <= keepout[1] + 0.01 and \
            box[2] >= keepout[2] - 0.01 and box[3] >= keepout[3] - 0.01
        if covers and kind == "PLACEMENT":
            placement = True
        if covers and kind == "LAYER":
            routing.add(layer)
    if not placement:
        report.miss("no placement blockage covers the keep-out")
    for layer in ("Metal1", "Metal2", "Metal3"):
        if layer not in routing:
            report.miss("no routing blockage on %s covers the keep-out" % layer)

    for row in layout.rows:
        site = library.site or (0.48, 3.78)
        box = (row["x"] / scale, row["y"] / scale,
               row["x"] / scale + row["count"] * row["step"] / scale, row["y"] / scale + site[1])
        if overlaps(box, keepout):
            report.miss("row at (%.2f, %.2f) reaches into the keep-out" % (box[0], box[1]))
            break

    inside = [name for name, entry in layout.components.items()
              if entry["x"] is not None and entry["master"] in library.masters
              and overlaps(tuple(v / scale for v in component_box(entry, library)), keepout)]
    if inside:
        report.miss("%d instances in the keep-out, such as %s" % (len(inside), inside[0]))

    low_layers = {"Metal1", "Metal2", "Metal3"}
    shapes = 0
    example = None
    for name, special, layer, box, via in layout.wires:
        box = tuple(value / scale for value in box)
        if via is not None:
            layers = set(layout.vias.get(via) or library.via_layers.get(via) or [])
            hit = bool(layers & low_layers) and keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]
        else:
            hit = layer in low_layers and overlaps(box, keepout)
        if hit:
            shapes += 1
            example = example or "%s on %s" % (name, via or layer)
    for name, entry in layout.pins.items():
        for layer, rect in zip(entry["layers"], entry["rects"]):
            if layer in low_layers and entry["x"] is not None and len(rect) == 4:
                box = ((entry["x"] + rect[0]) / scale, (entry["y"] + rect[1]) / scale,
                       (entry["x"] + rect[2]) / scale, (entry["y"] + rect[3]) / scale)
                if overlaps(box, keepout):
                    shapes += 1
                    example = example or "pin %s" % name
    if shapes:
        report.miss("%d Metal1 to Metal3 shapes in the keep-out, such as %s" % (shapes, example))


def check_macros(layout, library, die, core, keepout, report):
    scale = layout.units
    site_width, row_height = library.site or (0.48, 3.78)
    row_x = min((row["x"] for row in layout.rows), default=core[0] * scale) / scale
    row_y = min((row["y"] for row in layout.rows), default=core[1] * scale) / scale
    macros = {name: entry for name, entry in layout.components.items()
              if library.masters.get(entry["master"], {}).get("class", "").startswith("BLOCK")}
    report.note("%d macros" % len(macros))
    boxes = {}
    for name, entry in sorted(macros.items()):
        if entry["x"] is None:
            report.miss("macro %s is not placed" % name)
            continue
        orientation = ORIENTATIONS.get(entry["orient"], entry["orient"])
        if entry["orient"] not in ("N", "FS"):
            report.miss("macro %s in orientation %s, only R0 and MX are allowed" % (name, orientation))
        box = tuple(value / scale for value in component_box(entry, library))
        boxes[name] = box
        x, y = box[0], box[1]
        if round(x / 0.005, 6) % 1 or round(y / 0.005, 6) % 1:
            report.miss("macro %s at (%.4f, %.4f) is off the manufacturing grid" % (name, x, y))
        if abs(((x - row_x) / site_width) - round((x - row_x) / site_width)) > 1e-6 or \
                abs(((y - row_y) / row_height) - round((y - row_y) / row_height)) > 1e-6:
            report.miss("macro %s at (%.2f, %.2f) is off the site and row grid" % (name, x, y))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            report.miss("macro %s leaves the core" % name)
        if overlaps(box, keepout):
            report.miss("macro %s reaches into the keep-out" % name)
        report.note("macro %-40s %-3s (%.2f, %.2f)" % (name, orientation, x, y))
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                report.miss("macros %s and %s overlap" % (names[first], names[second]))
    return macros, boxes


def check_utilization(layout, library, core, keepout, settings, report, label, hold_target):
    scale = layout.units
    cells = 0.0
    macros = 0.0
    for entry in layout.components.values():
        master = library.masters.get(entry["master"])
        if master is None:
            raise ParseError("no LEF for %s" % entry["master"])
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif "SPACER" in master["class"] or "decap" in entry["master"] or "fill" in entry["master"]:
            continue
        else:
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    clipped = (max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0])) *
               max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1])))
    own = 100 * (cells + macros) / (core_area - clipped)
    plain = 100 * (cells + macros) / core_area
    report.note("%s: cells %.0f um2, macros %.0f um2, utilization %.2f%% over the core less the keep-out "
                "(%.2f%% with the keep-out counted as core)" % (label, cells, macros, own, plain))
    target = 100 * float(settings["target_utilization"])
    if hold_target and abs(own - target) > UTILIZATION_TOLERANCE:
        report.miss("%s utilization %.2f%% is not within %.1f points of %.0f%%" % (label, own, UTILIZATION_TOLERANCE, target))


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name.replace("\\", ""))
    return int(match.group(1)) if match else None


def check_pins(layout, library, die, keepout, macros, boxes, report):
    scale = layout.units
    if not layout.pins:
        report.miss("no pins")
        return
    banks = sorted((name for name, entry in macros.items() if "256x48" in entry["master"]),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    channels = None
    if len(banks) == 4:
        channels = ((boxes[banks[0]][3], boxes[banks[1]][1]), (boxes[banks[2]][3], boxes[banks[3]][1]))
    else:
        report.miss("%d corner-turn banks, 4 expected" % len(banks))
    counts = collections.Counter()
    width = die[2] - die[0]
    top = SUPPLY_TOP_LAYER
    for name, entry in sorted(layout.pins.items()):
        plain = name.replace("\\", "")
        if entry["x"] is None:
            report.miss("pin %s is not placed" % plain)
            continue
        x, y = entry["x"] / scale, entry["y"] / scale
        if entry["use"] in ("POWER", "GROUND"):
            for layer in entry["layers"]:
                if layer != top:
                    report.miss("supply pin %s on %s, the block's supply pins are on %s" % (plain, layer, top))
                    break
            continue
        for layer in entry["layers"]:
            if layer_index(library, layer) > layer_index(library, SIGNAL_TOP_LAYER):
                report.miss("pin %s on %s, above %s" % (plain, layer, SIGNAL_TOP_LAYER))
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if STREAM_IN.match(plain):
            wanted = "west"
        elif STREAM_OUT.match(plain):
            wanted = "east"
        elif NORTH_PORTS.match(plain):
            wanted = "north"
        else:
            report.miss("pin %s belongs to no interface" % plain)
            continue
        counts[side] += 1
        if side != wanted:
            report.miss("pin %s on the %s edge, its interface is on the %s" % (plain, side, wanted))
            continue
        bit = bus_index(plain)
        if plain.startswith("s_axis_tdata") and channels and bit is not None:
            low, high = channels[0] if bit < 48 else channels[1]
            if not low <= y <= high:
                report.miss("pin %s at y %.2f does not face channel %s (%.2f to %.2f)"
                            % (plain, y, "A" if bit < 48 else "B", low, high))
        if STREAM_OUT.match(plain) and y <= keepout[3]:
            report.miss("pin %s at y %.2f is not above the keep-out" % (plain, y))
        if plain in CENTRE_PORTS and abs(x - (die[0] + die[2]) / 2) > CENTRE_BAND * width:
            report.miss("pin %s at x %.2f is not at the centre of the north edge" % (plain, x))
    report.note("signal pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))


def check_layers(layout, library, settings, report):
    top = layer_index(library, SIGNAL_TOP_LAYER)
    for key in ("signal_layers", "clock_layers"):
        parts = settings[key].split("-")
        if len(parts) != 2:
            raise ParseError("cannot read %s '%s'" % (key, settings[key]))
        low, high = (layer_index(library, part) for part in parts)
        if low > high or high > top:
            report.miss("%s %s reach beyond Metal1 to %s" % (key, settings[key], SIGNAL_TOP_LAYER))
    report.note("routing layers: signals %s, clocks %s" % (settings["signal_layers"], settings["clock_layers"]))
    above = collections.Counter()
    for name, special, layer, box, via in layout.wires:
        if special:
            layers = [layer] if via is None else (layout.vias.get(via) or library.via_layers.get(via) or [])
            if any(item == "TopMetal2" or item == "TopVia2" for item in layers if item):
                above["TopMetal2 " + name] += 1
            continue
        if via is None and layer is not None and layer_index(library, layer) > top:
            above[name] += 1
    for name, count in sorted(above.items())[:5]:
        report.miss("%s: %d shapes above the allowed layers" % (name, count))


def check_scan(layout, library, settings, report):
    master_of = {name: entry["master"] for name, entry in layout.components.items()}
    scan_cells = {name for name, master in master_of.items()
                  if "SCD" in library.masters.get(master, {}).get("pins", ())}
    spare_flops = {name for name in scan_cells if name.startswith(settings["spare_prefix"])}
    flops = scan_cells - spare_flops
    lockups = {name for name, master in master_of.items() if LOCKUP.match(master)}
    if not flops:
        report.miss("no scan flops")
        return
    net_of = {}
    loads = collections.defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    # Drivers of clock nets and tie nets
    drivers = {}
    for (inst, pin), net in net_of.items():
        master = master_of.get(inst, "")
        if TIE_HIGH.get(master) == pin:
            drivers[net] = (inst, None, 0)
        for pattern, (input_pin, output_pin, inversion) in CLOCK_CELLS.items():
            if pattern.match(master) and pin == output_pin:
                drivers[net] = (inst, input_pin, inversion)
    clock_ports = {net_of[("PIN", port)]: port for port in SCAN_DOMAINS if ("PIN", port) in net_of}

    def clock_domain(inst):
        """Clock port and parity of inversion that reach a clock pin."""
        net, parity, seen = net_of.get((inst, "CLK")), 0, set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in clock_ports:
                return clock_ports[net], parity
            driver, input_pin, inversion = drivers.get(net, (None, None, 0))
            if input_pin is None:
                return None
            parity ^= inversion
            net = net_of.get((driver, input_pin))
        return None

    def tied_high(inst, pin):
        driver = drivers.get(net_of.get((inst, pin)))
        return driver is not None and driver[1] is None

    def repeater(inst):
        """Input pin, output pin and inversion of a buffer or an inverter."""
        master = master_of.get(inst, "")
        for pattern, pins in REPEATERS.items():
            if pattern.match(master):
                return pins
        return None

    def forward(net, pin_name):
        """Loads with this pin, and ports, found through buffers and inverters,
        each with the parity of the inverters passed."""
        found, ports, seen, pending = [], [], set(), [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                pins = repeater(inst)
                if inst == "PIN":
                    ports.append((pin, parity))
                elif pin == pin_name and inst in scan_cells:
                    found.append((inst, parity))
                elif pin_name == "SCD" and pin == "D" and inst in lockups:
                    found.append((inst, parity))
                elif pins and pin == pins[0] and (inst, pins[1]) in net_of:
                    pending.append((net_of[(inst, pins[1])], parity ^ pins[2]))
        return found, ports

    chains = int(settings["scan_chains"])
    synchronizers = set()
    for port in RESET_PORTS:
        if ("PIN", port) in net_of:
            for pin_name in ("D", "RESET_B"):
                found, _ = forward(net_of[("PIN", port)], pin_name)
                synchronizers.update(inst for inst, parity in found)

    visited = set()
    lengths = []
    crossings = []
    for chain in range(chains):
        start = ("PIN", "scan_in[%d]" % chain)
        if start not in net_of:
            report.miss("scan_in[%d] drives nothing" % chain)
            continue
        net = net_of[start]
        length = 0
        last = None
        sequence = []
        while True:
            found, ports = forward(net, "SCD")
            if len(found) > 1:
                report.miss("chain %d splits after %s" % (chain, last or "scan_in"))
                break
            if found:
                flop, parity = found[0]
                if parity:
                    report.miss("chain %d inverts between %s and %s" % (chain, last or "scan_in", flop))
                if flop in visited:
                    report.miss("chain %d meets %s a second time" % (chain, flop))
                    break
                visited.add(flop)
                if flop in spare_flops:
                    report.miss("chain %d passes through the spare flop %s" % (chain, flop))
                else:
                    sequence.append(flop)
                if flop in flops:
                    length += 1
                    last = flop
                if (flop, "Q") not in net_of:
                    report.miss("chain %d stops at %s, whose Q is open" % (chain, flop))
                    break
                net = net_of[(flop, "Q")]
                continue
            if ("scan_out[%d]" % chain, 0) in ports:
                break
            if ("scan_out[%d]" % chain, 1) in ports:
                report.miss("chain %d inverts on the way to scan_out[%d]" % (chain, chain))
                break
            report.miss("chain %d does not reach scan_out[%d] after %s" % (chain, chain, last or "scan_in"))
            break
        if last in synchronizers:
            report.miss("chain %d ends on the reset synchronizer stage %s" % (chain, last))
        lengths.append(length)
        crossings.append(check_chain_domains(chain, sequence, flops, clock_domain, tied_high, report))
    report.note("scan chains: %s" % ", ".join(str(length) for length in lengths))
    report.note("domain changes per chain: %s" % ", ".join(str(count) for count in crossings))
    stray = lockups - visited
    if stray:
        report.miss("%d lockup flops on no chain, such as %s" % (len(stray), sorted(stray)[0]))
    if len(lengths) == chains and min(lengths) > 0:
        if max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
            report.miss("chain lengths %d to %d differ by more than %.0f%%"
                        % (min(lengths), max(lengths), 100 * CHAIN_SPREAD))
    missing = flops - visited
    if missing:
        report.miss("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    for flop in sorted(spare_flops):
        domain = clock_domain(flop)
        if domain is not None:
            report.miss("spare flop %s is clocked from %s" % (flop, domain[0]))

    if ("PIN", "scan_en") not in net_of:
        report.miss("scan_en drives nothing")
        return
    reached, inverted, fanout, seen = set(), set(), 0, set()
    pending = [(net_of[("PIN", "scan_en")], 0)]
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        fanout = max(fanout, len(loads[current]) - 1)
        for inst, pin in loads[current]:
            pins = repeater(inst)
            if pin == "SCE" and inst in scan_cells:
                (inverted if parity else reached).add(inst)
            elif pins and pin == pins[0] and (inst, pins[1]) in net_of:
                pending.append((net_of[(inst, pins[1])], parity ^ pins[2]))
    for flop in sorted((reached | inverted) & spare_flops):
        report.miss("spare flop %s takes scan_en" % flop)
    inverted -= spare_flops
    if inverted:
        report.miss("%d scan flops take scan_en inverted" % len(inverted))
    report.note("scan_en tree: %d nets, largest fanout %d, %d of %d flops"
                % (len(seen), fanout, len(reached & flops), len(flops)))
    if flops - reached:
        report.miss("%d scan flops whose SCE scan_en does not reach" % len(flops - reached))
    if fanout > SCAN_ENABLE_FANOUT:
        report.miss("a net of the scan_en tree drives %d pins, over %d" % (fanout, SCAN_ENABLE_FANOUT))


def check_chain_domains(chain, sequence, flops, clock_domain, tied_high, report):
    """Holds one chain to a single change of domain, from the first to the
    second, through one lockup on the falling edge of the second. Returns the
    number of changes."""
    first, second = SCAN_DOMAINS
    faults = collections.OrderedDict()

    def fault(kind, where):
        faults.setdefault(kind, []).append(where)

    changes = 0
    previous = None
    waiting = []
    for inst in sequence:
        if inst not in flops:
            waiting.append(inst)
            continue
        domain = clock_domain(inst)
        if domain is None:
            fault("has flops clocked from neither %s" % " nor ".join(SCAN_DOMAINS), "at " + inst)
            continue
        port, inverted = domain
        if inverted:
            fault("has flops on the falling edge of %s" % port, "at " + inst)
        if previous is not None and port != previous[0]:
            changes += 1
            where = "between %s and %s" % (previous[1], inst)
            if (previous[0], port) != SCAN_DOMAINS:
                fault("passes from %s to %s" % (previous[0], port), where)
            elif len(waiting) != 1:
                fault("crosses from %s to %s without a lockup flop" % (first, second), where)
            else:
                lockup = waiting[0]
                if clock_domain(lockup) != (second, 1):
                    fault("has a lockup off the falling edge of %s" % second, "at " + lockup)
                elif not tied_high(lockup, "RESET_B"):
                    fault("has a lockup whose RESET_B is not tied high", "at " + lockup)
                else:
                    report.note("chain %d crosses from %s to %s through lockup %s" % (chain, first, second, lockup))
        elif waiting:
            fault("has a lockup where it stays in %s" % port, "at " + waiting[0])
        waiting = []
        previous = (port, inst)
    if waiting:
        fault("has a lockup after its last scan flop", "at " + waiting[0])
    if changes > 1:
        fault("changes clock domain %d times, at most once is allowed" % changes, "")
    for kind, places in faults.items():
        count = " %d times, first" % len(places) if len(places) > 1 else ""
        report.miss(("chain %d %s%s %s" % (chain, kind, count, places[0])).rstrip())
    return changes


def check_spares(layout, library, settings, report):
    """Holds the spare cells to fixed places, inputs held by a spare tie cell
    and open outputs."""
    prefix = settings["spare_prefix"]
    spares = {name: entry for name, entry in layout.components.items() if name.startswith(prefix)}
    net_of = {}
    loads = collections.Counter()
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net] += 1
    tie_nets = {net_of.get((name, TIES[entry["master"]])) for name, entry in spares.items()
                if entry["master"] in TIES}
    tie_nets.discard(None)

    groups = {match.group(1) for match in (re.match(re.escape(prefix) + r"(\d+)_", name) for name in spares) if match}
    area = 0.0
    faults = collections.OrderedDict()
    for name, entry in sorted(spares.items()):
        master = library.masters.get(entry["master"])
        if master is None:
            raise ParseError("no LEF for %s" % entry["master"])
        area += master["size"][0] * master["size"][1]
        if entry["status"] != "FIXED":
            faults.setdefault("spare cells not fixed", []).append(name)
        if entry["master"] in TIES:
            continue
        for pin, direction in sorted(master["pins"].items()):
            if pin in master["supplies"]:
                continue
            net = net_of.get((name, pin))
            if direction == "INPUT" and net not in tie_nets:
                faults.setdefault("spare inputs held by no spare tie cell", []).append("%s/%s" % (name, pin))
            elif direction == "OUTPUT" and net is not None and loads[net] > 1:
                faults.setdefault("spare outputs with loads", []).append("%s/%s" % (name, pin))
    report.note("spare cells: %d groups, %d cells, %.1f um2" % (len(groups), len(spares), area))
    if len(groups) != int(settings["spare_groups"]):
        report.miss("%d spare groups, the flow sets %s" % (len(groups), settings["spare_groups"]))
    for kind, places in faults.items():
        report.miss("%d %s, such as %s" % (len(places), kind, places[0]))


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or later DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, held to the target utilization")
    parser.add_argument("--setup", required=True, help="flow settings (setup.tcl)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    options = parser.parse_args()

    report = Report()
    try:
        settings = read_setup(options.setup)
        library = Library()
        for path in options.lef:
            read_lef(path, library)
        layout = read_def(options.def_file)
        print("check_floorplan: %s" % options.def_file)
        die, core, keepout = check_geometry(layout, library, settings, report, False)
        check_keepout(layout, library, keepout, report)
        macros, boxes = check_macros(layout, library, die, core, keepout, report)
        check_pins(layout, library, die, keepout, macros, boxes, report)
        check_layers(layout, library, settings, report)
        check_scan(layout, library, settings, report)
        check_spares(layout, library, settings, report)
        check_utilization(layout, library, core, keepout, settings, report, "layout", False)
        if options.floorplan:
            floorplan = read_def(options.floorplan)
            check_utilization(floorplan, library, core, keepout, settings, report, "floorplan", True)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print("check_floorplan: cannot check: %s" % error)
        return 1
    if report.misses:
        print("check_floorplan: %d misses" % len(report.misses))
        return 1
    print("check_floorplan: all targets held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
