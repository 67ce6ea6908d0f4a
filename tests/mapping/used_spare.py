#!/usr/bin/env python3
"""Copy of a netlist in which one spare cell reads a functional net, as if already used."""

import argparse
import re

CELL = "spare_41_nand2_1_b"
PIN = "A"
NET = "\\u_config.stat_data[9] "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()
    statement = re.search(r"\b" + CELL + r"\s*\((.*?)\);", text, re.DOTALL)
    if not statement:
        raise SystemExit(f"{arguments.netlist} has no instance {CELL}")
    body, count = re.subn(r"\." + PIN + r"\([^()]*\)", lambda _: f".{PIN}({NET})", statement.group(1))
    if count != 1:
        raise SystemExit(f"{CELL} has no pin {PIN} connected in {arguments.netlist}")
    start, end = statement.span(1)
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{arguments.output}: {CELL} {PIN} reads {NET.strip()}")


if __name__ == "__main__":
    main()
