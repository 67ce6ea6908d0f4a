#!/usr/bin/env python3
"""Functional ECO by register name: the edits that copy the data cones of the
changed and new registers from a new synthesized netlist into a routed one."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_chains import CellModels, Netlist  # noqa: E402

# A latch or a clock gate ends a cone as a flop does
SEQUENTIAL = re.compile(r"sg13g2_(s?lgcp|dl|sdl)\w*$")
TIE = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
REVISION = re.compile(r"(?:.*\.)?g_revision\[(\d+)\]\.u_bit\.u_(high|low)$")
SCAN_ONLY_PINS = {"SCD", "SCE"}


def matches(name, pattern):
    """Glob with * alone, so that brackets of bus bits stand for themselves."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def read_netlist(path, models):
    with open(path, encoding="utf-8") as handle:
        return Netlist(handle.read(), models)


def tcl(name):
    return "{" + name + "}"


class Patch:
    def __init__(self, new, start, models, prefix):
        self.new = new
        self.start = start
        self.models = models
        self.prefix = prefix
        self.loads = self._loads(start)
        self.cells = {}          # new instance -> master
        self.nets = set()        # nets made by the patch
        self.connections = []    # (instance, pin, net) in the start design
        self.copied = {}         # instance of the new netlist -> its name in the start design
        self.net_map = {}        # net of the new netlist -> net of the start design
        self.ties = 0
        self.problems = []

    @staticmethod
    def _loads(netlist):
        loads = defaultdict(list)
        for instance, pins in netlist.pins.items():
            cell = netlist.cell[instance]
            outputs = netlist.models.outputs.get(cell, set())
            for pin, net in pins.items():
                if pin not in outputs:
                    loads[netlist.net(net)].append((instance, pin))
        return loads

    def sequential(self, cell):
        return cell in self.models.flop or SEQUENTIAL.match(cell) or not self.models.known(cell)

    def new_name(self, instance):
        match = REVISION.match(instance)
        if match:
            return f"revision_{int(match.group(1))}_{match.group(2)}"
        return self.prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", instance).strip("_")

    # Port nets of the start design pass through an input buffer, whose output
    # the logic reads.
    def port_net(self, port):
        net = self.start.net(port)
        loads = self.loads.get(net, [])
        if len(loads) == 1:
            instance, _ = loads[0]
            cell = self.start.cell[instance]
            if self.models.single_input(cell) and cell not in self.models.inverting and "buf" in cell:
                (output,) = self.models.outputs[cell]
                return self.start.net(self.start.pins[instance][output])
        return net

    def tie(self, cell, instance, pin):
        self.ties += 1
        name = f"{self.prefix}_tie_{self.ties}"
        net = f"{name}_net"
        self.cells[name] = cell
        self.nets.add(net)
        self.connections.append((name, TIE[cell], net))
        return net

    # The start design's net for a net of the new netlist, copying the cone
    # behind it when a combinational cell drives it
    def map_net(self, net, load):
        net = self.new.net(net)
        if net in self.net_map:
            return self.net_map[net]
        driver = self.new.driver.get(net)
        if driver is None:
            if re.fullmatch(r"\d+'[bh]0|1'b1|1'h1", net):
                return self.tie("sg13g2_tiehi" if net.endswith("1") else "sg13g2_tielo", *load)
            self.problems.append(f"net {net} of the new netlist has no driver")
            return None
        instance, pin = driver
        if instance == "port":
            mapped = self.port_net(pin)
        else:
            cell = self.new.cell[instance]
            if cell in TIE and not REVISION.match(instance):
                return self.tie(cell, *load)
            if self.sequential(cell):
                mapped = self.register_output(instance, pin)
            else:
                mapped = self.copy_cell(instance, net)
        self.net_map[net] = mapped
        return mapped

    def register_output(self, instance, pin):
        if instance in self.cells:
            return self.new_output_net(instance, pin)
        if instance not in self.start.cell:
            self.problems.append(f"register {instance} of a cone is in neither design as a target")
            return None
        net = self.start.pins[instance].get(pin)
        if net is None:
            self.problems.append(f"{instance}/{pin} drives nothing in the start design")
            return None
        return self.start.net(net)

    def new_output_net(self, instance, pin):
        net = self.new.net(self.new.pins[instance][pin])
        name = net if net not in self.start.driver and net not in self.loads else self.new_name(instance) + "_" + pin
        if name not in self.nets:
            self.nets.add(name)
            self.connections.append((instance, pin, name))
        return name

    def copy_cell(self, instance, net):
        name = self.new_name(instance)
        if instance in self.copied:
            return self.start_output(instance, net)
        cell = self.new.cell[instance]
        self.copied[instance] = name
        self.cells[name] = cell
        outputs = self.models.outputs[cell]
        for pin, pin_net in self.new.pins[instance].items():
            if pin in outputs:
                self.start_output(instance, pin_net)
        for pin, pin_net in sorted(self.new.pins[instance].items()):
            if pin not in outputs:
                mapped = self.map_net(pin_net, (name, pin))
                if mapped:
                    self.connections.append((name, pin, mapped))
        return self.start_output(instance, net)

    def start_output(self, instance, net):
        net = self.new.net(net)
        name = f"{self.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', net).strip('_')}"
        if name not in self.nets:
            self.nets.add(name)
            for pin, pin_net in self.new.pins[instance].items():
                if self.new.net(pin_net) == net and pin in self.models.outputs[self.new.cell[instance]]:
                    self.connections.append((self.copied[instance], pin, name))
        self.net_map[net] = name
        return name


