#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_table.py
# Resistance and capacitance of the routed wire by net class and layer
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import numpy

ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CUTS = ("Via1", "Via2", "Via3", "Via4")
UNIT = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


class InputError(Exception):
    pass


def read_spef(path):
    """Total capacitance (fF) and the sum of all resistors (ohm) of each net."""
    names = {}
    capacitance = {}
    resistance = collections.defaultdict(float)
    c_unit = r_unit = None
    net = None
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    net = names.get(fields[1], fields[1])
                    capacitance[net] = float(fields[2]) * c_unit
                    section = None
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*CAP") or line.startswith("*CONN"):
                    section = None
                elif line.startswith("*END"):
                    net = None
                    section = None
                elif section == "res" and line.strip():
                    fields = line.split()
                    if len(fields) != 4:
                        raise InputError("%s: resistor line not understood: %s" % (path, line.strip()))
                    resistance[net] += float(fields[3]) * r_unit
                elif net is None and line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                elif line.startswith("*C_UNIT"):
                    fields = line.split()
                    c_unit = float(fields[1]) * UNIT[fields[2].upper()]
                elif line.startswith("*R_UNIT"):
                    fields = line.split()
                    r_unit = float(fields[1]) * UNIT[fields[2].upper()]
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if not capacitance:
        raise InputError("%s holds no net" % path)
    return capacitance, resistance


def read_nets(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields["rule"].startswith("reset"):
                fields["class"] = "reset"
            fields["net"] = fields["net"].replace("\\", "")
            nets[fields["net"]] = fields
    if not nets:
        raise InputError("%s holds no net" % path)
    return nets


def fit(rows, target):
    """Least-squares values per micron of each layer and per cut."""
    lengths = numpy.array([[float(row[layer]) for layer in ROUTING] for row in rows])
    cuts = numpy.array([[float(row[cut]) for cut in CUTS] for row in rows])
    values = numpy.array(target)
    used = [index for index in range(len(ROUTING)) if lengths[:, index].sum() > 0.0]
    matrix = numpy.hstack([lengths[:, used], cuts.sum(axis=1, keepdims=True)])
    solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    per_layer = dict.fromkeys(ROUTING, 0.0)
    for slot, index in enumerate(used):
        per_layer[ROUTING[index]] = float(solution[slot])
    residual = values - matrix @ solution
    return per_layer, float(solution[-1]), residual


def main():
    parser = argparse.ArgumentParser(description="Per-class, per-layer wire table from a routed layout and its extraction.")
    parser.add_argument("nets", help="routed wire of each net, from scripts/wire_table.tcl")
    parser.add_argument("spef", help="nominal extraction of the same layout")
    parser.add_argument("steiner", help="placement estimate at one unit per micron")
    parser.add_argument("--source", required=True, help="build that the table comes from")
    parser.add_argument("--cuts", required=True, help="resistance of each cut, LAYER=OHMS,...")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cut_ohms = {name: float(value) for name, value in (item.split("=") for item in args.cuts.split(","))}
        missing_cuts = [cut for cut in CUTS if cut not in cut_ohms]
        if missing_cuts:
            raise InputError("no resistance given for %s" % ", ".join(missing_cuts))
        nets = read_nets(args.nets)
        capacitance, resistance = read_spef(args.spef)
        steiner, _ = read_spef(args.steiner)
    except (InputError, ValueError, KeyError) as error:
        print("wire: FAIL: %s" % error)
        return 1

    missing = [name for name in nets if name not in capacitance]
    if len(missing) > len(nets) // 100:
        print("wire: FAIL: %d of %d routed nets are not in %s" % (len(missing), len(nets), args.spef))
        return 1

    by_class = collections.defaultdict(list)
    for name, row in nets.items():
        if name in capacitance and name in steiner:
            by_class[row["class"]].append(row)

    lines = ["# Generated by scripts/wire_table.py from %s. Do not edit." % args.source,
             "# Routed wire by net class and layer: length, and the resistance and capacitance",
             "# that a least-squares fit over the class's nets gives each layer and the cuts.",
             "\t".join(["class", "layer", "nets", "length_um", "cuts", "resistance_ohm", "capacitance_ff"])]
    for net_class in sorted(by_class):
        rows = by_class[net_class]
        names = [row["net"] for row in rows]
        cut_resistance = [sum(float(row[cut]) * cut_ohms[cut] for cut in CUTS) for row in rows]
        wire_resistance = [resistance[name] - cuts for name, cuts in zip(names, cut_resistance)]
        c_layer, c_cut, c_residual = fit(rows, [capacitance[name] for name in names])
        r_layer, _, r_residual = fit(rows, wire_resistance)
        for layer in ROUTING:
            length = sum(float(row[layer]) for row in rows)
            if length <= 0.0:
                continue
            lines.append("%s\t%s\t%d\t%.1f\t0\t%.1f\t%.2f" % (
                net_class, layer, sum(1 for row in rows if float(row[layer]) > 0.0), length,
                r_layer[layer] * length, c_layer[layer] * length))
        cut_count = sum(float(row[cut]) for row in rows for cut in CUTS)
        lines.append("%s\tcuts\t%d\t0.0\t%d\t%.1f\t%.2f" % (
            net_class, len(rows), cut_count, sum(cut_resistance), c_cut * cut_count))
        lines.append("%s\tsteiner\t%d\t%.1f\t0\t%.1f\t%.2f" % (
            net_class, len(rows), sum(steiner[name] for name in names),
            sum(resistance[name] for name in names), sum(capacitance[name] for name in names)))
        total_c = sum(capacitance[name] for name in names)
        lines.append("# %s: residual of the capacitance fit %.2f fF rms a net (%.1f %% of the class's mean), "
                     "of the resistance fit %.1f ohm rms" % (
                         net_class, numpy.sqrt(numpy.mean(c_residual ** 2)),
                         100.0 * numpy.sqrt(numpy.mean(c_residual ** 2)) / (total_c / len(rows)),
                         numpy.sqrt(numpy.mean(r_residual ** 2))))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wire: %s, %d classes from %d nets" % (args.output, len(by_class), sum(len(rows) for rows in by_class.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
