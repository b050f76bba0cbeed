#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tree_noise.py
# Noise estimate and coupling of the clock, reset and scan_en trees
# ----------------------------------------------------------------------------

import argparse
import collections
import statistics
import sys

CLOCKS = ("core_clk", "cfg_clk")
RESETS = ("core_reset", "cfg_reset", "reset_feed")
CLASSES = CLOCKS + RESETS + ("scan_en",)
NET_COLUMNS = ("net", "class", "level", "leaf", "driver", "cell", "pins", "length_um", "layers", "rule")
COUPLING_COLUMNS = ("net", "total_ff", "coupled_ff", "ratio", "aggressors")
ESTIMATE_COLUMNS = ("net", "kind", "estimate", "bound", "time_constant_ps", "limit_ps")
WORST = 20


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns, numeric=()):
    rows = []
    notes = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            fields = line[2:].split()
            if len(fields) != 2:
                raise InputError("%s:%d: cannot read the note" % (path, number))
            notes[fields[0]] = fields[1]
            continue
        fields = line.split("\t")
        if header is None:
            if tuple(fields) != columns:
                raise InputError("%s:%d: columns %s, expected %s" % (path, number, " ".join(fields), " ".join(columns)))
            header = fields
            continue
        if len(fields) != len(columns):
            raise InputError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(columns)))
        row = dict(zip(columns, fields))
        row["net"] = plain(row["net"])
        for column in numeric:
            if row[column] == "-" and column == "limit_ps":
                row[column] = None
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                raise InputError("%s:%d: %s '%s' is not a number" % (path, number, column, row[column]))
        rows.append(row)
    if header is None:
        raise InputError("%s is empty" % path)
    return rows, notes


def main_layers(layers, count=2):
    if layers == "-":
        return "-"
    lengths = []
    for item in layers.split(","):
        layer, _, length = item.partition(":")
        lengths.append((float(length), layer))
    return " ".join(layer for _, layer in sorted(lengths, reverse=True)[:count])


def level_key(item):
    name, level = item
    return (CLASSES.index(name) if name in CLASSES else len(CLASSES), int(level) if level.lstrip("-").isdigit() else 0)


def table(title, header, rows, widths):
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def aggressor_text(row, count=2):
    if row is None or row["aggressors"] == "-":
        return "-"
    return " ".join(item.rsplit(":", 1)[0] for item in row["aggressors"].split(",")[:count])


