"""Copies a flat netlist from standard input with the named output ports turned into wires.

The scan outputs exist only after stitching, so the equivalence check takes them
off both sides.
"""
import re
import sys


def main():
    ports = set(sys.argv[1:])
    text = sys.stdin.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
