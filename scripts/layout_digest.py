#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_digest.py
# Digest of a routed DEF's cells, places and connections
# ----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_layout  # noqa: E402
import netlist  # noqa: E402

# Groups of cells by their LEF class
CLASS_GROUPS = (
    ("CORE SPACER", "fill"),
    ("CORE WELLTAP", "taps"),
    ("CORE ANTENNACELL", "antenna"),
    ("ENDCAP", "endcaps"),
    ("BLOCK", "macros"),
)
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")
COUNTED_SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")


class DigestError(Exception):
    pass


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def name_group(name):
    """The first hierarchy level of a name, as u_fft.*, or for a flat name its
    pattern with every number as a wildcard, as rebuffer*."""
    for index, char in enumerate(name):
        if char in "./" and index > 0 and name[index - 1] != "\\":
            return name[:index] + ".*"
    return re.sub(r"\d+", "*", name)


def instance_group(name, master, masters, clock_drivers, spare_prefix):
    if name.startswith(spare_prefix):
        return "spare"
    kind = masters[master].kind
    for prefix, group in CLASS_GROUPS:
        if kind.startswith(prefix):
            return group
    if name in clock_drivers:
        return "clock_tree"
    return name_group(name)


def net_group(name, special, use, connections, spare_prefix):
    if special:
        return "supply"
    if any(instance == "PIN" for instance, _ in connections):
        return "ports"
    if use == "CLOCK":
        return "clock_tree"
    if name.startswith(spare_prefix):
        return "spare"
    return name_group(name)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def declared_counts(path):
    """Item counts that the section headers of the DEF declare."""
    pattern = re.compile(r"^\s*(%s)\s+(\d+)\s*;" % "|".join(COUNTED_SECTIONS))
    counts = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                counts[found.group(1)] = int(found.group(2))
    return counts


def connections_of(words, name):
    """(instance, pin) pairs ahead of the first '+' of a net statement."""
    found = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise DigestError("cannot read the connections of net %s near '%s'" % (name, words[index]))
        end = words.index(")", index)
        if end - index < 3:
            raise DigestError("cannot read a connection of net %s" % name)
        if words[index + 1] != "MUSTJOIN":
            found.append((words[index + 1], words[index + 2]))
        index = end + 1
    return found


def attribute(words, key):
    for index in range(len(words) - 2):
        if words[index] == "+" and words[index + 1] == key:
            return words[index + 2]
    return ""


def read_layout(path):
    layout = {"design": "", "units": "", "die": "", "rows": [], "ports": [],
              "components": [], "nets": [], "special": []}
    for section, words in def_layout.def_statements(path):
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                layout["design"] = " ".join(words[1:])
            elif words[0] == "UNITS":
                layout["units"] = " ".join(words[1:])
            elif words[0] == "DIEAREA":
                layout["die"] = " ".join(word for word in words[1:] if word not in ("(", ")"))
            elif words[0] == "ROW":
                layout["rows"].append(" ".join(words[1:]))
        elif section == "COMPONENTS":
            if words[0] != "-" or len(words) < 3:
                raise DigestError("cannot read component '%s'" % " ".join(words)[:80])
            place = ["UNPLACED"]
            for index in range(3, len(words) - 1):
                if words[index] == "+" and words[index + 1] in PLACEMENTS:
                    place = [words[index + 1]]
                    if words[index + 1] != "UNPLACED":
                        place += [words[index + 3], words[index + 4], words[index + 6]]
                    break
            layout["components"].append((words[1], words[2], " ".join(place)))
        elif section == "PINS":
            if words[0] != "-" or len(words) < 2:
                raise DigestError("cannot read pin '%s'" % " ".join(words)[:80])
            layout["ports"].append((words[1], " ".join(words[2:])))
        elif section in ("NETS", "SPECIALNETS"):
            if words[0] != "-" or len(words) < 2:
                raise DigestError("cannot read net '%s'" % " ".join(words)[:80])
            entry = (words[1], connections_of(words, words[1]), attribute(words, "USE"))
            layout["nets" if section == "NETS" else "special"].append(entry)

    declared = declared_counts(path)
    for section, key in (("COMPONENTS", "components"), ("PINS", "ports"), ("NETS", "nets"),
                         ("SPECIALNETS", "special")):
        count = declared.get(section, 0)
        if count != len(layout[key]):
            raise DigestError("%s declares %d items and holds %d" % (section, count, len(layout[key])))
    if not layout["die"] or not layout["components"] or not layout["nets"]:
        raise DigestError("%s has no DIEAREA, components or nets" % path)
    return layout


# ----------------------------------------------------------------------------
# Listing and digest
# ----------------------------------------------------------------------------