def main():
    parser = argparse.ArgumentParser(description="Noise estimate and coupling of the tree nets.")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--coupling", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--estimate-limit", type=float, required=True, help="share of the supply")
    parser.add_argument("--reset-coupling-limit", type=float, required=True)
    parser.add_argument("--weakened", help="tree driver given the weakest buffer for the bad case, "
                        "or @FILE that names it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        nets, _ = read_table(args.nets, NET_COLUMNS, ("level", "pins", "length_um"))
        coupling, _ = read_table(args.coupling, COUPLING_COLUMNS, ("total_ff", "coupled_ff", "ratio"))
        estimate, notes = read_table(args.estimate, ESTIMATE_COLUMNS,
                                     ("estimate", "bound", "time_constant_ps", "limit_ps"))
        if "edge_ps" not in notes:
            raise InputError("%s gives no aggressor edge" % args.estimate)
        by_net = {row["net"]: row for row in nets}
        coupled = {row["net"]: row for row in coupling}
        missing = [name for name in by_net if name not in coupled]
        if missing:
            raise InputError("no coupling for %d listed nets, such as %s" % (len(missing), missing[0]))
    except InputError as error:
        print("tree-noise: FAIL: %s" % error)
        return 1

    for row in nets:
        row["level"] = int(row["level"])
        row["coupling"] = coupled[row["net"]]
    failures = []
    report = ["Tree noise", "==========", ""]

    # Estimate of the router
    for row in estimate:
        net = by_net.get(row["net"])
        row["class"] = net["class"] if net else "other"
        row["level"] = str(net["level"]) if net else "-"
    # Every net of the reset trees leads to reset pins, so one that the
    # estimate leaves out means that it ran without the parasitics.
    judged_names = {row["net"] for row in estimate}
    unjudged = [row["net"] for row in nets if row["class"] in RESETS[:2] and row["net"] not in judged_names]
    if unjudged:
        failures.append("%d reset tree nets not judged by the estimate, such as %s" % (len(unjudged), unjudged[0]))

    judged = collections.defaultdict(list)
    for row in estimate:
        judged[(row["class"], row["level"])].append(row)
    rows = []
    for key in sorted(judged, key=level_key):
        values = [row["estimate"] for row in judged[key]]
        rows.append((key[0], key[1], len(values), sum(value > args.estimate_limit for value in values),
                     "%.3f" % statistics.mean(values), "%.3f" % max(values)))
    report += table("Estimate of every judged net, by class and level, aggressor edge %s ps." % notes["edge_ps"],
                    ("Class", "Level", "Nets", "Over", "Mean", "Max"), rows, (12, 5, 5, 5, 6, 6))

    over = sorted((row for row in estimate if row["estimate"] > args.estimate_limit), key=lambda row: -row["estimate"])
    rows = []
    for row in over:
        net = by_net.get(row["net"])
        rows.append((row["net"], row["class"], row["level"], "%.3f" % row["estimate"], "%.3f" % row["bound"],
                     "%.0f" % row["time_constant_ps"], "%.0f" % net["length_um"] if net else "-",
                     main_layers(net["layers"]) if net else "-", net["cell"] if net else "-",
                     "%d" % net["pins"] if net else "-",
                     "%.3f" % net["coupling"]["ratio"] if net else "-", aggressor_text(net["coupling"] if net else None)))
    report += table("Judged nets over %.2f of the supply, worst first." % args.estimate_limit,
                    ("Net", "Class", "Level", "Est.", "Bound", "Tau ps", "um", "Layers", "Driver", "Pins", "Coupled",
                     "Main aggressors"), rows, (28, 10, 5, 5, 5, 6, 6, 13, 13, 4, 7, 60))
    if over:
        failures.append("%d judged nets over %.2f of the supply, worst %s at %.3f"
                        % (len(over), args.estimate_limit, over[0]["net"], over[0]["estimate"]))

    # Coupling by class and level
    groups = collections.defaultdict(list)
    for row in nets:
        groups[(row["class"], str(row["level"]))].append(row["coupling"]["ratio"])
    rows = [(key[0], key[1], len(values), "%.3f" % statistics.mean(values), "%.3f" % max(values))
            for key, values in sorted(groups.items(), key=lambda item: level_key(item[0]))]
    report += table("Coupled share of each net's wire capacitance, by class and level.",
                    ("Class", "Level", "Nets", "Mean", "Max"), rows, (12, 5, 5, 6, 6))

    worst = sorted(nets, key=lambda row: -row["coupling"]["ratio"])
    for title, chosen in (("reset", [row for row in worst if row["class"] in RESETS]),
                          ("clock", [row for row in worst if row["class"] in CLOCKS]),
                          ("scan_en", [row for row in worst if row["class"] == "scan_en"])):
        rows = [(row["net"], row["class"], row["level"], "%.3f" % row["coupling"]["ratio"],
                 "%.1f" % row["coupling"]["total_ff"], "%.0f" % row["length_um"], main_layers(row["layers"]),
                 row["cell"], int(row["pins"]), aggressor_text(row["coupling"], 3)) for row in chosen[:WORST]]
        report += table("The %d %s nets with the largest coupled share." % (len(rows), title),
                        ("Net", "Class", "Level", "Share", "fF", "um", "Layers", "Driver", "Pins", "Main aggressors"),
                        rows, (28, 10, 5, 5, 6, 6, 13, 13, 4, 80))

    coupled_resets = [row for row in worst if row["class"] in RESETS and row["coupling"]["ratio"] > args.reset_coupling_limit]
    if coupled_resets:
        failures.append("%d reset nets with a coupled share over %.2f, worst %s at %.3f"
                        % (len(coupled_resets), args.reset_coupling_limit, coupled_resets[0]["net"],
                           coupled_resets[0]["coupling"]["ratio"]))

    # Spacing rules above the clock leaves
    rows = []
    bare = []
    for clock in CLOCKS:
        upper = [row for row in nets if row["class"] == clock and row["leaf"] != "leaf"]
        leaves = [row for row in nets if row["class"] == clock and row["leaf"] == "leaf"]
        unruled = [row for row in upper if row["rule"] == "-"]
        bare += unruled
        rules = sorted({row["rule"] for row in nets if row["class"] == clock and row["rule"] != "-"}) or ["-"]
        rows.append((clock, len(upper), len(upper) - len(unruled), len(unruled), len(leaves),
                     sum(row["rule"] != "-" for row in leaves), " ".join(rules)))
    report += table("Spacing rules of the clock nets.",
                    ("Clock", "Upper", "Ruled", "Bare", "Leaves", "Ruled", "Rules"), rows, (9, 6, 6, 6, 6, 6, 12))
    if bare:
        failures.append("%d clock nets above the leaves without a spacing rule, such as %s"
                        % (len(bare), bare[0]["net"]))

    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(report))

    print("tree-noise: %d nets listed, %d judged by the estimate (aggressor edge %s ps), report %s"
          % (len(nets), len(estimate), notes["edge_ps"], args.report))
    for clock in CLOCKS + RESETS + ("scan_en",):
        ratios = [row["coupling"]["ratio"] for row in nets if row["class"] == clock]
        if ratios:
            print("tree-noise: %-10s %5d nets, coupled share mean %.3f, max %.3f"
                  % (clock, len(ratios), statistics.mean(ratios), max(ratios)))
    for row in over[:WORST]:
        print("tree-noise: over: %-28s %-10s level %-3s estimate %.3f" % (row["net"], row["class"], row["level"], row["estimate"]))
    if args.weakened and args.weakened.startswith("@"):
        try:
            with open(args.weakened[1:]) as handle:
                args.weakened = handle.read().strip()
        except OSError as error:
            print("tree-noise: FAIL: %s" % error)
            return 1
    if args.weakened:
        net = next((row for row in nets if row["driver"] == args.weakened), None)
        if net is None:
            print("tree-noise: FAIL: %s drives no listed net" % args.weakened)
            return 1
        value = next((row["estimate"] for row in estimate if row["net"] == net["net"]), None)
        if value is None:
            failures.append("%s, driven by the weakened %s, is not judged" % (net["net"], args.weakened))
        else:
            state = "over" if value > args.estimate_limit else "under"
            print("tree-noise: weakened %s drives %s, estimate %.3f, %s %.2f"
                  % (args.weakened, net["net"], value, state, args.estimate_limit))
    for failure in failures:
        print("tree-noise: FAIL: %s" % failure)
    if failures:
        return 1
    print("tree-noise: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
