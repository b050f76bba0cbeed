#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# approved_cells.py
# Approved cell list derived from Liberty by function
# ----------------------------------------------------------------------------

import argparse
import itertools
import os
import re
import statistics
import sys

DEFAULT_LIBERTY = ("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/"
                   "sg13g2_stdcell_slow_1p08V_125C.lib")

# A buffer counts as a delay cell when its intrinsic delay exceeds the
# fastest buffer's by this factor.
DELAY_CELL_RATIO = 1.8


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        tokens = tokenize(handle.read())
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced '}' in %s" % path)
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value_tokens = []
            position += 2
            while position < count and tokens[position] not in (";", "}"):
                value_tokens.append(tokens[position])
                position += 1
            stack[-1].attributes[name] = " ".join(value_tokens).strip('"')
            continue
        if following == "(":
            position += 2
            arguments = []
            while position < count and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = ", ".join(arguments)
            continue
        raise ValueError("unexpected token '%s' in %s" % (token, path))
    if len(stack) != 1:
        raise ValueError("unterminated group in %s" % path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("%s holds no single library group" % path)
    return libraries[0]


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^])")


def function_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError("cannot read function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def compile_function(text):
    """Return (evaluate(values), names) for a Liberty function string."""
    tokens = function_tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1")
                                      or re.match(r"[A-Za-z_]", token))

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = (lambda a, b: lambda v: a(v) or b(v))(left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = (lambda a, b: lambda v: a(v) != b(v))(left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            left = (lambda a, b: lambda v: a(v) and b(v))(left, right)
        return left

    def parse_unary():
        if peek() == "!":
            take()
            operand = parse_unary()
            return lambda v: not operand(v)
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = (lambda a: lambda v: not a(v))(operand)
        return operand

    def parse_primary():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError("unbalanced parenthesis in '%s'" % text)
            return inner
        if token == "0":
            return lambda v: False
        if token == "1":
            return lambda v: True
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("cannot read function '%s'" % text)
        names.add(token)
        return lambda v: v[token]

    names = set()
    evaluate = parse_or()
    if peek() is not None:
        raise ValueError("trailing text in function '%s'" % text)
    return evaluate, names


def truth_table(evaluate, inputs):
    table = []
    for values in itertools.product((False, True), repeat=len(inputs)):
        table.append(bool(evaluate(dict(zip(inputs, values)))))
    return table


def is_four_input_mux(evaluate, inputs):
    if len(inputs) != 6:
        return False
    for selects in itertools.permutations(inputs, 2):
        data = [name for name in inputs if name not in selects]
        chosen = []
        for select_values in itertools.product((False, True), repeat=2):
            follows = None
            for candidate in data:
                matches = True
                for data_values in itertools.product((False, True), repeat=4):
                    values = dict(zip(data, data_values))
                    values.update(zip(selects, select_values))
                    if bool(evaluate(values)) != values[candidate]:
                        matches = False
                        break
                if matches:
                    follows = candidate
                    break
            if follows is None:
                break
            chosen.append(follows)
        if len(chosen) == 4 and len(set(chosen)) == 4:
            return True
    return False


def wide_gate_kind(evaluate, inputs):
    if len(inputs) != 4:
        return None
    table = truth_table(evaluate, inputs)
    kinds = {
        "AND": [all(values) for values in itertools.product((False, True), repeat=4)],
        "OR": [any(values) for values in itertools.product((False, True), repeat=4)],
    }
    kinds["NAND"] = [not value for value in kinds["AND"]]
    kinds["NOR"] = [not value for value in kinds["OR"]]
    for kind, reference in kinds.items():
        if table == reference:
            return kind
    return None


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def intrinsic_delay(pin):
    smallest = None
    for timing in pin.children("timing"):
        for table in timing.groups:
            if table.kind not in ("cell_rise", "cell_fall"):
                continue
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                 table.attributes.get("values", ""))
            for number in numbers:
                value = float(number)
                smallest = value if smallest is None else min(smallest, value)
    return smallest


def pins_of(cell):
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))
    return pins


