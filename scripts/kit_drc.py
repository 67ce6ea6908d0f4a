#!/usr/bin/env python3
"""Runs the kit's antenna deck in its stricter reading, or its density deck, on a GDS."""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck passes a net once any diode joins it, even one that only a
# higher metal connects. The stricter reading counts each metal's ratio
# unless a diode of more than 0.16 um2 is on the net.
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def deck_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    folder = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    if not os.path.isdir(folder):
        sys.exit(f"no rule decks in {folder}")
    return folder


def strict_deck(folder, path):
    with open(os.path.join(folder, "antenna.drc")) as handle:
        text = handle.read()
    for pattern, replacement in STRICT_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"antenna.drc: '{pattern}' matched {count} times, not once; the deck has changed")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{folder}'", text)
    if count != 1:
        sys.exit("antenna.drc: no single script_dir line")
    with open(path, "w") as handle:
        handle.write(text)


def count_items(report):
    if not os.path.exists(report):
        sys.exit(f"{report}: not written")
    root = ElementTree.parse(report).getroot()
    if root.find("categories") is None:
        sys.exit(f"{report}: no rule categories")
    counts = {}
    for item in root.iter("item"):
        name = item.findtext("category", "").strip("'")
        counts[name] = counts.get(name, 0) + int(item.findtext("multiplicity", "1"))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("deck", choices=["antenna-strict", "density"])
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--top", default="psi")
    parser.add_argument("--out", required=True, help="folder for the deck, log and report")
    parser.add_argument("--report-only", action="store_true", help="count an existing report, run nothing")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, f"{args.deck}.lyrdb")
    log = os.path.join(args.out, f"{args.deck}.log")
    if not args.report_only:
        if not args.gds or not os.path.exists(args.gds):
            sys.exit(f"no layout {args.gds}")
        folder = deck_folder()
        if args.deck == "antenna-strict":
            deck = os.path.join(args.out, "antenna_strict.drc")
            strict_deck(folder, deck)
        else:
            deck = os.path.join(folder, "density.drc")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}"]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            sys.exit(f"the deck stopped with status {status}, see {log}")

    counts = count_items(report)
    if args.deck == "density" and not args.report_only:
        with open(log) as handle:
            for line in handle:
                if "Density %" in line:
                    print(line.split(" : ", 1)[-1].rstrip())
    for name in sorted(counts):
        print(f"{name:20s} {counts[name]}")
    total = sum(counts.values())
    print(f"{args.deck}: {total} violations in {report}")
    if args.deck == "antenna-strict" and total:
        sys.exit(1)


if __name__ == "__main__":
    main()
