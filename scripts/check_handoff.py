#!/usr/bin/env python3
"""Hand-off views against the RTL: the abstract's pins, and each timing model's pins and arcs."""

import argparse
import json
import math
import os
import re
import sys

# Clock of each port in functional mode, first match wins. "clock" marks a
# clock port, None a test control that case analysis holds at 0.
PORT_CLOCKS = [
    (r"clk", "clock"),
    (r"ring_clk", "clock"),
    (r"scan_en|scan_mode", None),
    (r"scan_(in|out)\[8\]", "ring_clk"),
    (r"scan_.*", "clk"),
    (r"ring_.*", "ring_clk"),
    (r"rst_n|pix_.*|res_.*", "clk"),
]
RESETS = {"rst_n", "ring_rst_n"}


def clock_of(port):
    for pattern, clock in PORT_CLOCKS:
        if re.fullmatch(pattern, port):
            return clock
    raise SystemExit(f"no clock is known for port {port}")


def rtl_ports(design):
    """{bit: direction} of the top module's ports, one entry a bit."""
    top = design["top"]
    for path in design["files"]:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        found = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
        if found:
            break
    else:
        raise SystemExit(f"module {top} is in none of the design's files")
    ports = {}
    declaration = r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(declaration, found.group(1)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def lef_macro(path, top):
    """Pins {name: (direction, use, layers)} and obstructed layers of the macro."""
    pins, obstructed = {}, set()
    inside, pin, obstruction = False, None, False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", top]:
            break
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", set()]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin and words[0] == "LAYER":
            pins[pin][2].add(words[1])
        elif words[0] == "OBS":
            obstruction = True
        elif obstruction and words[0] == "LAYER":
            obstructed.add(words[1])
        elif obstruction and words == ["END"]:
            obstruction = False
    return pins, obstructed


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("file", [])
    stack, at = [root], 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            at += 1
        elif tokens[at + 1] == ":":
            stack[-1].attrs[token] = tokens[at + 2].strip('"')
            at += 3
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at)
            args = [word.strip('"') for word in tokens[at + 2:close] if word != ","]
            at = close + 1
            if at < len(tokens) and tokens[at] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].attrs.setdefault(token, args)
        else:
            at += 1
        if at < len(tokens) and tokens[at] == ";":
            at += 1
    return root


def model_pins(cell):
    """{pin: (direction, group)} of a Liberty cell, bus members included."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = (pin.attrs.get("direction", ""), pin)
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = (pin.attrs.get("direction", bus.attrs.get("direction", "")), pin)
    return pins


def numbers(group):
    """Every value of the tables below a timing group."""
    found = []
    for table in group.groups:
        for row in table.attrs.get("values", []):
            found.extend(float(value) for value in row.split(","))
    return found


def check_model(path, ports, periods, top, faults):
    library = liberty(path).groups[0]
    cells = [cell for cell in library.find("cell") if cell.args == [top]]
    if not cells:
        faults.append(f"{path}: no cell {top}")
        return
    pins = model_pins(cells[0])
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"{path}: port {name} has no pin")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{path}: pin {name} is no port of the RTL")

    arcs = 0
    for name, (direction, pin) in sorted(pins.items()):
        if name not in ports:
            continue
        if direction != ports[name]:
            faults.append(f"{path}: {name} is {direction}, the RTL has {ports[name]}")
        clock = clock_of(name)
        timings = pin.find("timing")
        arcs += len(timings)
        kinds = {(timing.attrs.get("timing_type", "combinational"), timing.attrs.get("related_pin")) for timing in timings}
        for timing in timings:
            values = numbers(timing)
            if not all(math.isfinite(value) for value in values):
                faults.append(f"{path}: {name} has an arc with a value that is no number")
        if clock == "clock":
            period = periods[name]
            if pin.attrs.get("clock") != "true":
                faults.append(f"{path}: {name} is not marked as a clock")
            insertion = {}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [value for timing in timings if timing.attrs.get("timing_type") == kind for value in numbers(timing)]
                if not values:
                    faults.append(f"{path}: {name} has no {kind}")
                else:
                    insertion[kind] = (min(values), max(values))
            if len(insertion) == 2:
                low, high = insertion["min_clock_tree_path"][0], insertion["max_clock_tree_path"][1]
                print(f"{path}: {name} insertion delay {low:.3f} to {high:.3f} ns")
                if not 0 <= low <= high < period:
                    faults.append(f"{path}: {name} insertion delay {low:.3f} to {high:.3f} ns lies outside 0 to the period")
        elif clock is None:
            continue
        elif ports[name] == "output":
            edges = [timing for timing in timings if (timing.attrs.get("timing_type"), timing.attrs.get("related_pin")) == ("rising_edge", clock)]
            if not edges:
                faults.append(f"{path}: output {name} has no arc from {clock}")
            delays = [value for timing in edges for table in timing.groups if table.kind.startswith("cell_")
                      for row in table.attrs.get("values", []) for value in map(float, row.split(","))]
            if delays and not 0 < min(delays) <= max(delays) < periods[clock]:
                faults.append(f"{path}: output {name} delays {min(delays):.3f} to {max(delays):.3f} ns lie outside 0 to the period of {clock}")
        else:
            wanted = {"setup_rising"} if name in RESETS else {"setup_rising", "hold_rising"}
            for kind in sorted(wanted):
                if (kind, clock) not in kinds:
                    faults.append(f"{path}: input {name} has no {kind} arc to {clock}")
            setups = [value for timing in timings if timing.attrs.get("timing_type") == "setup_rising" for value in numbers(timing)]
            if setups and max(setups) >= periods[clock]:
                faults.append(f"{path}: input {name} needs {max(setups):.3f} ns of setup, a period of {clock} or more")
    print(f"{path}: {len(pins)} pins, {arcs} arcs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--free-layer", default="TopMetal2")
    parser.add_argument("--present", nargs="*", default=[], help="other views, each of which must be there and not empty")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    ports = rtl_ports(design)
    faults = []

    for path in args.present:
        if not os.path.isfile(path) or not os.path.getsize(path):
            faults.append(f"{path} is missing or empty")

    # Abstract
    pins, obstructed = lef_macro(args.lef, top)
    signals = {name: values for name, values in pins.items() if values[1] not in ("POWER", "GROUND")}
    supplies = {name: values for name, values in pins.items() if values[1] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        faults.append(f"{args.lef}: port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        faults.append(f"{args.lef}: pin {name} is no port of the RTL")
    for name in sorted(set(ports) & set(signals)):
        if signals[name][0] != ports[name]:
            faults.append(f"{args.lef}: {name} is {signals[name][0]}, the RTL has {ports[name]}")
    for use in ("POWER", "GROUND"):
        if not any(values[1] == use for values in supplies.values()):
            faults.append(f"{args.lef}: no {use.lower()} pin")
    for name, (direction, use, layers) in sorted(supplies.items()):
        if layers != {args.supply_layer}:
            faults.append(f"{args.lef}: supply pin {name} on {', '.join(sorted(layers))}, not {args.supply_layer} alone")
    if args.free_layer in obstructed:
        faults.append(f"{args.lef}: {args.free_layer} is obstructed")
    print(f"{args.lef}: {len(signals)} signal pins, supplies {', '.join(sorted(supplies))}, obstructions on {', '.join(sorted(obstructed))}")

    # Timing models
    for path in args.libs:
        check_model(path, ports, periods, top, faults)

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"Hand-off check: {len(faults)} faults, {len(ports)} port bits, {len(args.libs)} timing models, {len(args.present)} other views")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
