#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py
# Turns output ports of a netlist into internal wires
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: module {arguments.top} not found in {arguments.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"strip_ports: module {arguments.top} has no end")

    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():body_end]

    for name in arguments.port:
        if name not in ports:
            sys.exit(f"strip_ports: {name} is not a port of {arguments.top}")
        ports.remove(name)

        # Declarations like "output [7:0] scan_out;" become wires.
        declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire " + (match.group(2) or "") + name + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {name}")

    new_header = "module " + arguments.top + " (" + ",\n    ".join(ports) + ");"
    text = text[:header.start()] + new_header + body + text[body_end:]
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
