#!/usr/bin/env python3
"""Sums the sign-off's power/instances.tsv by unit and by kind of cell."""

import argparse
import collections
import re
import sys

KINDS = [
    "clock buffers",
    "clock gates",
    "flops",
    "hold and repair buffers",
    "SRAMs",
    "other logic",
    "ties, spares and fill",
]

# Units that no RTL instance names
CLOCK_TREE = "(clock tree)"
SCAN_TREE = "(scan enable tree)"
SPARES = "(spare cells)"
FILL = "(fill, decap, antenna)"
TOP = "psi"

# Buffers that the layout adds: port buffers, fanout, slew and load repair,
# timing repair and hold. Each belongs to the unit whose logic it serves.
REPAIR_PREFIXES = ("hold", "rebuffer", "load_slew", "fanout", "max_cap", "split", "input", "output",
                   "wire", "eco1_fanout")


def fail(message):
    print(f"POWER FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path}:{number}: {len(fields)} fields")
                try:
                    powers = [float(value) for value in fields[2:]]
                except ValueError:
                    fail(f"{path}:{number}: unreadable power")
                rows.append((fields[0], fields[1], powers))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_outputs(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = collections.defaultdict(set)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)")
    bus_pattern = re.compile(r"^\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        cell = pin = None
        with handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line) or bus_pattern.match(line)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(1))
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        fail("no output pins in the Liberty files")
    return outputs


def read_netlist(path, outputs):
    """Each instance's cell, the nets that it drives and the nets that it reads."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    instance_pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    net_pattern = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?")
    cells = {}
    drives = {}
    reads = {}
    body = text.split(");", 1)[1] if ");" in text else text
    for match in instance_pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        name = name.lstrip("\\")
        driven, read = set(), set()
        for pin, nets in connection_pattern.findall(connections):
            found = {net.lstrip("\\") for net in net_pattern.findall(nets) if not re.fullmatch(r"\d+'?\w*", net)}
            (driven if pin in outputs.get(cell, ()) else read).update(found)
        cells[name] = cell
        drives[name] = driven
        reads[name] = read
    if not cells:
        fail(f"{path}: no instances")
    return cells, drives, reads


def kind_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if re.match(r"sg13g2_(fill|decap|antennanp|tie)", cell) or name.startswith("spare_"):
        return "ties, spares and fill"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if re.match(r"sg13g2_(s?dfrbp|dllr|dlhq|dlhr|dfrbpq|sdfbbp)", cell):
        return "flops"
    if name.startswith("clkbuf_") or name.endswith("_clock_buffer"):
        return "clock buffers"
    if name.startswith("scan_en_tree") or name.startswith(REPAIR_PREFIXES):
        return "hold and repair buffers"
    if re.match(r"sg13g2_", cell):
        return "other logic"
    return None


def unit_by_name(name, cell):
    """The unit that an instance's own name gives, or None where only its cone can."""
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or name.startswith("ANTENNA"):
        return FILL
    if name.startswith("spare_"):
        return SPARES
    if name.startswith("clkbuf_") or name.endswith("_clock_buffer"):
        return CLOCK_TREE
    if name.startswith("scan_en_tree"):
        return SCAN_TREE
    # The revision tie pairs of the ring node's revision register, half of
    # them left without a connection by the release 1.4 swap
    if name.startswith("revision_"):
        return "u_ring_node"
    if "." in name:
        return name.split(".", 1)[0]
    if re.match(r"[a-z]\w*\$_", name):
        return TOP
    return None


def assign_by_cone(names, units, cells, drives, reads):
    """Gives each unnamed instance the most common unit of the instances that it
    drives, else of those that drive it."""
    sinks = collections.defaultdict(list)
    sources = collections.defaultdict(list)
    for name in cells:
        for net in reads[name]:
            sinks[net].append(name)
        for net in drives[name]:
            sources[net].append(name)

    def vote(found):
        counted = collections.Counter(unit for unit in found if unit)
        if not counted:
            return None
        best = max(counted.values())
        return sorted(unit for unit, count in counted.items() if count == best)[0]

    def resolve(start, neighbours):
        # Breadth first through instances without a unit of their own, one
        # level at a time, so the nearest named instances decide
        seen = {start}
        level = [start]
        while level:
            found = []
            following = []
            for name in level:
                for other in neighbours(name):
                    if other in seen:
                        continue
                    seen.add(other)
                    if units.get(other):
                        found.append(units[other])
                    else:
                        following.append(other)
            unit = vote(found)
            if unit:
                return unit
            level = following
        return None

    forward = lambda name: [sink for net in drives.get(name, ()) for sink in sinks[net]]
    backward = lambda name: [source for net in reads.get(name, ()) for source in sources[net]]
    assigned = {}
    for name in names:
        assigned[name] = resolve(name, forward) or resolve(name, backward)
    return assigned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_instances(args.instances)
    outputs = read_outputs(args.liberty)
    cells, drives, reads = read_netlist(args.netlist, outputs)

    units = {}
    kinds = {}
    unnamed = []
    for name, cell, _ in rows:
        kind = kind_of(name, cell)
        if kind is None:
            fail(f"{name} ({cell}): no kind")
        kinds[name] = kind
        unit = unit_by_name(name, cell)
        if unit is None:
            if name not in cells:
                fail(f"{name} ({cell}): not in the netlist, so no unit")
            unnamed.append(name)
        units[name] = unit
    for name, unit in assign_by_cone(unnamed, units, cells, drives, reads).items():
        if unit is None:
            fail(f"{name} ({cells[name]}): no unit by name or by cone")
        units[name] = unit

    table = collections.defaultdict(lambda: [0.0] * len(KINDS))
    counts = collections.Counter()
    parts = [0.0, 0.0, 0.0]
    for name, cell, powers in rows:
        table[units[name]][KINDS.index(kinds[name])] += powers[3] * 1e3
        counts[units[name]] += 1
        for index in range(3):
            parts[index] += powers[index] * 1e3

    total = sum(sum(values) for values in table.values())
    order = sorted(table, key=lambda unit: -sum(table[unit]))
    short = ["clock buf", "clock gate", "flops", "hold/repair", "SRAMs", "other", "tie/spare/fill"]
    lines = []
    lines.append("# Generated by: " + " ".join(["scripts/power_by_unit.py"] + sys.argv[1:]))
    lines.append(f"# {args.title}")
    lines.append("# Power in mW by unit and kind of cell. Cells whose names give no unit take the")
    lines.append("# most common unit of the nearest named cells that they drive (else that drive them).")
    header = f"{'unit':24s} {'cells':>7s}" + "".join(f" {label:>11s}" for label in short) + f" {'total':>8s} {'share':>6s}"
    lines.append(header)
    for unit in order:
        values = table[unit]
        lines.append(f"{unit:24s} {counts[unit]:7d}" + "".join(f" {value:11.3f}" for value in values)
                     + f" {sum(values):8.3f} {100 * sum(values) / total:5.1f}%")
    sums = [sum(table[unit][index] for unit in table) for index in range(len(KINDS))]
    lines.append(f"{'all':24s} {sum(counts.values()):7d}" + "".join(f" {value:11.3f}" for value in sums)
                 + f" {total:8.3f} 100.0%")
    lines.append(f"{'share':24s} {'':7s}" + "".join(f" {100 * value / total:10.1f}%" for value in sums))
    lines.append(f"internal {parts[0]:.3f} mW, switching {parts[1]:.3f} mW, leakage {parts[2]:.3f} mW")
    lines.append(f"POWER PASS {len(rows)} instances, {len(unnamed)} by cone, {total:.3f} mW")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))


if __name__ == "__main__":
    main()
