#!/usr/bin/env python3
"""Scan chains of a stitched netlist: their lengths, and a broken copy for the self-test."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<string>"[^"]*")
  | (?P<punct>[(){}.,;=:#\[\]+\-])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"cannot read the netlist at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "select":
            value = "[" + value[1:-1].replace(" ", "") + "]"
        yield kind, value, match.start(), match.end()
    if position != len(text):
        raise SystemExit(f"cannot read the netlist at offset {position}")


class CellModels:
    """Pin directions and kind of each cell, read from the kit's Verilog models."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.flop = set()
        self.inverting = set()
        for path in paths:
            with open(path, encoding="utf-8", errors="replace") as handle:
                self._read(handle.read())

    def _read(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
            name, body = match.group(1), match.group(3)
            pins = {direction: [] for direction in DIRECTIONS}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s*|reg\s*)?(\[[^\]]*\])?\s*([^;]*);", body):
                names = [part.strip() for part in declaration.group(3).split(",") if part.strip()]
                pins[declaration.group(1)].extend(names)
            self.outputs[name] = set(pins["output"])
            self.inputs[name] = set(pins["input"])
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.DOTALL)
            if re.search(r"\bihp_dff\w*\s*\(", body):
                self.flop.add(name)
            if len(re.findall(r"\bnot\s*\(", body)) % 2 == 1:
                self.inverting.add(name)

    def known(self, cell):
        return cell in self.outputs

    def single_input(self, cell):
        return len(self.inputs.get(cell, ())) == 1 and len(self.outputs.get(cell, ())) == 1


class Netlist:
    """One flat module: instances with their pin nets, drivers and port widths."""

    def __init__(self, text, models):
        self.text = text
        self.models = models
        self.cell = {}
        self.pins = {}
        self.spans = {}
        self.ports = {}
        self.alias = {}
        self._parse(list(tokens(text)))
        self.driver = {}
        for port, (direction, _) in self.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.driver[self.net(bit)] = ("port", bit)
        for instance, cell in self.cell.items():
            for pin in models.outputs.get(cell, ()):
                net = self.pins[instance].get(pin)
                if net:
                    self.driver[self.net(net)] = (instance, pin)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def port_bits(self, port):
        width = self.ports[port][1]
        return [port] if width is None else [f"{port}[{bit}]" for bit in range(width)]

    def _parse(self, items):
        index = 0
        count = len(items)

        def expression(at):
            # A net, a constant or a concatenation; gives (name or None, next index)
            kind, value = items[at][0], items[at][1]
            if value == ")":
                return None, at
            if value == "{":
                depth = 0
                while True:
                    if items[at][1] == "{":
                        depth += 1
                    elif items[at][1] == "}":
                        depth -= 1
                        if depth == 0:
                            return None, at + 1
                    at += 1
            if kind == "number":
                return value, at + 1
            name = value
            at += 1
            if at < count and items[at][0] == "select":
                name += items[at][1]
                at += 1
            return name, at

        while index < count:
            kind, value = items[index][0], items[index][1]
            if value in ("module", "endmodule"):
                while value == "module" and items[index][1] != ";":
                    index += 1
                index += 1
            elif value in DIRECTIONS or value in ("wire", "supply0", "supply1", "tri"):
                direction = value
                index += 1
                width = None
                if items[index][0] == "select":
                    high, _, low = items[index][1][1:-1].partition(":")
                    width = abs(int(high) - int(low or high)) + 1
                    index += 1
                while items[index][1] != ";":
                    if items[index][0] == "name" and direction in DIRECTIONS:
                        self.ports[items[index][1]] = (direction, width)
                    index += 1
                index += 1
            elif value == "assign":
                left, index = expression(index + 1)
                index += 1
                right, index = expression(index)
                if left and right and left != right:
                    self.alias[left] = right
                index += 1
            elif kind == "name":
                cell = value
                index += 1
                if items[index][1] == "#":
                    depth = 0
                    index += 1
                    while True:
                        if items[index][1] == "(":
                            depth += 1
                        elif items[index][1] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    index += 1
                instance = items[index][1]
                index += 2
                pins = {}
                spans = {}
                while items[index][1] != ")":
                    if items[index][1] == ".":
                        pin = items[index + 1][1]
                        start = index + 3
                        net, index = expression(start)
                        if net is not None:
                            pins[pin] = net
                            spans[pin] = (items[start][2], items[index - 1][3])
                        index += 1
                    else:
                        index += 1
                self.cell[instance] = cell
                self.pins[instance] = pins
                self.spans[instance] = spans
                index += 2
            else:
                index += 1