def classify(library):
    cells = {}
    buffers = {}
    for cell in library.children("cell"):
        name = cell.args[0]
        pins = pins_of(cell)
        inputs = sorted(pin.args[0] for pin in pins
                        if pin.attributes.get("direction") == "input")
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        reasons = []

        is_clock_gate = "clock_gating_integrated_cell" in cell.attributes
        if cell.children("latch") and not is_clock_gate:
            reasons.append("latch")
        if any("three_state" in pin.attributes for pin in outputs):
            reasons.append("three-state output")
        for flop in cell.children("ff"):
            if "clear" in flop.attributes and "preset" in flop.attributes:
                reasons.append("flop with set and reset")

        sequential = bool(cell.children("ff") or cell.children("latch")
                          or cell.children("statetable"))
        if not sequential and len(outputs) == 1 and "function" in outputs[0].attributes:
            evaluate, names = compile_function(outputs[0].attributes["function"])
            unknown = names - set(inputs)
            if unknown:
                raise ValueError("%s: function names %s, which are no inputs"
                                 % (name, ", ".join(sorted(unknown))))
            if is_four_input_mux(evaluate, inputs):
                reasons.append("four-input mux")
            kind = wide_gate_kind(evaluate, inputs)
            if kind:
                reasons.append("four-input %s" % kind)
            if len(inputs) == 1 and truth_table(evaluate, inputs) == [False, True]:
                buffers[name] = intrinsic_delay(outputs[0])

        cells[name] = {"reasons": reasons, "area": float(cell.attributes.get("area", 0))}

    timed = [delay for delay in buffers.values() if delay is not None]
    if timed:
        fastest = min(timed)
        for name, delay in buffers.items():
            if delay is not None and delay > DELAY_CELL_RATIO * fastest:
                cells[name]["reasons"].append(
                    "delay cell (%.3f ns against %.3f ns)" % (delay, fastest))
    return cells


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_lines(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("".join(line + "\n" for line in lines))


def report_lines(liberty_label, library_name, cells):
    removed = sorted(name for name, cell in cells.items() if cell["reasons"])
    approved = sorted(name for name, cell in cells.items() if not cell["reasons"])
    width = max(len(name) for name in cells)
    lines = [
        "Approved cell list",
        "Generated by scripts/approved_cells.py (make cells). Do not edit.",
        "",
        "Liberty   %s" % liberty_label,
        "Library   %s" % library_name,
        "Cells     %d" % len(cells),
        "Approved  %d" % len(approved),
        "Removed   %d" % len(removed),
        "",
        "Removed cells",
        "-" * 13,
    ]
    for name in removed:
        lines.append("%-*s  %s" % (width, name, "; ".join(cells[name]["reasons"])))
    lines += ["", "Approved cells", "-" * 14]
    lines += approved
    return lines


def main():
    parser = argparse.ArgumentParser(description="Derive the approved cell list from Liberty.")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--out", default="build/cells")
    parser.add_argument("--report", help="also write the report here")
    options = parser.parse_args()

    liberty = os.path.expandvars(options.liberty)
    if "$" in liberty or not os.path.isfile(liberty):
        print("approved_cells: cannot read Liberty %s" % liberty, file=sys.stderr)
        return 1
    try:
        library = parse_liberty(liberty)
        cells = classify(library)
    except ValueError as error:
        print("approved_cells: %s" % error, file=sys.stderr)
        return 1
    if not cells:
        print("approved_cells: no cells in %s" % liberty, file=sys.stderr)
        return 1

    label = options.liberty
    root = os.environ.get("PDK_ROOT")
    if root and liberty.startswith(root.rstrip("/") + "/"):
        label = "$PDK_ROOT" + liberty[len(root.rstrip("/")):]
    library_name = library.args[0] if library.args else "?"

    approved = sorted(name for name, cell in cells.items() if not cell["reasons"])
    removed = sorted(name for name, cell in cells.items() if cell["reasons"])
    report = report_lines(label, library_name, cells)
    write_lines(os.path.join(options.out, "approved.txt"), approved)
    write_lines(os.path.join(options.out, "dont_use.txt"), removed)
    write_lines(os.path.join(options.out, "report.txt"), report)
    if options.report:
        write_lines(options.report, report)
    print("approved_cells: %d approved, %d removed, from %s" % (len(approved), len(removed), label))
    return 0


if __name__ == "__main__":
    sys.exit(main())
