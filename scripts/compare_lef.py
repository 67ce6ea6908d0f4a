#!/usr/bin/env python3
"""Differences between the MACRO of two abstracts: header, pins with their antenna figures and ports, obstructions."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Top-level blocks that close with END and their name
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")


class LefError(Exception):
    pass


def number(token):
    """A number as written without trailing zeros (0.348900 is 0.3489), any other word as it is."""
    try:
        value = Decimal(token)
    except InvalidOperation:
        return token
    return format(value.normalize(), "f") if value.is_finite() else token


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def next(self):
        if self.index >= len(self.items):
            raise LefError("ends inside a statement or block")
        token = self.items[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def statement(self):
        """Tokens up to the next semicolon."""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return


def geometry(reader, owner, shapes):
    """Shapes of a PORT or OBS by layer, up to its END. A via is keyed by its own name."""
    layer = None
    width = None
    while True:
        token = reader.next()
        if token == "END":
            return
        words = [number(word) for word in reader.statement()]
        if token == "LAYER":
            if not words:
                raise LefError(f"{owner}: LAYER without a name")
            layer = " ".join(words)
            width = None
        elif token == "WIDTH":
            width = " ".join(words)
        elif token == "CLASS":
            shapes["CLASS", " ".join(words)] += 1
        elif token == "VIA":
            shapes["via", " ".join([token] + words)] += 1
        elif token in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise LefError(f"{owner}: {token} before any LAYER")
            shape = " ".join([token] + words)
            if token == "PATH":
                shape += f" WIDTH {width}"
            shapes[layer, shape] += 1
        else:
            raise LefError(f"{owner}: cannot read {token} {' '.join(words)}")


def pin(reader, name):
    figures = {"statements": Counter(), "antenna": Counter(), "shapes": Counter(), "ports": 0}
    model = ""
    while True:
        token = reader.next()
        if token == "END":
            if reader.next() != name:
                raise LefError(f"pin {name} is not closed by END {name}")
            return figures
        if token == "PORT":
            figures["ports"] += 1
            geometry(reader, f"pin {name}", figures["shapes"])
            continue
        words = [number(word) for word in reader.statement()]
        if token == "ANTENNAMODEL":
            model = " ".join(words)
            figures["antenna"][token, model] += 1
        elif token.startswith("ANTENNA"):
            key = token
            if len(words) >= 3 and words[-2] == "LAYER":
                key, words = f"{token} {words[-1]}", words[:-2]
            figures["antenna"][f"{key} ({model})" if model else key, " ".join(words)] += 1
        else:
            figures["statements"][token, " ".join(words)] += 1


def macro(reader, name):
    figures = {"name": name, "statements": Counter(), "pins": {}, "obstructions": Counter()}
    while True:
        token = reader.next()
        if token == "END":
            if reader.next() != name:
                raise LefError(f"MACRO {name} is not closed by END {name}")
            return figures
        if token == "PIN":
            pin_name = reader.next()
            if pin_name in figures["pins"]:
                raise LefError(f"pin {pin_name} is given twice")
            figures["pins"][pin_name] = pin(reader, pin_name)
        elif token == "OBS":
            geometry(reader, "OBS", figures["obstructions"])
        else:
            words = [number(word) for word in reader.statement()]
            figures["statements"][token, " ".join(words)] += 1


def read_abstract(path):
    with open(path, encoding="utf-8") as handle:
        reader = Reader(tokens(handle.read()))
    macros = []
    while reader.peek() is not None:
        token = reader.next()
        if token == "MACRO":
            name = reader.next()
            macros.append(macro(reader, name))
        elif token == "END" and reader.peek() == "LIBRARY":
            break
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(token)
        elif token in NAMED_BLOCKS:
            reader.skip_block(reader.next())
        else:
            reader.statement()
    if len(macros) != 1:
        raise LefError(f"{len(macros)} MACROs, not one")
    return macros[0]


def keyed(counter):
    """Values of each keyword, sorted."""
    values = {}
    for (key, value), count in counter.items():
        values.setdefault(key, []).extend([value] * count)
    return {key: sorted(found) for key, found in values.items()}


def compare_statements(owner, release, eco, differences):
    release, eco = keyed(release), keyed(eco)
    for key in sorted(set(release) | set(eco)):
        before, after = release.get(key), eco.get(key)
        if before != after:
            before = ", ".join(before) if before else "none"
            after = ", ".join(after) if after else "none"
            differences.append(f"{owner}{key}: {before} in the release, {after} in the ECO")


def compare_shapes(owner, release, eco, differences):
    lost = release - eco
    gained = eco - release
    for layer in sorted({layer for layer, _ in lost} | {layer for layer, _ in gained}):
        before = sorted(shape for (on, shape), count in lost.items() if on == layer for _ in range(count))
        after = sorted(shape for (on, shape), count in gained.items() if on == layer for _ in range(count))
        # A shape lost and one gained on the same layer read as one that moved
        for old, new in zip(before, after):
            differences.append(f"{owner}{layer}: {old} is {new} in the ECO")
        for old in before[len(after):]:
            differences.append(f"{owner}{layer}: {old} only in the release")
        for new in after[len(before):]:
            differences.append(f"{owner}{layer}: {new} only in the ECO")


def compare(release, eco):
    differences = []
    if release["name"] != eco["name"]:
        differences.append(f"MACRO {release['name']} in the release, {eco['name']} in the ECO")
    compare_statements("", release["statements"], eco["statements"], differences)

    for name in sorted(set(release["pins"]) | set(eco["pins"])):
        if name not in eco["pins"]:
            differences.append(f"pin {name} only in the release")
            continue
        if name not in release["pins"]:
            differences.append(f"pin {name} only in the ECO")
            continue
        before, after = release["pins"][name], eco["pins"][name]
        owner = f"pin {name}: "
        compare_statements(owner, before["statements"], after["statements"], differences)
        compare_statements(owner, before["antenna"], after["antenna"], differences)
        if before["ports"] != after["ports"]:
            differences.append(f"{owner}{before['ports']} ports in the release, {after['ports']} in the ECO")
        compare_shapes(owner, before["shapes"], after["shapes"], differences)

    compare_shapes("OBS ", release["obstructions"], eco["obstructions"], differences)
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="abstract of the release")
    parser.add_argument("eco", help="abstract of the ECO")
    arguments = parser.parse_args()

    abstracts = []
    for path in (arguments.release, arguments.eco):
        try:
            abstracts.append(read_abstract(path))
        except (OSError, LefError) as error:
            print(f"LEF FAIL: {path}: {error}")
            sys.exit(1)
    release, eco = abstracts
    if not release["pins"]:
        print(f"LEF FAIL: {arguments.release}: no pins")
        sys.exit(1)

    differences = compare(release, eco)
    for difference in differences:
        print(difference)
    print(f"{len(release['pins'])} pins, {sum(pin['shapes'].total() for pin in release['pins'].values())} port shapes "
          f"and {release['obstructions'].total()} obstructions in the release")
    if differences:
        print(f"LEF DIFFERENT: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        sys.exit(1)
    print("LEF SAME")


if __name__ == "__main__":
    main()
