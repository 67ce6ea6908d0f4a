#!/usr/bin/env python3
"""Connections of a metal-only ECO, checked against the netlist that it changes."""

import argparse
import os
import re
import sys
from collections import defaultdict

DEFAULT_FANOUT = 8
NEW_NET = "eco2_"
SPARE = re.compile(r"spare_(\d+)_\w+")
SPARE_TIE = re.compile(r"spare_(\d+)_tielo_([a-z])")
SPARE_FLOP = "sg13g2_sdfrbpq_1"


def plain(name):
    """Name as the netlist reader keeps it: no escape and no space behind."""
    return name[1:] if name.startswith("\\") else name


def tie_nets(group):
    return {f"spare_{group}_tielo_{side}_net" for side in "abcd"}


def spare_group(instance):
    match = SPARE.fullmatch(instance)
    return match.group(1) if match else None


def own_tie_net(instance):
    """Net that a spare tie cell drives as placed, or None for any other cell."""
    match = SPARE_TIE.fullmatch(instance)
    return f"{instance}_net" if match else None


# Cell views

class CellPins:
    """Signal pins of every master, with their direction, from LEF files."""

    def __init__(self, paths):
        self.direction = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = pin = None
        pins = {}
        use = direction = None
        definitions = False
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) > 1 and macro is None:
                    macro, pins = words[1], {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1 and pin is None:
                    pin, use, direction = words[1], "SIGNAL", None
                elif pin is not None and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        pins[pin] = direction or "INPUT"
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro and pin is None:
                    self.direction[macro] = pins
                    macro = None
        if macro is not None:
            raise SystemExit(f"{path}: macro {macro} has no END")

    def known(self, master):
        return master in self.direction

    def is_input(self, master, pin):
        return self.direction.get(master, {}).get(pin) in ("INPUT", "INOUT")

    def is_output(self, master, pin):
        return self.direction.get(master, {}).get(pin) == "OUTPUT"

    def inputs(self, master):
        return sorted(pin for pin in self.direction.get(master, {}) if self.is_input(master, pin))

    def outputs(self, master):
        return sorted(pin for pin in self.direction.get(master, {}) if self.is_output(master, pin))

    def bus_bits(self, master, pin):
        """Bits of a bus pin, most significant first, or None when there is no such bus."""
        bits = []
        for name in self.direction.get(master, {}):
            match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
            if match:
                bits.append(int(match.group(1)))
        if not bits:
            return None
        return [f"{pin}[{bit}]" for bit in sorted(bits, reverse=True)]


def max_fanout(liberty):
    """Maximum fanout from the Liberty header, and where it came from."""
    if liberty and os.path.isfile(liberty):
        with open(liberty, encoding="utf-8", errors="replace") as handle:
            match = re.search(r"\bdefault_max_fanout\s*:\s*([\d.]+)", handle.read(200000))
        if match:
            return int(float(match.group(1))), f"from default_max_fanout of {os.path.basename(liberty)}"
        return DEFAULT_FANOUT, f"taken as the default, since {liberty} sets no default_max_fanout"
    return DEFAULT_FANOUT, f"taken as the default, since there is no Liberty file {liberty or ''}".rstrip()


# Netlist

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<punct>[(){}.,;=#])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "select":
            value = value.replace(" ", "")
        yield kind, value
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise SystemExit(f"{path}:{line}: cannot read {text[position:position + 40]!r}")


class Netlist:
    """One flat module: instances, the net on each pin bit, ports and declared nets."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.master = {}
        self.pins = {}
        self.ports = {}
        self.buses = {}
        self.declared = set()
        self.alias = {}
        with open(path, encoding="utf-8") as handle:
            self._parse(list(tokens(handle.read(), path)))
        unknown = sorted({master for master in self.master.values() if not cells.known(master)})
        if unknown:
            raise SystemExit(f"{path}: no LEF view of {' '.join(unknown)}")
        for instance, pins in self.pins.items():
            master = self.master[instance]
            for pin in pins:
                if pin not in cells.direction[master]:
                    raise SystemExit(f"{path}: {instance} connects pin {pin}, which {master} does not have")
            self.pins[instance] = {pin: self.net(net) for pin, net in pins.items()}

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.net(port)].append(("port", port))
            elif direction == "output":
                self.loads[self.net(port)].append(("port", port))
        for instance, master in self.master.items():
            for pin, net in self.pins[instance].items():
                if cells.is_output(master, pin):
                    self.drivers[net].append((instance, pin))
                elif cells.is_input(master, pin):
                    self.loads[net].append((instance, pin))

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def exists(self, net):
        return net in self.declared or net in self.drivers or net in self.loads

    def _bits(self, items, at):
        """Net bits of the expression at index at, most significant first (None for a constant)."""
        kind, value = items[at]
        if value == "{":
            bits = []
            at += 1
            while items[at][1] != "}":
                if items[at][1] == ",":
                    at += 1
                    continue
                part, at = self._bits(items, at)
                bits.extend(part)
            return bits, at + 1
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width, at + 1
        if kind != "name":
            raise SystemExit(f"{self.path}: unexpected {value!r} in a connection")
        at += 1
        if at < len(items) and items[at][0] == "select":
            high, _, low = items[at][1][1:-1].partition(":")
            at += 1
            if not low:
                return [f"{value}[{high}]"], at
            step = -1 if int(high) >= int(low) else 1
            return [f"{value}[{bit}]" for bit in range(int(high), int(low) + step, step)], at
        if value in self.buses:
            high, low = self.buses[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], at
        return [value], at

    def _declare(self, items, at, direction):
        at += 1
        width = None
        if items[at][0] == "select":
            high, _, low = items[at][1][1:-1].partition(":")
            width = (int(high), int(low or high))
            at += 1
        while items[at][1] != ";":
            kind, name = items[at]
            if kind == "name" and name not in ("wire", "reg"):
                bits = [name]
                if width:
                    self.buses[name] = width
                    bits, _ = self._bits([("name", name)], 0)
                self.declared.update(bits)
                if direction != "wire":
                    for bit in bits:
                        self.ports[bit] = direction
            at += 1
        return at + 1

    def _parse(self, items):
        at = 0
        count = len(items)
        while at < count:
            kind, value = items[at]
            if value == "module":
                while items[at][1] != ";":
                    at += 1
                at += 1
            elif value == "endmodule":
                at += 1
            elif value in ("input", "output", "inout", "wire"):
                at = self._declare(items, at, value)
            elif value == "assign":
                left, at = self._bits(items, at + 1)
                at += 1
                right, at = self._bits(items, at)
                for target, source in zip(left, right):
                    if target and source and target != source:
                        self.alias[target] = source
                at += 1
            elif kind == "name":
                at = self._instance(items, at)
            else:
                raise SystemExit(f"{self.path}: unexpected {value!r} at the top of the module")

    def _instance(self, items, at):
        master = items[at][1]
        at += 1
        if items[at][1] == "#":
            raise SystemExit(f"{self.path}: parameters on an instance of {master} are not read")
        instance = items[at][1]
        if items[at + 1][1] != "(":
            raise SystemExit(f"{self.path}: instance {instance} of {master} has no connection list")
        at += 2
        pins = {}
        while items[at][1] != ")":
            if items[at][1] == ",":
                at += 1
                continue
            if items[at][1] != "." or items[at + 2][1] != "(":
                raise SystemExit(f"{self.path}: instance {instance}: connections must be by name")
            pin = items[at + 1][1]
            at += 3
            if items[at][1] == ")":
                at += 1
                continue
            bits, at = self._bits(items, at)
            if items[at][1] != ")":
                raise SystemExit(f"{self.path}: instance {instance} pin {pin}: cannot read the connection")
            at += 1
            if len(bits) == 1:
                names = [pin]
            else:
                names = self.cells.bus_bits(master, pin)
                if names is None or len(names) != len(bits):
                    raise SystemExit(f"{self.path}: instance {instance}: {len(bits)} nets on pin {pin} of {master}")
            for name, bit in zip(names, bits):
                if bit is not None:
                    pins[name] = bit
        if items[at + 1][1] != ";":
            raise SystemExit(f"{self.path}: instance {instance} does not end with ;")
        self.master[instance] = master
        self.pins[instance] = pins
        return at + 2


def free_problem(netlist, instance):
    """Why a spare cell is not free in the netlist, or None when it is."""
    group = spare_group(instance)
    master = netlist.master[instance]
    pins = netlist.pins[instance]
    ties = tie_nets(group)
    for pin in netlist.cells.inputs(master):
        net = pins.get(pin)
        if net not in ties:
            return f"input {pin} on {net or 'nothing'}"
    for pin in netlist.cells.outputs(master):
        net = pins.get(pin)
        if net and net != own_tie_net(instance):
            return f"output {pin} drives {net}"
    return None


# Mapping

class Line:
    def __init__(self, number, cell, pin, net, function):
        self.number = number
        self.cell = cell
        self.pin = pin
        self.net = net
        self.function = function


def read_mapping(path):
    """Lines of a mapping file, and the problems of lines that cannot be read."""
    lines = []
    problems = []
    with open(path, encoding="utf-8") as handle:
        for number, text in enumerate(handle, 1):
            stripped = text.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if len(words) < 3:
                problems.append(f"line {number}: cannot read {stripped!r}, which needs CELL PIN NET FUNCTION")
                continue
            cell, pin, net = plain(words[0]), words[1], words[2]
            function = " ".join(words[3:])
            if not function:
                problems.append(f"{cell} {pin} {net}: no function text (line {number})")
            lines.append(Line(number, cell, pin, None if net == "-" else plain(net), function))
    return lines, problems


def used_spares(cells, masters, lines):
    """Spare cells that the mapping connects other than as placed.

    A mapping may name a tie cell on its own net, or an input on its group's
    tie net, to document it. Such lines leave the cell as placed.
    """
    used = set()
    for line in lines:
        master = masters.get(line.cell)
        if master is None or spare_group(line.cell) is None:
            continue
        if cells.is_input(master, line.pin):
            placed = line.net in tie_nets(spare_group(line.cell))
        else:
            placed = line.net in (None, own_tie_net(line.cell))
        if not placed:
            used.add(line.cell)
    return used


def describe(ends):
    return ", ".join("port " + pin if cell == "port" else f"{cell} {pin}" for cell, pin in sorted(ends)) or "nothing"


# Check

def check(netlist, lines, fanout_limit):
    problems = []
    cells = netlist.cells

    # Cells, pins and nets of each line
    valid = []
    seen = {}
    for line in lines:
        where = f"{line.cell} {line.pin}"
        if line.cell not in netlist.master:
            problems.append(f"{line.cell}: no such instance in {netlist.path} (line {line.number})")
            continue
        master = netlist.master[line.cell]
        if line.pin not in cells.direction[master]:
            problems.append(f"{where}: {master} has no pin {line.pin} (line {line.number})")
            continue
        if (line.cell, line.pin) in seen:
            problems.append(f"{where}: named twice (lines {seen[line.cell, line.pin]} and {line.number})")
            continue
        seen[line.cell, line.pin] = line.number
        if line.net is None:
            if cells.is_input(master, line.pin):
                problems.append(f"{where}: input left unconnected (line {line.number})")
        elif line.net.startswith(NEW_NET):
            if netlist.exists(line.net):
                problems.append(f"{where} {line.net}: new net already in {netlist.path} (line {line.number})")
                continue
        elif not netlist.exists(line.net):
            problems.append(f"{where} {line.net}: no such net in {netlist.path} (line {line.number})")
            continue
        valid.append(line)

    # Spare cells: free before the ECO, and every input named
    named_pins = defaultdict(set)
    for cell, pin in seen:
        named_pins[cell].add(pin)
    spares = sorted(cell for cell in named_pins if spare_group(cell) is not None)
    used = used_spares(cells, netlist.master, lines)
    for cell in spares:
        reason = free_problem(netlist, cell)
        if reason:
            problems.append(f"{cell}: spare cell not free in {netlist.path}, {reason}")
        if cell not in used:
            continue
        for pin in cells.inputs(netlist.master[cell]):
            if pin not in named_pins[cell]:
                problems.append(f"{cell} {pin}: input of a used spare cell missing from the mapping, "
                                f"name its tie net to keep it tied")

    # Loads and drivers after the ECO
    gained = defaultdict(list)
    lost = defaultdict(list)
    for line in valid:
        before = netlist.pins[line.cell].get(line.pin)
        if before == line.net:
            continue
        end = (line.cell, line.pin)
        if before:
            lost[before].append(end)
        if line.net:
            gained[line.net].append(end)
    named = sorted({line.net for line in valid if line.net})
    touched = sorted(set(named) | set(lost))
    nets = {}
    for net in touched:
        before_drivers = list(netlist.drivers.get(net, ()))
        before_loads = list(netlist.loads.get(net, ()))
        drivers = [end for end in before_drivers if end not in lost[net]]
        loads = [end for end in before_loads if end not in lost[net]]
        for end in gained[net]:
            master = netlist.master[end[0]]
            if cells.is_output(master, end[1]):
                drivers.append(end)
            elif cells.is_input(master, end[1]):
                loads.append(end)
        nets[net] = (before_drivers, drivers, before_loads, loads)

        new = net.startswith(NEW_NET)
        added = [end for end in gained[net] if end in loads]
        if (new or added) and len(loads) > fanout_limit:
            problems.append(f"{net}: {len(loads)} loads after the ECO, over the maximum fanout of {fanout_limit} "
                            f"({len(before_loads)} before, adds {describe(added)})")
        if len(drivers) > 1:
            problems.append(f"{net}: {len(drivers)} drivers after the ECO ({describe(drivers)})")
        elif new and not drivers:
            problems.append(f"{net}: new net without a driver among the mapping's outputs")
        elif not drivers and loads:
            problems.append(f"{net}: no driver after the ECO, read by {describe(loads)}")
        if new and not loads:
            problems.append(f"{net}: new net without a load")
    changed = sorted(set(gained) | set(lost))
    return problems, valid, nets, named, changed


def write_report(path, arguments, netlist, valid, nets, fanout_text):
    cells = netlist.cells
    with open(path, "w", encoding="utf-8") as report:
        report.write(f"mapping {arguments.mapping} on {arguments.netlist}, maximum fanout {fanout_text}\n\n")
        rows = [("cell", "master", "pin", "dir", "before", "after", "function")]
        for line in valid:
            master = netlist.master[line.cell]
            direction = "out" if cells.is_output(master, line.pin) else "in"
            before = netlist.pins[line.cell].get(line.pin) or "-"
            rows.append((line.cell, master, line.pin, direction, before, line.net or "-", line.function))
        widths = [max(len(row[column]) for row in rows) for column in range(6)]
        for row in rows:
            report.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[6] + "\n")

        report.write("\n")
        rows = [("net", "kind", "loads before", "loads after", "driver after")]
        for net, (_, drivers, before_loads, loads) in sorted(nets.items()):
            kind = "new" if net.startswith(NEW_NET) else "existing"
            rows.append((net, kind, str(len(before_loads)), str(len(loads)), describe(drivers)))
        widths = [max(len(row[column]) for row in rows) for column in range(4)]
        for row in rows:
            report.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4] + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mapping", help="CELL PIN NET FUNCTION per line, - for no net")
    parser.add_argument("--netlist", required=True, help="flat netlist before the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--liberty", help="Liberty file whose default_max_fanout bounds every changed net")
    parser.add_argument("--report", help="connections and the fanout of every changed net")
    parser.add_argument("--unused-flops", help="spare scan flops that the mapping leaves free, one per line")
    arguments = parser.parse_args()

    fanout_limit, fanout_source = max_fanout(arguments.liberty)
    fanout_text = f"{fanout_limit}, {fanout_source}"
    print(f"maximum fanout {fanout_text}")
    cells = CellPins(arguments.lef)
    netlist = Netlist(arguments.netlist, cells)
    lines, problems = read_mapping(arguments.mapping)
    if not lines:
        problems.append(f"{arguments.mapping}: no connection")
    more, valid, nets, named, changed = check(netlist, lines, fanout_limit)
    problems += more

    new = sum(1 for net in named if net.startswith(NEW_NET))
    summary = [f"connections: {len(lines)} on {len({line.cell for line in lines})} cells",
               f"nets named by the mapping: {len(named)} ({len(named) - new} existing, {new} new)",
               # A net that only loses a pin is rerouted too, so it counts toward the bound
               f"nets whose pins change, the most the router should reroute: {len(changed)}"]
    if arguments.report:
        write_report(arguments.report, arguments, netlist, valid, nets, fanout_text)
        with open(arguments.report, "a", encoding="utf-8") as report:
            report.write("\n" + "".join(line + "\n" for line in summary + problems))
    # The scan exemption is built from this list, so a failed mapping leaves none behind
    if arguments.unused_flops:
        used = used_spares(cells, netlist.master, lines)
        flops = sorted(cell for cell, master in netlist.master.items()
                       if master == SPARE_FLOP and spare_group(cell) is not None and cell not in used)
        if problems:
            if os.path.exists(arguments.unused_flops):
                os.remove(arguments.unused_flops)
        else:
            with open(arguments.unused_flops, "w", encoding="utf-8") as handle:
                handle.write("".join(flop + "\n" for flop in flops))
        print(f"spare flops left free: {len(flops)}")

    for line in summary + problems:
        print(line)
    if problems:
        print(f"MAPPING FAIL {len(problems)} problems")
        sys.exit(1)
    print(f"MAPPING PASS {len(lines)} connections, {len(named)} nets named")


if __name__ == "__main__":
    main()
