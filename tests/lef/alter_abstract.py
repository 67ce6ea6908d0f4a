#!/usr/bin/env python3
"""Two altered copies of an abstract for the self-test of the LEF comparison: one pin shape moved, one antenna figure changed."""

import argparse
import os
import re
from decimal import Decimal

# The kit's manufacturing grid, in um
GRID = Decimal("0.005")


def pin_lines(lines, pin):
    """First and last line of a PIN block."""
    start = next((number for number, line in enumerate(lines) if line.strip() == f"PIN {pin}"), None)
    if start is None:
        raise SystemExit(f"no pin {pin} in the abstract")
    end = next((number for number in range(start, len(lines)) if lines[number].strip() == f"END {pin}"), None)
    if end is None:
        raise SystemExit(f"pin {pin} is not closed")
    return start, end


def moved(lines, pin):
    """The first RECT of the pin one grid step along the edge it sits on."""
    width = next((Decimal(match.group(1)) for line in lines
                  for match in [re.match(r"\s*SIZE\s+(\S+)\s+BY", line)] if match), None)
    if width is None:
        raise SystemExit("no SIZE in the abstract")
    start, end = pin_lines(lines, pin)
    for number in range(start, end):
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", lines[number], re.S)
        if not match:
            continue
        x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
        if x1 == 0 or x2 == width:
            y1, y2 = y1 + GRID, y2 + GRID
        else:
            x1, x2 = x1 + GRID, x2 + GRID
        copy = list(lines)
        copy[number] = f"{match.group(1)}{x1} {y1} {x2} {y2}{match.group(6)}"
        return copy, f"first shape of {pin} moved by {GRID} um: {lines[number].strip()} to {copy[number].strip()}"
    raise SystemExit(f"pin {pin} has no RECT")


def antenna(lines, pin, figure):
    """The pin's first figure of this kind one percent larger."""
    start, end = pin_lines(lines, pin)
    for number in range(start, end):
        match = re.match(rf"(\s*{figure}\s+)(\S+)(.*)", lines[number], re.S)
        if not match:
            continue
        value = Decimal(match.group(2))
        changed = (value * Decimal("1.01")).quantize(value)
        copy = list(lines)
        copy[number] = f"{match.group(1)}{changed}{match.group(3)}"
        return copy, f"{figure} of {pin} from {value} to {changed}"
    raise SystemExit(f"pin {pin} has no {figure}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("folder")
    parser.add_argument("--moved-pin", default="pix_data[0]")
    parser.add_argument("--antenna-pin", default="clk")
    parser.add_argument("--figure", default="ANTENNAGATEAREA")
    arguments = parser.parse_args()

    with open(arguments.lef, encoding="utf-8") as handle:
        lines = handle.readlines()
    copies = {
        "pin_moved": moved(lines, arguments.moved_pin),
        "antenna_changed": antenna(lines, arguments.antenna_pin, arguments.figure),
    }
    os.makedirs(arguments.folder, exist_ok=True)
    for name, (text, change) in copies.items():
        path = os.path.join(arguments.folder, f"{name}.lef")
        with open(path, "w", encoding="utf-8") as handle:
            handle.writelines(text)
        print(f"{path}: {change}")


if __name__ == "__main__":
    main()
