#!/usr/bin/env python3
"""Worst slack by path class of an ECO against its release, from two files of scripts/path_classes.tcl."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

HEADER = "# scripts/path_classes.tcl: worst slack by path class in ns, 3 decimals"
COLUMNS = ["class", "setup_ns", "hold_ns"]
GATED = ["loop", "res_ready", "res_outputs", "divider_b", "divider_c", "albedo_sum", "sram_read"]


def read_classes(path, problems):
    """Setup and hold slack of every class, None where a figure is missing or unreadable."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return {}
    if not lines or lines[0] != HEADER:
        problems.append(f"{path}: first line is not that of scripts/path_classes.tcl at 3 decimals")
        return {}
    if len(lines) < 2 or lines[1].split() != COLUMNS:
        problems.append(f"{path}: second line is not the column line {' '.join(COLUMNS)}")
        return {}
    classes = {}
    for number, line in enumerate(lines[2:], start=3):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            problems.append(f"{path}:{number}: cannot read {line.strip()!r}")
            continue
        name = words[0]
        if name in classes:
            problems.append(f"{path}:{number}: class {name} is given twice")
            continue
        figures = []
        for word in words[1:]:
            try:
                figures.append(Decimal(word))
            except InvalidOperation:
                problems.append(f"{path}:{number}: {name} has slack {word!r}")
                figures.append(None)
        classes[name] = figures
    return classes


def show(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--max-loss", type=Decimal, default=Decimal("0.020"),
                        help="setup slack in ns that a gated class may lose")
    arguments = parser.parse_args()

    problems = []
    release = read_classes(arguments.release, problems)
    eco = read_classes(arguments.eco, problems)
    if release and eco:
        for name in sorted(set(release) ^ set(eco)):
            problems.append(f"class {name} only in {arguments.release if name in release else arguments.eco}")
        for name in GATED:
            if name not in release and name not in eco:
                problems.append(f"class {name} in neither file")

    # Before and after
    print(f"{'class':14s} {'setup before':>12s} {'after':>7s} {'change':>7s}   "
          f"{'hold before':>11s} {'after':>7s} {'change':>7s}")
    losses = []
    for name in list(release) + [name for name in eco if name not in release]:
        before = release.get(name, [None, None])
        after = eco.get(name, [None, None])
        changes = [None if old is None or new is None else new - old for old, new in zip(before, after)]
        mark = "  gated" if name in GATED else ""
        print(f"{name:14s} {show(before[0]):>12s} {show(after[0]):>7s} {show(changes[0]):>7s}   "
              f"{show(before[1]):>11s} {show(after[1]):>7s} {show(changes[1]):>7s}{mark}")
        if name in GATED and changes[0] is not None and -changes[0] > arguments.max_loss:
            losses.append(f"{name} lost {-changes[0]:.3f} ns of setup")

    for problem in problems:
        print(problem)
    if problems or losses:
        reasons = list(losses)
        if problems:
            reasons.append(problems[0] + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
        print(f"CLASSES FAIL: {', '.join(reasons)}")
        sys.exit(1)
    print("CLASSES PASS")


if __name__ == "__main__":
    main()
