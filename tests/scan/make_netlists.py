#!/usr/bin/env python3
"""Altered copies of a stitched netlist for the self-test of the scan exemption."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

SPARE = """\
 wire spare_x_low;
 wire spare_x_high;
 sg13g2_tielo spare_x_tie_low (.L_LO(spare_x_low));
 sg13g2_tiehi spare_x_tie_high (.L_HI(spare_x_high));
 sg13g2_sdfrbpq_1 spare_x (.Q(),
    .CLK(spare_x_low),
    .RESET_B(spare_x_high),
    .SCD(spare_x_low),
    .D(spare_x_low),
    .SCE(spare_x_low));
"""


def with_spare(text):
    end = text.rfind("endmodule")
    if end < 0:
        raise SystemExit("the netlist has no endmodule")
    return text[:end] + SPARE + text[end:]


def bypassed(netlist, chain):
    """The text with one flop in the middle of a chain left out, and that flop."""
    flops, _ = scan_chains.trace_chain(netlist, chain, 4 * len(netlist.cell) + 16)
    middle = len(flops) // 2
    flop, successor = flops[middle], flops[middle + 1]

    # The successor takes the scan data of the flop it skips
    start, end = netlist.spans[successor]["SCD"]
    source_start, source_end = netlist.spans[flop]["SCD"]
    text = netlist.text
    replacement = text[source_start:source_end]
    # An escaped name ends at white space, so it keeps one behind it
    if replacement.startswith("\\") and not text[end:end + 1].isspace():
        replacement += " "
    return text[:start] + replacement + text[end:], flop, successor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("-o", "--output", required=True, help="folder for the copies and their expected lines")
    arguments = parser.parse_args()

    netlist = scan_chains.read(arguments.netlist, arguments.models)
    if any(name.startswith("spare_x") for name in netlist.cell):
        raise SystemExit("the netlist already has an instance spare_x")
    os.makedirs(arguments.output, exist_ok=True)

    # A tied spare flop, and the same with a functional flop cut out of its chain
    unhooked, flop, successor = bypassed(netlist, arguments.chain)
    copies = {
        "spare": (with_spare(netlist.text), ["scan flop on 0 chains: spare_x", "scan enable of spare_x comes from"]),
        "unhooked": (with_spare(unhooked), [f"scan flop on 0 chains: {flop}"]),
    }
    for name, (text, expected) in copies.items():
        with open(os.path.join(arguments.output, f"{name}.v"), "w", encoding="utf-8") as handle:
            handle.write(text)
        with open(os.path.join(arguments.output, f"{name}.expected"), "w", encoding="utf-8") as handle:
            handle.write("".join(line + "\n" for line in expected))
    print("spare.v: tied flop spare_x added")
    print(f"unhooked.v: spare_x added, and {successor} on chain {arguments.chain} takes the scan data of {flop}")


if __name__ == "__main__":
    main()