def listing(layout, masters, spare_prefix):
    """Sorted lines of the listing by kind, each with its group."""
    missing = sorted({master for _, master, _ in layout["components"] if master not in masters})
    if missing:
        raise DigestError("masters in no LEF: %s" % ", ".join(missing[:5]))

    clock_nets = {name for name, _, use in layout["nets"] if use == "CLOCK"}
    outputs = collections.defaultdict(set)
    master_of = {name: master for name, master, _ in layout["components"]}
    for name, connections, _ in layout["nets"]:
        for instance, pin in connections:
            master = masters.get(master_of.get(instance))
            if master is not None and master.pins.get(pin) == "OUTPUT":
                outputs[instance].add(name)
    clock_drivers = {instance for instance, nets in outputs.items() if nets and nets <= clock_nets}

    lines = {"instance": [], "net": [], "port": [], "row": []}
    for name, master, place in layout["components"]:
        group = instance_group(name, master, masters, clock_drivers, spare_prefix)
        lines["instance"].append((group, "instance %s %s %s %s" % (group, name, master, place)))
    for special, nets in ((False, layout["nets"]), (True, layout["special"])):
        for name, connections, use in nets:
            group = net_group(name, special, use, connections, spare_prefix)
            pins = " ".join("(%s %s)" % pair for pair in sorted(connections))
            lines["net"].append((group, "net %s %s %s" % (group, name, pins)))
    for name, text in layout["ports"]:
        lines["port"].append(("ports", "pin %s %s" % (name, text)))
    for text in layout["rows"]:
        lines["row"].append(("rows", "row %s" % text))
    return {kind: sorted(entries, key=lambda entry: entry[1]) for kind, entries in lines.items()}


def sha256(texts):
    digest = hashlib.sha256()
    for text in texts:
        digest.update(text.encode("utf-8"))
        digest.update(b"\n")
    return digest.hexdigest()


def digest_lines(layout, lines):
    groups = {}
    for kind in ("instance", "net"):
        for group, text in lines[kind]:
            groups.setdefault((kind, group), []).append(text)
    width = max(len(group) for _, group in groups)

    text = ["Layout digest of %s, written by scripts/layout_digest.py" % layout["design"], ""]
    text += ["%-10s %s" % ("design", layout["design"]),
             "%-10s %s" % ("units", layout["units"]),
             "%-10s %s" % ("die", layout["die"]),
             "%-10s %7d  %s" % ("rows", len(lines["row"]), sha256(line for _, line in lines["row"])),
             "%-10s %7d  %s" % ("pins", len(lines["port"]), sha256(line for _, line in lines["port"])),
             ""]
    for kind, title in (("instance", "instances"), ("net", "nets")):
        text.append("%-10s %-*s %7s  %s" % (title, width, "group", "count", "sha256"))
        for (entry_kind, group), members in groups.items():
            if entry_kind == kind:
                text.append("%-10s %-*s %7d  %s" % ("", width, group, len(members), sha256(members)))
        everything = [line for _, line in lines[kind]]
        text.append("%-10s %-*s %7d  %s" % ("", width, "all", len(everything), sha256(everything)))
        text.append("")
    return text[:-1]


# The die, rows and pins alone. A pin is taken without the name of its net,
# which the layout's repair steps may change behind an unchanged pin.
def frame_lines(layout, lines):
    pins = [re.sub(r" \+ NET \S+", "", line) for _, line in lines["port"]]
    return ["Die, rows and pins of %s, written by scripts/layout_digest.py" % layout["design"], "",
            "%-10s %s" % ("design", layout["design"]),
            "%-10s %s" % ("units", layout["units"]),
            "%-10s %s" % ("die", layout["die"]),
            "%-10s %7d  %s" % ("rows", len(lines["row"]), sha256(line for _, line in lines["row"])),
            "%-10s %7d  %s" % ("pins", len(pins), sha256(pins))]


def write(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".new", "w", encoding="utf-8", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Write a digest and a sorted listing of a routed DEF.")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeatable)")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--output", required=True, help="digest")
    parser.add_argument("--listing", required=True, help="full sorted listing")
    parser.add_argument("--frame", help="digest of the die, rows and pins alone")
    args = parser.parse_args()

    if not args.spare_prefix.strip():
        print("layout-digest: FAIL: the spare prefix is empty")
        return 1
    try:
        masters = netlist.read_lef(args.lef)
        layout = read_layout(args.def_file)
        lines = listing(layout, masters, args.spare_prefix)
    except (OSError, UnicodeError, IndexError, ValueError, netlist.ParseError, def_layout.ParseError,
            DigestError) as error:
        print("layout-digest: FAIL: %s: %s" % (args.def_file, error))
        return 1

    full = []
    for kind in ("row", "port", "instance", "net"):
        full += [text for _, text in lines[kind]]
    digest = digest_lines(layout, lines)
    write(args.listing, ["die %s" % layout["die"]] + full)
    write(args.output, digest)
    if args.frame:
        write(args.frame, frame_lines(layout, lines))
    print("layout-digest: %d instances, %d nets, digest %s, listing %s" % (
        len(lines["instance"]), len(lines["net"]), args.output, args.listing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
