#!/usr/bin/env python3
"""Two altered copies of a timing model for the Liberty check's selftest: one setup arc moved, one hold arc removed."""

import argparse
import os
import re


def timing_groups(lines, pin):
    """(first, last) line of every timing() group of a pin, last inclusive."""
    start = next((number for number, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        raise SystemExit(f"no pin {pin} in the model")
    groups, depth, opened = [], 0, None
    for number in range(start, len(lines)):
        line = lines[number]
        if depth == 1 and line.strip() == "timing() {":
            opened = number
        depth += line.count("{") - line.count("}")
        if opened is not None and depth == 1:
            groups.append((opened, number))
            opened = None
        if depth == 0:
            return groups
    raise SystemExit(f"pin {pin} is not closed")


def find_group(lines, pin, kind, related):
    for first, last in timing_groups(lines, pin):
        body = "".join(lines[first:last + 1])
        if f"timing_type : {kind};" in body and f'related_pin : "{related}";' in body:
            return first, last
    raise SystemExit(f"no {kind} arc from {related} at {pin}")


def moved(lines, pin, kind, related, table, shift):
    first, last = find_group(lines, pin, kind, related)
    copy, inside = list(lines), False
    for number in range(first, last + 1):
        if lines[number].strip().startswith(f"{table}("):
            inside = True
        elif inside and "}" in lines[number]:
            break
        elif inside:
            copy[number] = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                  lambda found: f"{float(found.group()) + shift:.5f}", lines[number])
    if copy == lines:
        raise SystemExit(f"no {table} table in the {kind} arc of {pin}")
    return copy


def removed(lines, pin, kind, related):
    first, last = find_group(lines, pin, kind, related)
    return lines[:first] + lines[last + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("folder")
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.readlines()
    base = os.path.splitext(os.path.basename(args.model))[0]
    copies = {
        "moved": (moved(lines, "pix_first", "setup_rising", "clk", "rise_constraint", 0.050),
                  "the rising setup arc of pix_first to clk, 50 ps later"),
        "removed": (removed(lines, "res_ready", "hold_rising", "clk"), "without the hold arc of res_ready to clk"),
    }
    os.makedirs(args.folder, exist_ok=True)
    for name, (text, change) in copies.items():
        path = os.path.join(args.folder, f"{base}_{name}.lib")
        with open(path, "w") as handle:
            handle.writelines(text)
        print(f"{path}: {change}")


if __name__ == "__main__":
    main()
