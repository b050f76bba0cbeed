#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py
# Disallowed and dangling cells in a netlist or DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

VERILOG_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
    "genvar", "integer", "specify", "endspecify", "initial", "always",
    "function", "endfunction", "task", "endtask", "generate", "endgenerate",
    "timeunit", "timeprecision",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(%s)\s*(?:#\s*\(.*?\)\s*)?(%s)\s*(\[[^\]]*\])?\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), re.S)


def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return text


def split_statements(body):
    statements = []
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
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        position += 1
    if depth != 0:
        raise ParseError("unbalanced '('")
    tail = "".join(current).strip()
    return statements, tail


def verilog_instances(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = strip_verilog(handle.read())
    modules = re.findall(r"\bmodule\s+(%s)" % IDENTIFIER, text)
    if not modules:
        raise ParseError("no module found")
    if len(re.findall(r"\bendmodule\b", text)) != len(modules):
        raise ParseError("module and endmodule do not pair up")
    instances = []
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements, tail = split_statements(body)
        if tail:
            raise ParseError("statement without ';' near '%s'" % tail[:40])
        for statement in statements[1:]:
            word = statement.split(None, 1)[0] if statement else ""
            if not statement or word in VERILOG_KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ParseError("cannot read statement '%s'" % " ".join(statement.split())[:60])
            instances.append((match.group(2), match.group(1)))
    return instances, set(modules)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_instances(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ParseError("no COMPONENTS section")
    declared = int(section.group(1))
    instances = []
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError("cannot read component '%s'" % " ".join(words)[:60])
        instances.append((words[1], words[2]))
    if len(instances) != declared:
        raise ParseError("COMPONENTS declares %d, holds %d" % (declared, len(instances)))
    return instances, set()


def def_connections(path):
    """Pins and ports of each net of the NETS section."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, flags=re.S | re.M)
    if not section:
        raise ParseError("no NETS section")
    declared = int(section.group(1))
    nets = {}
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ParseError("cannot read net '%s'" % " ".join(words)[:60])
        head = record.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if head.count("(") != len(pins):
            raise ParseError("cannot read the pins of net %s" % words[1])
        nets[words[1]] = pins
    if len(nets) != declared:
        raise ParseError("NETS declares %d, holds %d" % (declared, len(nets)))
    return nets


# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------

def flatten(net):
    if not isinstance(net, tuple):
        return [net]
    return [bit for member in net for bit in flatten(member)]


def pin_bits(pin, net):
    """A bus pin joined to a concatenation, most significant bit first, as
    the LEF names its bits."""
    if not isinstance(net, tuple):
        return [(pin, net)]
    bits = flatten(net)
    return [("%s[%d]" % (pin, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]


def connectivity(path, instances):
    """Cells, the pins of every net as (instance, pin), and the nets that reach
    a port. A netlist is read again here, with its escaped names unescaped."""
    members = collections.defaultdict(list)
    ported = set()
    if path.endswith(".def") or path.endswith(".def.gz"):
        for net, pins in def_connections(path).items():
            for inst, pin in pins:
                if inst == "PIN":
                    ported.add(net)
                else:
                    members[net].append((inst, pin))
        return instances, members, ported
    try:
        design = netlist.read(path)
    except netlist.ParseError as error:
        raise ParseError(str(error))
    for instance in design.instances:
        for pin, net in instance.pins.items():
            for bit, member in pin_bits(pin, net):
                if member is not None and not member.startswith("const:"):
                    members[member].append((instance.name, bit))
    for sides in design.assigns:
        for side in sides:
            for member in side if isinstance(side, tuple) else (side,):
                if member is not None:
                    ported.add(member)
    for net in members:
        if re.sub(r"\[\d+\]$", "", net) in design.ports:
            ported.add(net)
    return [(instance.name, instance.cell) for instance in design.instances], members, ported


def dangling_cells(path, instances, masters, spare_prefix):
    """Cells, spares aside, whose every output is open or drives no pin and no
    port."""
    instances, members, ported = connectivity(path, instances)
    master_of = dict(instances)
    unknown = sorted({master for master in master_of.values() if master not in masters})
    if unknown:
        raise ParseError("no LEF view of %s" % ", ".join(unknown[:5]))
    for net, pins in members.items():
        for inst, pin in pins:
            if inst not in master_of:
                raise ParseError("net %s joins %s, which is no instance" % (net, inst))
            if pin not in masters[master_of[inst]].pins:
                raise ParseError("%s has no pin %s in its LEF view" % (inst, pin))
    loaded = set()
    for net, pins in members.items():
        sinks = [(inst, pin) for inst, pin in pins if masters[master_of[inst]].pins[pin] != "OUTPUT"]
        if net in ported or sinks:
            loaded.update(pins)
    found = []
    for inst, master in instances:
        if inst.startswith(spare_prefix):
            continue
        outputs = [pin for pin, direction in masters[master].pins.items() if direction == "OUTPUT"]
        if outputs and not any((inst, pin) in loaded for pin in outputs):
            found.append((inst, master))
    return found


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_list(path):
    with open(path, encoding="utf-8") as handle:
        names = {line.split("#", 1)[0].strip() for line in handle}
    names.discard("")
    if not names:
        raise ParseError("%s is empty" % path)
    return names


def check(path, approved, macros, masters, spare_prefix):
    if path.endswith(".def") or path.endswith(".def.gz"):
        instances, modules = def_instances(path)
    else:
        instances, modules = verilog_instances(path)
    disallowed = collections.defaultdict(list)
    for instance, master in instances:
        if master in approved or master in modules:
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            continue
        disallowed[master].append(instance)
    dangling = dangling_cells(path, instances, masters, spare_prefix)
    return len(instances), disallowed, dangling


def main():
    parser = argparse.ArgumentParser(description="Report cells that are not approved or drive nothing.")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro master name or pattern that is allowed (repeatable)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeatable)")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells, whose outputs are open")
    parser.add_argument("--show", type=int, default=5, help="instances named per cell")
    options = parser.parse_args()

    try:
        approved = read_list(options.approved)
    except (OSError, ParseError) as error:
        print("check_cells: cannot read approved list: %s" % error, file=sys.stderr)
        return 1
    if not options.spare_prefix.strip():
        print("check_cells: the spare prefix is empty", file=sys.stderr)
        return 1
    try:
        masters = netlist.read_lef(options.lef)
    except netlist.ParseError as error:
        print("check_cells: cannot read LEF: %s" % error, file=sys.stderr)
        return 1

    failed = False
    for path in options.files:
        try:
            if not os.path.isfile(path):
                raise ParseError("no such file")
            total, disallowed, dangling = check(path, approved, options.macro, masters, options.spare_prefix)
        except (OSError, ParseError, UnicodeError) as error:
            print("check_cells: %s: cannot parse: %s" % (path, error))
            failed = True
            continue
        count = sum(len(names) for names in disallowed.values())
        print("check_cells: %s: %d instances, %d disallowed" % (path, total, count))
        for master in sorted(disallowed):
            names = disallowed[master]
            shown = ", ".join(names[:options.show]) + (" ..." if len(names) > options.show else "")
            print("  %-28s %6d  %s" % (master, len(names), shown))
        print("check_cells: %s: %d cells drive nothing" % (path, len(dangling)))
        for inst, master in dangling[:20]:
            print("  drives nothing  %s (%s)" % (inst, master))
        if len(dangling) > 20:
            print("  drives nothing  %d more" % (len(dangling) - 20))
        if count or dangling or total == 0:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
