#!/usr/bin/env python3
"""Netlists for the self-test of the spare census: a mapping applied to a release netlist, and broken copies of it."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_mapping import CellPins, Netlist, read_mapping  # noqa: E402

STRAY = ("spare_12_nand2_1_a", "A", "u_config.stat_data[9]")
MISSING = "spare_05_xor2_1_a"


def statement(text, instance):
    """Span of one instance statement, from its master to its semicolon."""
    token = re.escape("\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance)
    match = re.search(r"^ *\S+ +" + token + r"\s*\(.*?\);\n", text, re.DOTALL | re.MULTILINE)
    if not match:
        raise SystemExit(f"no instance {instance} in the netlist")
    return match.span()


def written(net, buses):
    simple = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net)
    bus_bit = re.fullmatch(r"(\w+)\[\d+\]", net)
    if simple or (bus_bit and bus_bit.group(1) in buses):
        return net
    return "\\" + net + " "


def rewire(text, netlist, changes):
    """Text with the pins of each instance set as in changes {instance: {pin: net or None}}."""
    for instance, pins in changes.items():
        start, end = statement(text, instance)
        connections = dict(netlist.pins[instance])
        connections.update(pins)
        master = netlist.master[instance]
        name = written(instance, ()).rstrip()
        listed = ",\n    ".join(f".{pin}({written(net, netlist.buses)})" for pin, net in sorted(connections.items()) if net)
        text = text[:start] + f" {master} {name} ({listed});\n" + text[end:]
    return text


def with_wires(text, nets):
    first = re.search(r"^ *(?!wire\b|input\b|output\b|inout\b|module\b)\S+ +\S+ *\(", text, re.MULTILINE)
    if not first:
        raise SystemExit("the netlist has no instance")
    return text[:first.start()] + "".join(f" wire {net};\n" for net in nets) + "\n" + text[first.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("-o", "--output", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, CellPins(arguments.lef))
    lines, problems = read_mapping(arguments.mapping)
    if problems:
        raise SystemExit("\n".join(problems))
    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()
    os.makedirs(arguments.output, exist_ok=True)

    # The mapping as the router would leave it
    changes = {}
    for line in lines:
        changes.setdefault(line.cell, {})[line.pin] = line.net
    new = sorted({line.net for line in lines if line.net and not netlist.exists(line.net)})
    applied = with_wires(rewire(text, netlist, changes), new)

    # One spare cell used beside the mapping, and one spare cell gone
    cell, pin, net = STRAY
    changes[cell] = {pin: net}
    stray = with_wires(rewire(text, netlist, changes), new)
    start, end = statement(applied, MISSING)
    missing = applied[:start] + applied[end:]

    copies = {"applied": applied, "stray": stray, "missing": missing}
    for name, copy in copies.items():
        with open(os.path.join(arguments.output, f"{name}.v"), "w", encoding="utf-8") as handle:
            handle.write(copy)
    print(f"applied.v: {len(lines)} connections of {arguments.mapping}, {len(new)} new nets")
    print(f"stray.v: the same, and {cell} {pin} reads {net}")
    print(f"missing.v: the same as applied.v without {MISSING}")


if __name__ == "__main__":
    main()
