# ----------------------------------------------------------------------------
# liberty.py
# Reader of Liberty groups and table lookup
# ----------------------------------------------------------------------------

import bisect
import re


class ParseError(Exception):
    pass


TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"\\]+)')


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        string, mark, word = match.groups()
        if string is not None:
            yield ("string", string)
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


def read(path):
    """The library group of a Liberty file."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            stream = list(tokens(handle.read()))
    except OSError as error:
        raise ParseError("cannot read %s: %s" % (path, error.strerror))

    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(stream)

    def expect_value(at):
        if at >= count or stream[at][0] == "mark":
            raise ParseError("%s: attribute without a value near token %d" % (path, at))
        return stream[at][1]

    while position < count:
        kind, text = stream[position]
        if (kind, text) == ("mark", "}"):
            if len(stack) == 1:
                raise ParseError("%s: unbalanced '}' near token %d" % (path, position))
            stack.pop()
            position += 1
            continue
        if (kind, text) == ("mark", ";"):
            position += 1
            continue
        if kind == "mark" or position + 1 >= count:
            raise ParseError("%s: unexpected '%s' near token %d" % (path, text, position))
        following = stream[position + 1]
        if following == ("mark", ":"):
            stack[-1].attributes[text] = expect_value(position + 2)
            position += 3
        elif following == ("mark", "("):
            args = []
            position += 2
            while position < count and stream[position] != ("mark", ")"):
                if stream[position] != ("mark", ","):
                    args.append(stream[position][1])
                position += 1
            if position >= count:
                raise ParseError("%s: unclosed '(' after %s" % (path, text))
            position += 1
            if position < count and stream[position] == ("mark", "{"):
                group = Group(text, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(text, []).append(args)
        else:
            raise ParseError("%s: cannot read the statement '%s' near token %d" % (path, text, position))
    if len(stack) != 1:
        raise ParseError("%s: %d groups are not closed" % (path, len(stack) - 1))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError("%s holds %d library groups" % (path, len(libraries)))
    return libraries[0]


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(value) for value in arg.replace(",", " ").split())
    return values


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Table:
    def __init__(self, library, group):
        templates = {template.name(): template for template in library.find("lu_table_template")}
        template = templates.get(group.name())
        if template is None and group.name() != "scalar":
            raise ParseError("table %s uses the unknown template %s" % (group.kind, group.name()))
        self.variables = []
        self.indexes = []
        for number in (1, 2):
            variable = template.attributes.get("variable_%d" % number) if template else None
            if variable is None:
                continue
            index = group.attributes.get("index_%d" % number) or template.attributes.get("index_%d" % number)
            if not index:
                raise ParseError("table %s has no index_%d" % (group.kind, number))
            self.variables.append(variable)
            self.indexes.append(numbers(index[0]))
        rows = group.attributes.get("values")
        if not rows:
            raise ParseError("table %s has no values" % group.kind)
        self.values = [numbers([row]) for row in rows[0]]
        if len(self.variables) == 2:
            if len(self.values) != len(self.indexes[0]) or any(len(row) != len(self.indexes[1]) for row in self.values):
                raise ParseError("table %s does not match its indexes" % group.kind)
        elif len(self.variables) == 1:
            self.values = [value for row in self.values for value in row]
            if len(self.values) != len(self.indexes[0]):
                raise ParseError("table %s does not match its index" % group.kind)

    def lookup(self, point):
        """Value at point (variable name to value), linear between and beyond the indexes."""
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise ParseError("no value given for %s" % ", ".join(missing))
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values, point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------

def cell(library, name):
    cells = [group for group in library.find("cell") if group.name() == name]
    if len(cells) != 1:
        raise ParseError("the library holds %d cells named %s" % (len(cells), name))
    return cells[0]


def pins(cell_group):
    """Every bit pin of a cell, with bus members in their bus, by name."""
    found = {}
    for group in cell_group.groups:
        if group.kind == "pin":
            found[group.name()] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                found[member.name()] = member
    return found
