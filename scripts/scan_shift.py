#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain tracing for the shift simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_DATA = "SCD"
LOCKUP = re.compile(r"^sg13g2_dfrbpq_\d+$")
REPEATERS = {re.compile(r"^sg13g2_buf_\d+$"): ("A", False),
             re.compile(r"^sg13g2_inv_\d+$"): ("A", True)}


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def drivers_of(design, masters):
    drivers = {}
    for instance in design.instances:
        master = masters.get(instance.cell)
        if master is None:
            raise ChainError("cell %s of %s is in no LEF" % (instance.cell, instance.name))
        for pin, net in instance.pins.items():
            if net is None or isinstance(net, tuple):
                continue
            if master.pins.get(pin) == "OUTPUT":
                if net in drivers:
                    raise ChainError("net %s has two drivers" % net)
                drivers[net] = (instance, pin)
    return drivers


def trace_chain(chain, design, drivers, aliases):
    """Walks back from scan_out[chain] to scan_in[chain]: flops in shift order, inversion and lockups."""
    start = "scan_in[%d]" % chain
    net = "scan_out[%d]" % chain
    flops = []
    lockups = []
    inverted = False
    seen = set()
    while True:
        net = aliases.get(net, net)
        if net == start:
            break
        if net in seen:
            raise ChainError("chain %d loops at net %s" % (chain, net))
        seen.add(net)
        if net.startswith("const:"):
            raise ChainError("chain %d is tied to a constant after %d flops" % (chain, len(flops)))
        if net.split("[")[0] in design.ports and net != "scan_out[%d]" % chain:
            raise ChainError("chain %d reaches port %s in place of %s" % (chain, net, start))
        if net not in drivers:
            raise ChainError("chain %d: net %s has no driver, after %d flops" % (chain, net, len(flops)))
        instance, pin = drivers[net]
        if SCAN_DATA in instance.pins and pin in ("Q", "Q_N"):
            flops.append(instance.name)
            inverted ^= pin == "Q_N"
            net = instance.pins[SCAN_DATA]
            if net is None:
                raise ChainError("chain %d: %s has an open scan input" % (chain, instance.name))
            continue

        # A lockup flop on the falling edge passes its bit on within the
        # same cycle, so it is no stage of the chain.
        if LOCKUP.match(instance.cell) and pin == "Q":
            lockups.append(instance.name)
            net = instance.pins.get("D")
            if net is None:
                raise ChainError("chain %d: lockup %s has an open input" % (chain, instance.name))
            continue

        for pattern, (input_pin, inverting) in REPEATERS.items():
            if pattern.match(instance.cell):
                inverted ^= inverting
                net = instance.pins.get(input_pin)
                break
        else:
            raise ChainError("chain %d passes %s (%s) at net %s" % (chain, instance.name, instance.cell, net))
        if net is None:
            raise ChainError("chain %d: %s has an open input" % (chain, instance.name))
    flops.reverse()
    lockups.reverse()
    return flops, inverted, lockups


def trace(path, lef_paths, spare_prefix):
    design = netlist.read(path)
    masters = netlist.read_lef(lef_paths)
    for port in ("scan_in", "scan_out"):
        if port not in design.ports or not design.ports[port][1]:
            raise ChainError("%s has no bus %s" % (path, port))
    count = design.ports["scan_in"][1]
    if design.ports["scan_out"][1] != count:
        raise ChainError("scan_in and scan_out differ in width")
    drivers = drivers_of(design, masters)
    aliases = {left: right for left, right in design.assigns}

    chains = [trace_chain(chain, design, drivers, aliases) for chain in range(count)]

    scan_flops = {instance.name for instance in design.instances
                  if SCAN_DATA in instance.pins and not instance.name.startswith(spare_prefix)}
    on_chains = [flop for flops, _, _ in chains for flop in flops]
    repeated = len(on_chains) - len(set(on_chains))
    if repeated:
        raise ChainError("%d flops stand on more than one chain" % repeated)
    spares = sorted(flop for flop in on_chains if flop.startswith(spare_prefix))
    if spares:
        raise ChainError("%d spare flops stand on chains, such as %s" % (len(spares), spares[0]))
    missing = sorted(scan_flops - set(on_chains))
    return chains, missing


# ----------------------------------------------------------------------------
# Cut chain for the bad-input case
# ----------------------------------------------------------------------------

def cut_chain(path, output, chain, lef_paths, spare_prefix):
    chains, _ = trace(path, lef_paths, spare_prefix)
    flops = chains[chain][0]
    victim = flops[len(flops) // 2]
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    escaped = "\\" + victim + " "
    name = escaped if ("\\" + victim) in text else victim
    start = text.find(name)
    if start < 0:
        raise ChainError("%s not found in %s" % (victim, path))
    end = text.index(";", start)
    statement = text[start:end]
    edited, count = re.subn(r"\.%s\s*\([^()]*\)" % SCAN_DATA, ".%s(1'b0)" % SCAN_DATA, statement)
    if count != 1:
        raise ChainError("%s has no single %s connection" % (victim, SCAN_DATA))
    with open(output, "w", encoding="utf-8") as handle:
        handle.write(text[:start] + edited + text[end:])
    return victim


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells, which stay off the chains")
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie the scan input of a flop in mid-chain low")
    parser.add_argument("--output", help="netlist written by --cut")
    args = parser.parse_args()
    if not args.spare_prefix:
        parser.error("--spare-prefix is empty")

    try:
        if args.cut is not None:
            if not args.output:
                parser.error("--cut needs --output")
            victim = cut_chain(args.netlist, args.output, args.cut, args.lef, args.spare_prefix)
            print("scan: chain %d cut at %s, written to %s" % (args.cut, victim, args.output))
            return 0
        chains, missing = trace(args.netlist, args.lef, args.spare_prefix)
    except (netlist.ParseError, ChainError, OSError) as error:
        print("scan: FAIL: %s" % error)
        return 1

    lengths = [len(flops) for flops, _, _ in chains]
    print("scan: %d chains, %d flops, %d lockups" % (len(chains), sum(lengths),
                                                     sum(len(lockups) for _, _, lockups in chains)))
    print("%-6s %8s %9s %8s  %s" % ("chain", "length", "inverted", "lockups", "last flop"))
    for index, (flops, inverted, lockups) in enumerate(chains):
        print("%-6d %8d %9s %8d  %s" % (index, len(flops), "yes" if inverted else "no", len(lockups),
                                        flops[-1] if flops else "-"))

    failed = False
    if missing:
        print("scan: FAIL: %d scan flops on no chain, such as %s" % (len(missing), missing[0]))
        failed = True
    if min(lengths) == 0:
        print("scan: FAIL: an empty chain")
        failed = True

    if args.plusargs and not failed:
        with open(args.plusargs, "w", encoding="utf-8") as handle:
            handle.write("+chains=%d\n" % len(chains))
            for index, (flops, inverted, _) in enumerate(chains):
                handle.write("+length_%d=%d\n+inverted_%d=%d\n" % (index, len(flops), index, int(inverted)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
