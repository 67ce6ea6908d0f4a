#!/usr/bin/env python3
"""Antenna ratio that the block's own wiring takes at each input pin of an abstract, and the margin left to the top."""
import argparse
import json
import os
import re
import sys

DIODE_AREA = 0.16


def kit_rules():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                        "sg13g2_tech_default.json")
    with open(path) as handle:
        return json.load(handle)["drc_rules"]


def inputs(lef):
    with open(lef) as handle:
        text = handle.read()
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "DIRECTION INPUT ;" not in body:
            continue
        gate = max([float(area) for area in re.findall(r"ANTENNAGATEAREA ([0-9.]+)", body)], default=0.0)
        diode = max([float(area) for area in re.findall(r"ANTENNADIFFAREA ([0-9.]+)", body)], default=0.0)
        if gate <= 0:
            sys.exit(f"{lef}: input {name} has no gate area")
        layers = {layer: float(area) / gate
                  for area, layer in re.findall(r"ANTENNAPARTIALMETALAREA ([0-9.]+) LAYER (\S+)", body)}
        pins[name] = {"gate": gate, "diode": diode, "layers": layers, "ratio": sum(layers.values())}
    if not pins:
        sys.exit(f"{lef}: no input pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--table", help="file for the table of every input")
    parser.add_argument("--needing", action="store_true",
                        help="print only the inputs without a diode over half the limit, and exit 0")
    args = parser.parse_args()

    # The kit's cumulative ratio (Ant.b), which a diode raises to Ant.e
    rules = kit_rules()
    pins = inputs(args.lef)
    over = []
    lines = [f"{'input':18s} {'gate um2':>9s} {'diode um2':>9s} {'ratio':>7s} {'limit':>6s} {'margin':>7s}  by layer"]
    for name in sorted(pins, key=lambda pin: [int(part) if part.isdigit() else part
                                              for part in re.split(r"(\d+)", pin)]):
        pin = pins[name]
        limit = rules["Ant_e"] if pin["diode"] > DIODE_AREA else rules["Ant_b"]
        if pin["diode"] <= DIODE_AREA and pin["ratio"] > limit / 2:
            over.append(name)
        layers = " ".join(f"{layer} {ratio:.1f}" for layer, ratio in pin["layers"].items())
        lines.append(f"{name:18s} {pin['gate']:9.4f} {pin['diode']:9.4f} {pin['ratio']:7.1f} {limit:6.0f} "
                     f"{limit - pin['ratio']:7.1f}  {layers}")

    if args.needing:
        print("\n".join(over))
        return
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for name in over:
        print(f"FAULT {name}: ratio {pins[name]['ratio']:.1f} without a diode, over half of {rules['Ant_b']:.0f}")
    least = min(pins, key=lambda name: (rules["Ant_e"] if pins[name]["diode"] > DIODE_AREA else rules["Ant_b"])
                - pins[name]["ratio"])
    print(f"Antenna margins: {len(over)} faults, {len(pins)} inputs, "
          f"{sum(1 for pin in pins.values() if pin['diode'] > DIODE_AREA)} with a diode, least margin at {least}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
