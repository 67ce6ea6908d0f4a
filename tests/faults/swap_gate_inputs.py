#!/usr/bin/env python3
"""Planted fault for the equivalence check: in a netlist, the gate that takes
a port's net (or a buffered copy of it) on one input of an inverted-input
NAND gets its two inputs swapped, which changes its function."""
import re
import sys


def main():
    path, port = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()

    # The port's net and the nets that buffers join to it, both ways
    buffers = re.findall(r"sg13g2_buf_\d+\s+\S+\s*\(\.A\((\S+?)\),\s*\.X\((\S+?)\)\);", text)
    nets = {port}
    for _ in range(3):
        for source, sink in buffers:
            if source in nets or sink in nets:
                nets.update((source, sink))

    for match in re.finditer(r"sg13g2_nand2b_\d+\s+(\S+)\s*\(([^;]*)\);", text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(2)))
        if "A_N" not in pins or "B" not in pins or pins["A_N"] == pins["B"]:
            continue
        if pins["A_N"] not in nets and pins["B"] not in nets:
            continue
        body = match.group(2)
        body = body.replace(f".A_N({pins['A_N']})", ".A_N(@B@)").replace(f".B({pins['B']})", f".B({pins['A_N']})")
        body = body.replace(".A_N(@B@)", f".A_N({pins['B']})")
        if body == match.group(2):
            sys.exit(f"the inputs of {match.group(1)} could not be swapped")
        text = text[:match.start(2)] + body + text[match.end(2):]
        with open(path, "w") as handle:
            handle.write(text)
        print(f"inputs A_N ({pins['A_N']}) and B ({pins['B']}) of {match.group(1)} swapped")
        return
    sys.exit(f"no inverted-input NAND takes {port}")


if __name__ == "__main__":
    main()