def trace_chain(netlist, chain, limit):
    """Flops of one chain from scan_in to scan_out, and whether the path inverts."""
    models = netlist.models
    net = netlist.net(f"scan_out[{chain}]")
    flops = []
    seen = set()
    inverted = False
    for _ in range(limit):
        source = netlist.driver.get(net)
        if source is None:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        instance, pin = source
        if instance == "port":
            if pin != f"scan_in[{chain}]":
                raise ValueError(f"chain {chain}: starts at port {pin}")
            flops.reverse()
            return flops, inverted
        cell = netlist.cell[instance]
        if "SCD" in netlist.models.inputs.get(cell, ()):
            if instance in seen:
                raise ValueError(f"chain {chain}: loops through {instance}")
            seen.add(instance)
            if pin == "Q_N":
                inverted = not inverted
            elif pin != "Q":
                raise ValueError(f"chain {chain}: {instance} drives the chain from {pin}")
            flops.append(instance)
            net = netlist.net(netlist.pins[instance].get("SCD", ""))
        elif models.single_input(cell):
            inverted ^= cell in models.inverting
            (input_pin,) = models.inputs[cell]
            net = netlist.net(netlist.pins[instance].get(input_pin, ""))
        else:
            raise ValueError(f"chain {chain}: {cell} {instance} stands on the scan path")
    raise ValueError(f"chain {chain}: longer than {limit} steps")


def enable_source(netlist, net, cache):
    """The port behind a scan enable pin through buffers and inverters, marked when inverted."""
    path = []
    result = None
    inverted = False
    for _ in range(64):
        if net in cache:
            result, after = cache[net]
            inverted ^= after
            break
        path.append((net, inverted))
        source = netlist.driver.get(net)
        if source is None:
            result = f"undriven net {net}"
            break
        instance, pin = source
        if instance == "port":
            result = pin
            break
        cell = netlist.cell[instance]
        if not netlist.models.single_input(cell):
            result = f"{cell} {instance}"
            break
        inverted ^= cell in netlist.models.inverting
        (input_pin,) = netlist.models.inputs[cell]
        net = netlist.net(netlist.pins[instance].get(input_pin, ""))
    for step, before in path:
        cache[step] = (result, inverted ^ before)
    return f"inverted {result}" if inverted else result


def find_chains(netlist):
    if "scan_out" not in netlist.ports:
        raise SystemExit("the netlist has no port scan_out")
    count = netlist.ports["scan_out"][1] or 1
    limit = 4 * len(netlist.cell) + 16
    return [trace_chain(netlist, chain, limit) for chain in range(count)]


def check_cover(netlist, chains, exempt_patterns=()):
    """Scan flops off every chain or on two, flops without scan, and scan enables not from the port.

    A scan flop that matches an exempt pattern may be off the chains and have
    any scan enable, and must be on no chain. Gives the problems and the
    exempt flops.
    """
    problems = []
    exempt = []
    matched = set()
    models = netlist.models
    placed = defaultdict(list)
    for chain, (flops, _) in enumerate(chains):
        for flop in flops:
            placed[flop].append(chain)
    cache = {}
    for instance, cell in sorted(netlist.cell.items()):
        if cell not in models.flop:
            continue
        if "SCD" not in models.inputs[cell]:
            problems.append(f"flop without scan: {instance} ({cell})")
            continue
        patterns = [pattern for pattern in exempt_patterns if fnmatch.fnmatchcase(instance, pattern)]
        if patterns:
            matched.update(patterns)
            on = placed.get(instance, ())
            if on:
                problems.append(f"exempt flop on chain {' '.join(str(chain) for chain in on)}: {instance}")
            else:
                exempt.append(instance)
            continue
        if len(placed.get(instance, ())) != 1:
            problems.append(f"scan flop on {len(placed.get(instance, ()))} chains: {instance}")
        enable = enable_source(netlist, netlist.net(netlist.pins[instance].get("SCE", "")), cache)
        if enable != "scan_en":
            problems.append(f"scan enable of {instance} comes from {enable}")
    for pattern in exempt_patterns:
        if pattern not in matched:
            problems.append(f"exempt pattern {pattern} matches no scan flop")
    return problems, exempt


