#!/usr/bin/env python3
"""Value of the revision register as its tie-cell pairs set it in a netlist."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read  # noqa: E402

BITS = 16
NAME = re.compile(r"revision_(\d+)_(high|low)")
CELLS = {"high": ("sg13g2_tiehi", "L_HI", 1), "low": ("sg13g2_tielo", "L_LO", 0)}


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("PDK_ROOT is not set and no --models were given")
    views = os.path.join(root, "ihp-sg13g2", "libs.ref")
    return [os.path.join(views, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
            os.path.join(views, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            os.path.join(views, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]


def net_loads(netlist):
    """Number of cell inputs and output ports on every net."""
    loads = Counter()
    for instance, cell in netlist.cell.items():
        for pin in netlist.models.inputs.get(cell, ()):
            net = netlist.pins[instance].get(pin)
            if net:
                loads[netlist.net(net)] += 1
    for port, (direction, _) in netlist.ports.items():
        if direction == "output":
            for bit in netlist.port_bits(port):
                loads[netlist.net(bit)] += 1
    return loads


def expected_value(text):
    try:
        value = int(text, 0)
    except ValueError:
        raise SystemExit(f"--expect {text} is not a number")
    if not 0 <= value < 1 << BITS:
        raise SystemExit(f"--expect {text} does not fit {BITS} bits")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--expect", required=True, help="value the register must read, such as 0x0103")
    parser.add_argument("--models", nargs="+", help="Verilog models of the cells (default: the kit's)")
    arguments = parser.parse_args()

    expected = expected_value(arguments.expect)
    netlist = read(arguments.netlist, arguments.models or kit_models())
    loads = net_loads(netlist)
    problems = []

    # Cells by bit and side
    found = {}
    names = sorted(instance for instance in netlist.cell if instance.startswith("revision_"))
    for instance in names:
        match = NAME.fullmatch(instance)
        if not match or int(match.group(1)) >= BITS:
            problems.append(f"{instance} is no revision cell of bits 0 to {BITS - 1}")
            continue
        bit, side = int(match.group(1)), match.group(2)
        master = CELLS[side][0]
        if netlist.cell[instance] != master:
            problems.append(f"{instance} is {netlist.cell[instance]}, not {master}")
            continue
        found[bit, side] = instance
    if len(names) != 2 * BITS:
        problems.append(f"{len(names)} revision cells, not {2 * BITS}")

    # Which cell of each pair drives a load
    rows = []
    value = 0
    for bit in range(BITS):
        missing = [f"revision_{bit}_{side}" for side in CELLS if (bit, side) not in found]
        if missing:
            problems.append(f"bit {bit}: {' and '.join(missing)} missing")
            rows.append((bit, "-", "?"))
            continue
        driving = []
        for side, (_, pin, level) in CELLS.items():
            net = netlist.pins[found[bit, side]].get(pin)
            if net and loads[netlist.net(net)]:
                driving.append((found[bit, side], level))
        if len(driving) != 1:
            problems.append(f"bit {bit}: {'both cells drive' if driving else 'neither cell drives'} a load")
            rows.append((bit, " ".join(instance for instance, _ in driving) or "-", "?"))
            continue
        instance, level = driving[0]
        value |= level << bit
        rows.append((bit, instance, str(level)))

    print(f"{'bit':>3}  {'driving cell':20s} value")
    for bit, instance, level in rows:
        print(f"{bit:>3}  {instance:20s} {level}")
    if not problems and value != expected:
        problems.append(f"value 0x{value:04x}, expected 0x{expected:04x}")
    for problem in problems:
        print(problem)
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"REVISION FAIL {problems[0]}{more}")
        sys.exit(1)
    print(f"REVISION PASS 0x{value:04x}")


if __name__ == "__main__":
    main()
