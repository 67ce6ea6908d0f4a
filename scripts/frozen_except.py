#!/usr/bin/env python3
"""Writes the except list and the goals of a routed ECO configuration from the patch."""

import argparse
import re
import sys

BEGIN = "# Begin of the lines written by scripts/frozen_except.py from the patch"
END = "# End of the lines written by scripts/frozen_except.py"

# The router reroutes the patch's nets and some of their neighbours. The
# bound allows it three nets for each net that the patch itself touches.
NEIGHBOUR_FACTOR = 3


def read_cones(path):
    removed = []
    counts = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "swept":
                removed.append(fields[1])
            elif len(fields) == 2 and fields[1].isdigit():
                counts[fields[0]] = int(fields[1])
            elif fields[0] == "problem":
                raise SystemExit(f"{path}: the patch has a problem: {line.strip()}")
    return removed, counts


def read_new_flops(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    block = re.search(r"set eco_registers \{\n(.*?)\n\}", text, re.S)
    if not block:
        raise SystemExit(f"{path}: no list of new registers")
    return [re.match(r"\s*\{\{([^}]*)\}", line).group(1) for line in block.group(1).splitlines() if line.strip()]


def read_spares(path):
    flops = []
    groups = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master = line.split()[:2]
            groups.add(name.split("_")[1])
            if master.startswith("sg13g2_sdf"):
                flops.append(name)
    return flops, len(groups)


def toml_list(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--spares", required=True)
    arguments = parser.parse_args()

    removed, counts = read_cones(arguments.cones)
    if len(removed) != counts.get("cells_swept"):
        raise SystemExit(f"{arguments.cones}: {len(removed)} swept cells listed, {counts.get('cells_swept')} counted")
    new_flops = read_new_flops(arguments.edits)
    spare_flops, groups = read_spares(arguments.spares)
    patch_nets = counts["nets_new"] + 4 * groups + counts["changed_registers"] + 2 * counts["new_registers"]

    lines = [BEGIN]
    lines.append("# Start cells that the new cones leave without load, which the ECO")
    lines.append(f"# sweeps ({len(removed)}), the new flops ({len(new_flops)}) and the spare flops ({len(spare_flops)}).")
    lines.append("except = " + toml_list(removed + new_flops + spare_flops))
    lines.append('reason = "the ECO sweeps the start cells that its new cones leave without load, and adds clocked cells: '
                 'the new registers of the patch and the flops of the spare groups"')
    lines.append("")
    lines.append("# Goals of the patch: no start cell moves, none is removed but the swept")
    lines.append(f"# ones, and at most {NEIGHBOUR_FACTOR} nets are rerouted for each of the {patch_nets} that the patch")
    lines.append("# touches (new nets, spare tie nets, and the data, clock and scan nets of")
    lines.append("# the changed and new registers).")
    for figure, bound in (("cells_moved", 0), ("cells_removed", len(removed)),
                          ("nets_rerouted", NEIGHBOUR_FACTOR * patch_nets)):
        lines += ["[[goal]]", f'figure = "{figure}"', f"max = {bound}", ""]
    lines.append(END)

    with open(arguments.config, encoding="utf-8") as handle:
        text = handle.read()
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + ".*?" + re.escape(END), "\n".join(lines), text, flags=re.S)
    else:
        match = re.search(r"(\[frozen\]\n(?:[a-z_]+ = .*\n)+)", text)
        if not match:
            raise SystemExit(f"{arguments.config}: no [frozen] table")
        text = text[:match.end()] + "\n".join(lines) + "\n" + text[match.end():]
    with open(arguments.config, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"{arguments.config}: {len(removed)} swept, {len(new_flops)} new flops, {len(spare_flops)} spare flops, "
          f"nets_rerouted at most {NEIGHBOUR_FACTOR * patch_nets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
