#!/usr/bin/env python3
"""Counts how the flops of a gate-level netlist hold their value.

Each flop is behind a clock gate (its clock comes from sg13g2_slgcp_1), holds
by feedback (its own output reaches its data input within three gates), or
loads every cycle. Usage: scripts/gating_report.py NETLIST.v
"""
import collections
import re
import sys

OUTPUT_PINS = ("Q", "Y", "X", "GCLK", "Q_N", "L_HI", "L_LO")

text = open(sys.argv[1]).read()
cells = []
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells.append((master, name.lstrip("\\"), pins))

driver = {}
for master, name, pins in cells:
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (master, pins)


def reaches(net, target, depth):
    if net == target:
        return True
    if depth == 0 or net not in driver:
        return False
    master, pins = driver[net]
    if "df" in master or "slgcp" in master:
        return False
    return any(reaches(value, target, depth - 1) for pin, value in pins.items() if pin not in OUTPUT_PINS)


counts = collections.Counter()
holding = collections.Counter()
for master, name, pins in cells:
    if "df" not in master:
        continue
    clock_driver = driver.get(pins.get("CLK"))
    if clock_driver and "slgcp" in clock_driver[0]:
        counts["behind a clock gate"] += 1
    elif reaches(pins.get("D"), pins.get("Q"), 3):
        counts["holding by feedback"] += 1
        holding[name.split(".")[0] if name.startswith("u_") else "top"] += 1
    else:
        counts["loading every cycle"] += 1

print(f"flops {sum(counts.values())}: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
print("holding by feedback, by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(holding.items())))
