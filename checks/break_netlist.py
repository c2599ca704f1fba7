#!/usr/bin/env python3
"""Broken netlist copies that the scan and reset checks must reject."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
from gate_sim import CheckError  # noqa: E402
from scan_shift import read_chains  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def written_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def statement_span(text, name):
    """Start and end of the instance statement of name in the netlist text."""
    match = re.search(r"^\s*\S+\s+" + re.escape(written_name(name)) + r"\s*\(", text, re.M)
    if not match:
        raise CheckError(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end())


def replace_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    statement = text[start:end]
    # An escaped net name ends at white space.
    if net.startswith("\\"):
        net += " "
    replaced, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda match: f".{pin}({net})", statement)
    if count != 1:
        raise CheckError(f"instance {name} has no {pin} pin")
    return text[:start] + replaced + text[end:]


def pin_net(module, name, pin):
    for _, instance, connections in module.instances():
        if instance == name:
            return connections[pin]
    raise CheckError(f"no instance {name}")


def break_scan_in(text, module, chains, chain_index, position):
    """Flop position of a chain takes the scan input of the flop before it, so the chain is one flop short."""
    flops = chains[chain_index].flops
    if not 0 < position < len(flops):
        raise CheckError(f"chain {chain_index} has no flop at position {position}")
    net = pin_net(module, flops[position - 1], "SI")
    print(f"break_netlist: {flops[position]} SI now on {net}, the scan input of {flops[position - 1]}")
    return replace_pin(text, flops[position], "SI", net)


def break_data(text, module, ports):
    """The flop behind the first of ports that a flop drives through buffers and inverters loses its D."""
    drivers = {}
    for cell, name, connections in module.instances():
        for pin in ("Y", "QN"):
            if pin in connections:
                drivers[connections[pin]] = (cell, name, connections)
    for port in ports:
        net = port
        for _ in range(16):
            if net not in drivers:
                break
            cell, name, connections = drivers[net]
            if cell.startswith("SDF"):
                print(f"break_netlist: {name} drives {port}, its D is now open")
                return replace_pin(text, name, "D", "")
            if not PASS_THROUGH.match(cell):
                break
            net = connections["A"]
    raise CheckError("no flop drives " + " or ".join(ports) + " through buffers and inverters")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["scan-in", "data"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="mpa_part")
    parser.add_argument("--chains", help="chain list (scan-in)")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=10)
    parser.add_argument("--ports", nargs="+", default=["pair_valid", "ms_credit", "pair_head_valid"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        modules = gate_sim.read_netlist(args.netlist)
        if args.module not in modules:
            raise CheckError(f"no module {args.module} in {args.netlist}")
        module = modules[args.module]
        with open(args.netlist) as handle:
            text = handle.read()
        if args.mode == "scan-in":
            if not args.chains:
                raise CheckError("scan-in takes --chains")
            text = break_scan_in(text, module, read_chains(args.chains), args.chain, args.position)
        else:
            text = break_data(text, module, args.ports)
    except CheckError as error:
        print(f"break_netlist: FAIL {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
