#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_summary.py
# Summary of the hand-off views' read-back sessions
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

READERS = {
    "router": "router database: technology, cell and block LEF, block Liberty",
    "liberty": "static timing: read_liberty of the view",
    "netlist": "static timing: cell and SRAM Liberty, netlist, SPEF, SDC",
    "layout": "KLayout: GDS against the abstract",
}

WARNINGS = (
    (re.compile(r"^\[WARNING ([A-Z]+-\d+)\]\s*(.*)"), "{0}"),
    (re.compile(r"^Warning (\d+): (.*)"), "STA-{0}"),
    (re.compile(r"^(?:Warning|WARNING):? (.*)"), None),
)
ERRORS = re.compile(r"^(\[ERROR |Error\b|ERROR\b|Traceback|Signal \d+ received|readback: FAIL)")
EXIT = re.compile(r"^exit status (\d+)$")
PASS = re.compile(r"^readback: \S+ PASS")
NOTE = re.compile(r"^readback: note: (.*)")


def read_session(path):
    """Exit status, pass line, errors and warnings (id: [count, first text]) of one log."""
    session = {"status": None, "passed": False, "errors": [], "notes": [],
               "warnings": collections.OrderedDict()}
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        session["errors"].append("cannot read %s: %s" % (path, error.strerror))
        return session
    for line in lines:
        exit_match = EXIT.match(line)
        if exit_match:
            session["status"] = int(exit_match.group(1))
            continue
        if PASS.match(line):
            session["passed"] = True
        note = NOTE.match(line)
        if note:
            session["notes"].append(note.group(1))
        if ERRORS.match(line):
            session["errors"].append(line.strip())
            continue
        for pattern, label in WARNINGS:
            match = pattern.match(line)
            if not match:
                continue
            if label is None:
                text = match.group(1).strip()
                key = "no ID: " + re.sub(r"\d+", "N", text)
            else:
                key, text = label.format(match.group(1)), match.group(2).strip()
            entry = session["warnings"].setdefault(key, [0, text])
            entry[0] += 1
            break
    if session["status"] is None:
        session["errors"].append("the log has no exit status, so the session did not end")
    elif session["status"] != 0:
        session["errors"].append("exit status %d" % session["status"])
    if not session["passed"]:
        session["errors"].append("no pass line")
    return session


def mode_and_corner(view):
    """Mode and corner in a view's name: DESIGN.MODE.CORNER.lib, DESIGN.CORNER.spef, DESIGN.MODE.sdc."""
    parts = view.split(".")
    if parts[-1] == "lib" and len(parts) == 4:
        return parts[1], parts[2]
    if parts[-1] == "spef" and len(parts) == 3:
        return "-", parts[1]
    if parts[-1] == "sdc" and len(parts) == 3:
        return parts[1], "-"
    return "-", "-"


def result(sessions):
    if any(session["errors"] for session in sessions):
        return "FAIL"
    if any(session["warnings"] for session in sessions):
        return "read, with warnings"
    return "clean"


def main():
    parser = argparse.ArgumentParser(description="Summarize the read-back sessions of the hand-off views.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--view", action="append", required=True, help="a view that must be there")
    parser.add_argument("--session", action="append", required=True, metavar="NAME=VIEW,VIEW",
                        help="a session, by the name of its log, and the views that it read")
    parser.add_argument("--logs", required=True, help="folder of the session logs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = ["Read-back of the hand-off views in %s" % args.views, ""]
    failed = False

    sessions = collections.OrderedDict()
    readers = collections.defaultdict(list)
    for spec in args.session:
        name, _, views = spec.partition("=")
        kind = name.split("_")[0]
        if kind not in READERS or not views:
            print("readback: FAIL: cannot read the session '%s'" % spec)
            return 1
        sessions[name] = read_session(os.path.join(args.logs, name + ".log"))
        sessions[name]["reader"] = READERS[kind]
        sessions[name]["views"] = views.split(",")
        for view in sessions[name]["views"]:
            readers[view].append(name)

    lines += ["%-28s %-6s %-6s %-22s %s" % ("View", "Mode", "Corner", "Result", "Read by")]
    for view in args.view:
        path = os.path.join(args.views, view)
        names = readers.get(view, [])
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            outcome = "FAIL: missing"
        elif not names:
            outcome = "FAIL: not read"
        else:
            outcome = result([sessions[name] for name in names])
        failed |= outcome.startswith("FAIL")
        mode, corner = mode_and_corner(view)
        lines.append("%-28s %-6s %-6s %-22s %s" % (view, mode, corner, outcome, ", ".join(names) or "-"))
    unknown = sorted(set(readers) - set(args.view))
    if unknown:
        lines.append("sessions read views outside the hand-off list: %s" % ", ".join(unknown))
        failed = True

    lines += ["", "%-20s %-22s %s" % ("Session", "Result", "Reader")]
    for name, session in sessions.items():
        outcome = result([session])
        failed |= outcome == "FAIL"
        lines.append("%-20s %-22s %s" % (name, outcome, session["reader"]))
        for error in session["errors"][:5]:
            lines.append("    error: %s" % error)
        for note in session["notes"]:
            lines.append("    note: %s" % note)

    lines += ["", "Warnings by message ID, per session", ""]
    counted = False
    for name, session in sessions.items():
        for key, (count, text) in session["warnings"].items():
            lines.append("%-20s %4d  %-12s %s" % (name, count, key.split(":")[0] if key.startswith("no ID")
                                                  else key, text))
            counted = True
    if not counted:
        lines.append("none")

    lines += ["", "handoff-readback: %s" % ("FAIL" if failed else "PASS")]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
