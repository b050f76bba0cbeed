#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py
# Disallowed cell instances in a netlist or DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys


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


def check(path, approved, macros):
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
    return len(instances), disallowed


def main():
    parser = argparse.ArgumentParser(description="Report instances of cells that are not approved.")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro master name or pattern that is allowed (repeatable)")
    parser.add_argument("--show", type=int, default=5, help="instances named per cell")
    options = parser.parse_args()

    try:
        approved = read_list(options.approved)
    except (OSError, ParseError) as error:
        print("check_cells: cannot read approved list: %s" % error, file=sys.stderr)
        return 1

    failed = False
    for path in options.files:
        try:
            if not os.path.isfile(path):
                raise ParseError("no such file")
            total, disallowed = check(path, approved, options.macro)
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
        if count or total == 0:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
