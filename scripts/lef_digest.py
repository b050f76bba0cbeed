#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_digest.py
# Pins and obstructions of a block's abstract
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

# Antenna figures follow the routing behind a pin, so they are left out.
SKIPPED = ("ANTENNA",)


def read_abstract(path):
    lines = []
    macro = None
    section = None
    with open(path, encoding="utf-8") as handle:
        for raw in handle:
            words = raw.split()
            if not words or words[0].startswith(SKIPPED) or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError("more than one MACRO")
                macro = words[1]
                lines.append("MACRO %s" % macro)
                continue
            if macro is None:
                continue
            if words[0] in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY") and section is None:
                lines.append(" ".join(words))
            elif words[0] == "PIN":
                section = "PIN " + words[1]
                lines.append(section)
            elif words[0] == "OBS":
                section = "OBS"
                lines.append(section)
            elif words[0] == "END" and len(words) > 1 and section and words[1] == section.split()[-1]:
                section = None
            elif words[0] == "END" and section == "OBS" and len(words) == 1:
                section = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                break
            elif section is not None and words[0] in ("DIRECTION", "USE", "SHAPE", "LAYER", "RECT", "POLYGON", "VIA"):
                lines.append("  " + " ".join(words))
    if not lines:
        raise ValueError("no MACRO found")
    if macro is not None:
        raise ValueError("MACRO %s has no END" % macro)
    return lines


def write(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w", encoding="utf-8", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pins and obstructions of a LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("--output", required=True, help="digest")
    parser.add_argument("--listing", help="every pin and obstruction line")
    args = parser.parse_args()

    try:
        lines = read_abstract(args.lef)
    except (OSError, UnicodeError, IndexError, ValueError) as error:
        print("lef-digest: FAIL: %s: %s" % (args.lef, error))
        return 1

    pins = {"signal": [], "power": []}
    obstructions = []
    head = []
    current = None
    for line in lines:
        if line.startswith("PIN "):
            current = [line]
            pins["signal"].append(current)
        elif line == "OBS":
            current = obstructions
        elif line.startswith("  ") and current is not None:
            current.append(line)
            if line.strip() in ("USE POWER ;", "USE GROUND ;") and current in pins["signal"]:
                pins["signal"].remove(current)
                pins["power"].append(current)
        else:
            head.append(line)

    text = ["Pins and obstructions of the abstract, written by scripts/lef_digest.py", ""]
    text += head + [""]
    for kind in ("signal", "power"):
        flat = [line for pin in pins[kind] for line in pin]
        digest = hashlib.sha256("\n".join(flat).encode("utf-8")).hexdigest()
        text.append("%-8s pins %4d  %s" % (kind, len(pins[kind]), digest))
    text += ["", "OBS"] + obstructions
    write(args.output, text)
    if args.listing:
        write(args.listing, lines)
    print("lef-digest: %d signal pins, %d supply pins, %s" % (
        len(pins["signal"]), len(pins["power"]), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
