#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_coupling.py
# Coupled share of listed nets' capacitance, from SPEF
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

UNIT = re.compile(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)\s*$", re.IGNORECASE)
UNIT_FF = {"PF": 1000.0, "FF": 1.0}
AGGRESSORS = 3


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_net_names(path):
    names = []
    try:
        with open(path, encoding="utf-8") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if not header or header[0] != "net":
                raise SpefError("%s: no net column in the header" % path)
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise SpefError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
                names.append(plain(fields[0]))
    except OSError as error:
        raise SpefError("cannot read %s: %s" % (path, error.strerror))
    if not names:
        raise SpefError("%s lists no net" % path)
    return names


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SpefError("%s: '%s' is not a number" % (where, text))


# Reads the whole file for the pins of every net, since a coupling names
# the pin of its aggressor, and keeps the capacitors of the wanted nets.
def read_spef(path, wanted):
    names = {}
    node_net = {}
    totals = {}
    capacitors = collections.defaultdict(list)
    scale = None
    section = None
    net = None
    try:
        with open(path, encoding="utf-8") as handle:
            for number_, line in enumerate(handle, 1):
                where = "%s:%d" % (path, number_)
                line = line.strip()
                if not line or line.startswith("//"):
                    continue
                if line.startswith("*C_UNIT"):
                    match = UNIT.match(line)
                    if not match:
                        raise SpefError("%s: cannot read the unit line" % where)
                    scale = float(match.group(1)) * UNIT_FF[match.group(2).upper()]
                    continue
                if line == "*NAME_MAP":
                    section = "map"
                    continue
                if line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) != 3:
                        raise SpefError("%s: cannot read the net line" % where)
                    net = fields[1]
                    totals[net] = number(fields[2], where)
                    section = "net"
                    continue
                if line in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    if net is None:
                        raise SpefError("%s: %s outside a net" % (where, line))
                    section = line[1:].lower()
                    continue
                if line == "*END":
                    section = None
                    net = None
                    continue
                if section == "map":
                    fields = line.split()
                    if len(fields) == 2 and fields[0].startswith("*"):
                        names[fields[0]] = plain(fields[1])
                        continue
                    section = None
                if section == "conn":
                    fields = line.split()
                    if fields[0] in ("*I", "*P") and len(fields) >= 3:
                        node_net[fields[1]] = net
                    elif fields[0] != "*N":
                        raise SpefError("%s: cannot read the connection" % where)
                elif section == "cap":
                    fields = line.split()
                    if len(fields) not in (3, 4):
                        raise SpefError("%s: cannot read the capacitor" % where)
                    value = number(fields[-1], where)
                    if names.get(net, net) in wanted:
                        capacitors[net].append((fields[1:-1], value))
    except OSError as error:
        raise SpefError("cannot read %s: %s" % (path, error.strerror))
    if net is not None:
        raise SpefError("%s ends inside the net %s" % (path, names.get(net, net)))
    if scale is None:
        raise SpefError("%s has no *C_UNIT line" % path)
    if not totals:
        raise SpefError("%s holds no net" % path)
    return names, node_net, totals, capacitors, scale


def owner(node, node_net):
    if node in node_net:
        return node_net[node]
    return node.split(":")[0]


def coupling(path, wanted):
    names, node_net, totals, capacitors, scale = read_spef(path, set(wanted))
    ids = {name: key for key, name in names.items()}
    rows = []
    for name in wanted:
        key = ids.get(name, "*" + name if "*" + name in totals else name)
        if key not in totals:
            raise SpefError("%s has no parasitics for %s" % (path, name))
        aggressors = collections.Counter()
        for nodes, value in capacitors.get(key, []):
            if len(nodes) != 2:
                continue
            first, second = (owner(node, node_net) for node in nodes)
            other = second if first == key else first
            # Couplings to nets without parasitics of their own (supplies)
            # hold the net steady and are left out.
            if other in totals and other != key:
                aggressors[names.get(other, other)] += value * scale
        total = totals[key] * scale
        coupled = sum(aggressors.values())
        rows.append((name, total, coupled, coupled / total if total > 0 else 0.0, aggressors.most_common(AGGRESSORS)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Coupled share of each listed net's wire capacitance.")
    parser.add_argument("spef")
    parser.add_argument("--nets", required=True, help="TSV whose first column names the nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        rows = coupling(args.spef, read_net_names(args.nets))
    except SpefError as error:
        print("coupling: FAIL: %s" % error)
        return 1

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\t".join(("net", "total_ff", "coupled_ff", "ratio", "aggressors")) + "\n")
        for name, total, coupled, ratio, aggressors in rows:
            listed = ",".join("%s:%.2f" % (other, value) for other, value in aggressors) or "-"
            handle.write("%s\t%.3f\t%.3f\t%.4f\t%s\n" % (name, total, coupled, ratio, listed))
    print("coupling: %d nets from %s, worst ratio %.3f" % (len(rows), args.spef, max(row[3] for row in rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