def clock_root(netlist, net):
    """The port behind a clock net, through clock gates and single-input cells."""
    for _ in range(64):
        driver = netlist.driver.get(netlist.net(net))
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return pin
        cell = netlist.cell[instance]
        pins = netlist.pins[instance]
        if "GCLK" in netlist.models.outputs.get(cell, ()):
            net = pins["CLK"]
        elif netlist.models.single_input(cell):
            (input_pin,) = netlist.models.inputs[cell]
            net = pins[input_pin]
        else:
            return None
    return None


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def sibling(netlist, start, target, pin):
    """The register of both netlists on the same net as the target's pin, nearest by name."""
    net = netlist.net(netlist.pins[target][pin])
    best = None
    for instance, pins in netlist.pins.items():
        if instance == target or instance not in start.cell or netlist.cell[instance] not in netlist.models.flop:
            continue
        if netlist.net(pins.get(pin, "")) != net:
            continue
        key = (common_prefix(instance, target), instance)
        if best is None or key > best:
            best = key
    return best[1] if best else None


def sweep(start, models, freed, keep, used):
    """Cells of the start design left without load once the pins in freed are cut.
    Nets in used feed the new cones and stay."""
    loads = Patch._loads(start)
    cut = set(freed)
    removed = set()
    pending = list({start.net(start.pins[instance][pin]) for instance, pin in freed})
    ports = {bit for port, (direction, _) in start.ports.items() if direction == "output" for bit in start.port_bits(port)}
    port_nets = {start.net(bit) for bit in ports}
    while pending:
        net = pending.pop()
        if net in port_nets or net in used:
            continue
        live = [load for load in loads.get(net, []) if load not in cut and load[0] not in removed
                and not start.cell[load[0]].startswith("sg13g2_antenna")]
        if live:
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        cell = start.cell[instance]
        if instance in removed or any(matches(instance, pattern) for pattern in keep):
            continue
        if cell in models.flop or SEQUENTIAL.match(cell) or not models.known(cell):
            continue
        others = [start.net(n) for p, n in start.pins[instance].items() if p in models.outputs[cell] and start.net(n) != net]
        if any(load for other in others for load in loads.get(other, []) if load[0] not in removed):
            continue
        removed.add(instance)
        for pin, pin_net in start.pins[instance].items():
            if pin not in models.outputs[cell]:
                pending.append(start.net(pin_net))
    # Diodes on nets that lost every other load go with them
    for net, net_loads in loads.items():
        driver = start.driver.get(net)
        if driver and driver[0] in removed:
            for instance, _ in net_loads:
                if start.cell[instance].startswith("sg13g2_antenna"):
                    removed.add(instance)
    return sorted(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers, one a line")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--keep", action="append", default=["spare_*", "revision_*"])
    parser.add_argument("-o", "--output", required=True, help="edits as Tcl lists")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    models = CellModels(arguments.models)
    new = read_netlist(arguments.new, models)
    start = read_netlist(arguments.start, models)

    patterns = []
    with open(arguments.registers, encoding="utf-8") as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)

    def is_register(netlist, instance):
        return netlist.cell[instance] in models.flop

    new_registers = sorted(i for i in new.cell if is_register(new, i) and i not in start.cell)
    changed = sorted(i for i in new.cell if is_register(new, i) and i in start.cell
                     and any(matches(i, p) for p in patterns))
    problems = []
    for pattern in patterns:
        if not any(matches(i, pattern) for i in changed):
            problems.append(f"pattern {pattern} names no register of both netlists")
    gone = sorted(i for i in start.cell if is_register(start, i) and i not in new.cell)
    problems += [f"register {i} of the start design is not in the new netlist" for i in gone]

    patch = Patch(new, start, models, arguments.prefix)
    registers = []
    for instance in new_registers:
        cell = new.cell[instance]
        patch.cells[instance] = cell
    for instance in new_registers:
        cell = new.cell[instance]
        pins = new.pins[instance]
        clock = sibling(new, start, instance, "CLK")
        if clock is None:
            problems.append(f"new register {instance} has no clocked neighbour in both netlists")
            continue
        patch.connections.append((instance, "CLK", start.net(start.pins[clock]["CLK"])))
        reset_driver = new.driver.get(new.net(pins.get("RESET_B", "")))
        if reset_driver and reset_driver[0] != "port" and new.cell[reset_driver[0]] in TIE:
            patch.connections.append((instance, "RESET_B", patch.tie(new.cell[reset_driver[0]], instance, "RESET_B")))
        elif "RESET_B" in pins:
            reset = sibling(new, start, instance, "RESET_B")
            if reset is None:
                problems.append(f"new register {instance} shares its reset with no register of both netlists")
                continue
            patch.connections.append((instance, "RESET_B", start.net(start.pins[reset]["RESET_B"])))
        for pin in models.outputs[cell]:
            if pin in pins:
                patch.new_output_net(instance, pin)
        registers.append((instance, clock_root(new, pins["CLK"]), clock))

    freed = []
    for instance in changed + new_registers:
        mapped = patch.map_net(new.pins[instance]["D"], (instance, "D"))
        if mapped is None:
            continue
        patch.connections.append((instance, "D", mapped))
        if instance in start.cell:
            freed.append((instance, "D"))
    problems += patch.problems

    # Tie cells of revision bits that synthesis left out, placed beside their partner
    partners = []
    for name in sorted(n for n in patch.cells if n.startswith("revision_")):
        bit, kind = re.match(r"revision_(\d+)_(high|low)$", name).groups()
        other = f"revision_{bit}_{'low' if kind == 'high' else 'high'}"
        if other not in patch.cells:
            patch.cells[other] = "sg13g2_tielo" if kind == "high" else "sg13g2_tiehi"
            partners.append((other, name))
    bits = sorted({int(re.match(r"revision_(\d+)_", n).group(1)) for n in patch.cells if n.startswith("revision_")})

    used = {net for _, _, net in patch.connections if net not in patch.nets}
    removed = sweep(start, models, freed, arguments.keep, used)

    with open(arguments.output, "w", encoding="utf-8") as out:
        out.write("# Generated by scripts/eco_cones.py; do not edit\n")
        out.write("set eco_cells {\n")
        for name, cell in sorted(patch.cells.items()):
            out.write(f"  {{{tcl(name)} {cell}}}\n")
        out.write("}\nset eco_nets {\n")
        for net in sorted(patch.nets):
            out.write(f"  {tcl(net)}\n")
        out.write("}\nset eco_connections {\n")
        for instance, pin, net in patch.connections:
            out.write(f"  {{{tcl(instance)} {pin} {tcl(net)}}}\n")
        out.write("}\nset eco_freed {\n")
        for instance, pin in freed:
            out.write(f"  {{{tcl(instance)} {pin}}}\n")
        out.write("}\nset eco_removed {\n")
        for instance in removed:
            out.write(f"  {tcl(instance)}\n")
        out.write("}\nset eco_registers {\n")
        for instance, domain, neighbour in registers:
            out.write(f"  {{{tcl(instance)} {domain} {tcl(neighbour)}}}\n")
        out.write("}\nset eco_partners {\n")
        for name, partner in partners:
            out.write(f"  {{{tcl(name)} {tcl(partner)}}}\n")
        out.write("}\n")

    kinds = defaultdict(int)
    for name, cell in patch.cells.items():
        kinds[cell] += 1
    with open(arguments.report, "w", encoding="utf-8") as report:
        report.write(f"changed_registers {len(changed)}\n")
        for instance in changed:
            report.write(f"  changed {instance}\n")
        report.write(f"new_registers {len(new_registers)}\n")
        for instance, domain, neighbour in registers:
            report.write(f"  new {instance} clock {domain} beside {neighbour}\n")
        report.write(f"cells_new {len(patch.cells)}\n")
        for cell in sorted(kinds):
            report.write(f"  {cell} {kinds[cell]}\n")
        report.write(f"revision_bits {len(bits)}\n")
        report.write(f"nets_new {len(patch.nets)}\n")
        report.write(f"cells_swept {len(removed)}\n")
        for instance in removed:
            report.write(f"  swept {instance} {start.cell[instance]}\n")
        for problem in problems:
            report.write(f"problem {problem}\n")
    print(f"eco: {len(changed)} changed and {len(new_registers)} new registers, {len(patch.cells)} new cells, "
          f"{len(removed)} swept, {len(problems)} problems")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