def read(netlist_path, model_paths):
    models = CellModels(model_paths)
    with open(netlist_path, encoding="utf-8") as handle:
        netlist = Netlist(handle.read(), models)
    unknown = sorted({cell for cell in netlist.cell.values() if not models.known(cell)})
    if unknown:
        raise SystemExit(f"no model for cells: {' '.join(unknown)}")
    return netlist


def lengths(arguments):
    netlist = read(arguments.netlist, arguments.models)
    try:
        chains = find_chains(netlist)
    except ValueError as error:
        raise SystemExit(f"scan trace: {error}")
    problems, exempt = check_cover(netlist, chains, arguments.exempt)

    with open(arguments.table, "w", encoding="utf-8") as table:
        table.write(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first flop / last flop\n")
        for chain, (flops, inverted) in enumerate(chains):
            table.write(f"{chain:>5} {len(flops):>6} {'yes' if inverted else 'no':>8}  {flops[0]} / {flops[-1]}\n")
        table.write(f"{'all':>5} {sum(len(flops) for flops, _ in chains):>6}\n")
        for instance in exempt:
            table.write(f"exempt {instance}: {arguments.exempt_reason}\n")

    # The simulation must not run on lengths of a netlist that failed, so a
    # plusargs file left by an earlier pass goes as well
    if problems:
        if os.path.exists(arguments.plusargs):
            os.remove(arguments.plusargs)
    else:
        with open(arguments.plusargs, "w", encoding="utf-8") as plusargs:
            for chain, (flops, inverted) in enumerate(chains):
                plusargs.write(f"+chain_length_{chain}={len(flops)}\n+chain_inverted_{chain}={int(inverted)}\n")

    with open(arguments.table, encoding="utf-8") as table:
        sys.stdout.write(table.read())
    for problem in problems[:20]:
        print(problem)
    if problems:
        raise SystemExit(f"scan trace: {len(problems)} problems")


def break_chain(arguments):
    netlist = read(arguments.netlist, arguments.models)
    flops, _ = trace_chain(netlist, arguments.chain, 4 * len(netlist.cell) + 16)
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    spans = sorted([(netlist.spans[first]["SCD"], second), (netlist.spans[second]["SCD"], first)])
    text = netlist.text
    swapped = []
    last = 0
    for (start, end), other in spans:
        other_start, other_end = netlist.spans[other]["SCD"]
        swapped.append(text[last:start])
        # An escaped name ends at white space, so it keeps one behind it
        replacement = text[other_start:other_end]
        if replacement.startswith("\\") and not text[end:end + 1].isspace():
            replacement += " "
        swapped.append(replacement)
        last = end
    swapped.append(text[last:])
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("".join(swapped))
    print(f"chain {arguments.chain}: scan data of flops {len(flops) // 3} ({first}) and "
          f"{2 * len(flops) // 3} ({second}) swapped, {2 * len(flops) // 3 - len(flops) // 3} flops cut out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("lengths", help="trace every chain and write its length")
    trace.add_argument("netlist")
    trace.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    trace.add_argument("--table", required=True)
    trace.add_argument("--plusargs", required=True)
    trace.add_argument("--exempt", action="append", default=[], metavar="PATTERN",
                       help="instance names (glob) of scan flops that stay off the chains, such as tied spare flops")
    trace.add_argument("--exempt-reason", metavar="TEXT", help="why they are exempt, for the table")
    trace.set_defaults(run=lengths)

    broken = commands.add_parser("break", help="swap two scan data pins of one chain")
    broken.add_argument("netlist")
    broken.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    broken.add_argument("--chain", type=int, default=3)
    broken.add_argument("-o", "--output", required=True)
    broken.set_defaults(run=break_chain)

    arguments = parser.parse_args()
    if arguments.command == "lengths" and bool(arguments.exempt) != bool(arguments.exempt_reason):
        trace.error("--exempt and --exempt-reason go together")
    arguments.run(arguments)


if __name__ == "__main__":
    main()
