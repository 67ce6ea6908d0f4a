#!/usr/bin/env python3
"""Spare cells after a metal-only ECO: which are used, which are free, and whether the mapping agrees."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_mapping import CellPins, Netlist, free_problem, read_mapping, spare_group, used_spares  # noqa: E402

KINDS = ("inv_1", "nand2_1", "nor2_1", "mux2_1", "a21oi_1", "o21ai_1", "xor2_1", "buf_2", "sdfrbpq_1", "tielo")


def read_sites(path):
    """Spare cells in the order of the sites file, with their masters."""
    sites = {}
    with open(path, encoding="utf-8") as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5 or spare_group(words[0]) is None:
                raise SystemExit(f"{path}:{number}: cannot read {text.strip()!r}")
            sites[words[0]] = words[1]
    if not sites:
        raise SystemExit(f"{path}: no spare cell")
    return sites


def kind(master):
    return master.removeprefix("sg13g2_")


def functions(netlist, lines):
    """Function text of each cell, from the line of its output where there is one."""
    texts = {}
    for line in lines:
        master = netlist.master.get(line.cell)
        output = master is not None and netlist.cells.is_output(master, line.pin)
        if line.function and (line.cell not in texts or output):
            texts[line.cell] = line.function
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist after the ECO")
    parser.add_argument("--sites", required=True, help="spare cells as placed: name master x y orientation")
    parser.add_argument("--mapping", required=True, help="the ECO's mapping, CELL PIN NET FUNCTION per line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--table", help="file for the table")
    arguments = parser.parse_args()

    sites = read_sites(arguments.sites)
    netlist = Netlist(arguments.netlist, CellPins(arguments.lef))
    lines, problems = read_mapping(arguments.mapping)
    named = {line.cell for line in lines if spare_group(line.cell) is not None}
    mapped = used_spares(netlist.cells, sites, lines)
    texts = functions(netlist, lines)

    # Each spare cell, used or free
    used = defaultdict(list)
    free = defaultdict(lambda: defaultdict(int))
    for cell, master in sites.items():
        group = spare_group(cell)
        if cell not in netlist.master:
            problems.append(f"{cell}: missing from the netlist")
            continue
        if netlist.master[cell] != master:
            problems.append(f"{cell}: is {netlist.master[cell]} in the netlist, {master} in the sites")
            continue
        reason = free_problem(netlist, cell)
        if reason:
            used[group].append(cell)
            if cell not in named:
                problems.append(f"{cell}: used but not in the mapping, {reason}")
            elif cell not in mapped:
                problems.append(f"{cell}: used, though the mapping leaves it as placed, {reason}")
        else:
            free[group][kind(master)] += 1
            if cell in mapped:
                problems.append(f"{cell}: named by the mapping but still free")
    for cell in sorted(named - set(sites)):
        problems.append(f"{cell}: named by the mapping but not a spare site")
    stray = sorted(cell for cell in netlist.master if spare_group(cell) is not None and cell not in sites)
    for cell in stray:
        problems.append(f"{cell}: spare name, but not a spare site")

    # Table
    groups = sorted({spare_group(cell) for cell in sites})
    header = ["group"] + list(KINDS) + ["free", "used"]
    rows = [header]
    totals = defaultdict(int)
    for group in groups:
        counts = [free[group][name] for name in KINDS]
        for name, number in zip(KINDS, counts):
            totals[name] += number
        described = [f"{cell.removeprefix(f'spare_{group}_')} ({texts.get(cell, 'no function')})"
                     for cell in used[group]]
        rows.append([group] + [str(number) for number in counts] + [str(sum(counts)), ", ".join(described) or "-"])
    count = sum(len(members) for members in used.values())
    rows.append(["all"] + [str(totals[name]) for name in KINDS] + [str(sum(totals.values())), str(count)])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header) - 1)]
    table = "".join("  ".join(value.rjust(width) for value, width in zip(row, widths)) + "  " + row[-1] + "\n"
                    for row in rows)
    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as handle:
            handle.write(table)
    sys.stdout.write(table)

    for problem in problems:
        print(problem)
    if problems:
        print(f"SPARES FAIL {len(problems)} problems")
        sys.exit(1)
    print(f"SPARES PASS {len(groups)} groups, {count} cells used, {len(sites) - count} free")


if __name__ == "__main__":
    main()
