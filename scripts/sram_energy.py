#!/usr/bin/env python3
"""SRAM access energy of the workload from the window bench's counts and the
macro's Liberty, against the power window of a sign-off configuration."""

import argparse
import json
import re
import sys
import tomllib

STATES = [(men, wen, ren) for men in (0, 1) for wen in (0, 1) for ren in (0, 1)]
SRAMS = 7
PINS = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"]
ROWS = 6


def fail(message):
    print(f"SRAM FAIL {message}")
    sys.exit(1)


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    window = None
    rows = {}
    counts = {}
    toggles = {}
    for line in lines:
        if line.startswith("WINDOW"):
            match = re.fullmatch(r"WINDOW from ([\d.]+) to ([\d.]+) ns, (\d+) cycles of (\d+), period ([\d.]+) ns",
                                 line)
            if not match:
                fail(f"{path}: unread line: {line}")
            window = [float(match.group(1)), float(match.group(2)), int(match.group(3)), int(match.group(4)),
                      float(match.group(5))]
        elif line.startswith("ROW"):
            match = re.fullmatch(r"ROW (\d+) (first|last) ([\d.]+) ns(, (\d+) words)?", line)
            if not match:
                fail(f"{path}: unread line: {line}")
            rows.setdefault(int(match.group(1)), {})[match.group(2)] = float(match.group(3))
        elif line.startswith("PIN"):
            match = re.fullmatch(r"PIN (\S+) (\w+) men (\d) rise window (\d+) run (\d+) fall window (\d+) run (\d+)", line)
            if not match:
                fail(f"{path}: unread line: {line}")
            toggles.setdefault(match.group(1), {})[(match.group(2), int(match.group(3)))] = \
                tuple(int(match.group(index)) for index in (4, 5, 6, 7))
        elif line.startswith("SRAM"):
            match = re.fullmatch(r"SRAM (\S+) men (\d) wen (\d) ren (\d) window (\d+) run (\d+)", line)
            if not match:
                fail(f"{path}: unread line: {line}")
            state = tuple(int(match.group(index)) for index in (2, 3, 4))
            counts.setdefault(match.group(1), {})[state] = (int(match.group(5)), int(match.group(6)))
    if "BENCH PASS" not in lines:
        fail(f"{path}: the workload run did not pass")
    if window is None:
        fail(f"{path}: no WINDOW line")
    if sorted(rows) != list(range(ROWS)) or any(set(row) != {"first", "last"} for row in rows.values()):
        fail(f"{path}: rows {sorted(rows)}, not first and last of rows 0 to {ROWS - 1}")
    if len(counts) != SRAMS or any(set(states) != set(STATES) for states in counts.values()):
        fail(f"{path}: {len(counts)} SRAMs with all eight states, not {SRAMS}")
    pairs = {(pin, men) for pin in PINS for men in (0, 1)}
    if set(toggles) != set(counts) or any(set(pins) != pairs for pins in toggles.values()):
        fail(f"{path}: not every SRAM has the toggles of {', '.join(PINS)}")
    return window, rows, counts, toggles


def liberty_groups(text):
    """The Liberty file as nested groups: (header, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", "")
    root = ("", {}, [])
    stack = [root]
    mark = 0
    for match in re.finditer(r"[{};]", text):
        piece = text[mark:match.start()].strip()
        if match.group() == "{":
            group = (piece, {}, [])
            stack[-1][2].append(group)
            stack.append(group)
        elif match.group() == "}":
            if len(stack) == 1:
                fail("unbalanced braces in the Liberty file")
            stack.pop()
        elif piece:
            key, _, value = piece.partition(":")
            if not _:
                key, _, value = piece.partition("(")
            stack[-1][1][key.strip()] = value.strip().strip('"').rstrip(")").strip('"')
        mark = match.end()
    return root


def pin_tables(group, name=None, found=None):
    """Each pin's internal power tables as (when, rise pJ, fall pJ)."""
    found = {} if found is None else found
    header = group[0]
    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)", header)
    if match:
        name = match.group(2)
    if header.startswith("internal_power") and name:
        energy = {}
        for child in group[2]:
            kind = child[0].split("(")[0].strip()
            if kind in ("rise_power", "fall_power"):
                if '"scalar"' not in child[0] and "scalar" not in child[0]:
                    fail(f"{name}: internal power is a table, not a scalar")
                try:
                    energy[kind] = float(child[1]["values"].strip('"( )'))
                except (KeyError, ValueError):
                    fail(f"{name}: unread internal power values")
        found.setdefault(name, []).append((group[1].get("when", "1"), energy.get("rise_power", 0.0),
                                           energy.get("fall_power", 0.0)))
        return found
    for child in group[2]:
        pin_tables(child, name, found)
    return found


def holds(when, state):
    names = dict(zip(("A_MEN", "A_WEN", "A_REN"), state))
    expression = re.sub(r"A_\w+", lambda match: str(names[match.group(0)]) if match.group(0) in names else "x",
                        when)
    if "x" in expression.replace("0x", ""):
        fail(f"condition {when} names a pin other than A_MEN, A_WEN, A_REN")
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(expression, {"__builtins__": {}}))


def read_energies(path):
    """Energy in pJ of a clock edge for each state of A_MEN, A_WEN, A_REN, and of
    a rising and a falling input bit of each pin group for each state of A_MEN."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    tables = pin_tables(liberty_groups(text))
    if "A_CLK" not in tables:
        fail(f"{path}: no internal power on A_CLK")
    clock = {}
    for state in STATES:
        matching = [rise + fall for when, rise, fall in tables["A_CLK"] if holds(when, state)]
        if len(matching) != 1:
            fail(f"{path}: A_CLK state {state} matches {len(matching)} tables")
        clock[state] = matching[0]
    pins = {}
    for pin in PINS:
        if pin not in tables:
            fail(f"{path}: no internal power on {pin}")
        for men in (0, 1):
            matching = [(rise, fall) for when, rise, fall in tables[pin] if holds(when, (men, 0, 0))]
            if len(matching) != 1:
                fail(f"{path}: {pin} with A_MEN {men} matches {len(matching)} tables")
            pins[(pin, men)] = matching[0]
    return clock, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--workload", required=True, help="the configuration's [power] table")
    parser.add_argument("--window-report", required=True, help="report.json of the windowed power run")
    parser.add_argument("--run-report", help="report.json of a power run over the whole workload")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    window, rows, counts, toggles = read_log(args.log)
    clock, pin_energy = read_energies(args.liberty)
    from_ns, to_ns, window_cycles, run_cycles, period_ns = window

    # The window runs from the falling edge before the first word of row 0
    # to the one after the last word of the last row
    try:
        power = tomllib.load(open(args.workload, "rb"))["power"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.workload}: no [power] table ({error})")
    for key in ("from_ns", "to_ns"):
        if not isinstance(power.get(key), (int, float)):
            fail(f"{args.workload}: {key} is not a time")
    starts = [row for row in rows if abs(rows[row]["first"] - period_ns / 2 - power["from_ns"]) < 0.005]
    if len(starts) != 1:
        fail(f"from_ns {power['from_ns']} in {args.workload} is not half a cycle before the first word of a row")
    first_row = starts[0]
    expected_from = rows[first_row]["first"] - period_ns / 2
    expected_to = rows[ROWS - 1]["last"] + period_ns / 2
    for key, expected, logged in (("from_ns", expected_from, from_ns), ("to_ns", expected_to, to_ns)):
        if abs(power[key] - expected) > 0.005 or abs(logged - expected) > 0.005:
            fail(f"{key} {power[key]} in {args.workload}, {logged} in the log, rows give {expected:.3f}")
    for row in range(first_row + 1, ROWS):
        if abs(rows[row]["first"] - rows[row - 1]["last"] - period_ns) > 0.005:
            fail(f"row {row} does not follow row {row - 1} in the next cycle")
    window_ns = to_ns - from_ns
    if abs(window_ns - window_cycles * period_ns) > 0.01:
        fail(f"the window of {window_ns:.3f} ns is not {window_cycles} cycles")

    reports = {}
    for name, path in (("window", args.window_report), ("run", args.run_report)):
        if path is None:
            continue
        try:
            figures = json.load(open(path))["figures"]
            reports[name] = (figures["macro_power_mw"], figures["power_mw"], figures["workload_ns"])
        except (OSError, KeyError, ValueError) as error:
            fail(f"{path}: no power figures ({error})")
    if abs(reports["window"][2] - window_ns) > 0.01:
        fail(f"workload_ns {reports['window'][2]} of {args.window_report} is not the window's {window_ns:.3f} ns")
    # Without a whole-run report the run's share spans the bench's cycles
    run_ns = reports["run"][2] if "run" in reports else run_cycles * period_ns
    if abs(run_ns - run_cycles * period_ns) > period_ns:
        fail(f"workload_ns {run_ns} of {args.run_report} is not the run's {run_cycles} cycles")

    lines = ["# Generated by: " + " ".join(["scripts/sram_energy.py"] + sys.argv[1:]),
             f"window {from_ns:.3f} to {to_ns:.3f} ns, rows {first_row} to {ROWS - 1}, "
             f"{window_cycles} cycles of {period_ns:.3f} ns; "
             f"whole run {run_ns:.1f} ns",
             f"energy of a clock edge: read {clock[(1, 0, 1)]:.4f} pJ, write {clock[(1, 1, 0)]:.4f} pJ, "
             f"idle {clock[(0, 0, 0)]:.4f} pJ; input bits {min(min(pair) for pair in pin_energy.values()):.4f} "
             f"to {max(max(pair) for pair in pin_energy.values()):.4f} pJ a transition",
             f"{'SRAM':36s} {'reads':>6s} {'writes':>6s} {'edges mW':>9s} {'pins mW':>8s}   "
             f"{'reads':>6s} {'writes':>6s} {'edges mW':>9s} {'pins mW':>8s}"]
    totals = {"window": [0, 0, 0.0, 0.0], "run": [0, 0, 0.0, 0.0]}
    for name in sorted(counts):
        states = counts[name]
        cells = []
        for index, (span, duration) in enumerate((("window", window_ns), ("run", run_ns))):
            reads = sum(count[index] for state, count in states.items() if state[0] and state[2])
            writes = sum(count[index] for state, count in states.items() if state[0] and state[1])
            edges = sum(count[index] * clock[state] for state, count in states.items())
            pins = 0.0
            for (pin, men), counts_of_pin in toggles[name].items():
                rise, fall = pin_energy[(pin, men)]
                pins += counts_of_pin[index] * rise + counts_of_pin[2 + index] * fall
            for position, value in enumerate((reads, writes, edges, pins)):
                totals[span][position] += value
            cells.append(f"{reads:6d} {writes:6d} {edges / duration:9.3f} {pins / duration:8.3f}")
        lines.append(f"{name:36s} " + "   ".join(cells))
    spans = {span: (totals[span][2] / duration, totals[span][3] / duration)
             for span, duration in (("window", window_ns), ("run", run_ns))}
    lines.append(f"{'all':36s} {totals['window'][0]:6d} {totals['window'][1]:6d} {spans['window'][0]:9.3f} "
                 f"{spans['window'][1]:8.3f}   {totals['run'][0]:6d} {totals['run'][1]:6d} "
                 f"{spans['run'][0]:9.3f} {spans['run'][1]:8.3f}")
    windows = window_cycles / 4
    lines.append(f"per four-pixel window: {totals['window'][0] / windows:.2f} reads, "
                 f"{totals['window'][1] / windows:.2f} writes")
    for span in ("window", "run"):
        if span not in reports:
            continue
        edges, pins = spans[span]
        macro, whole, _ = reports[span]
        lines.append(f"{span}: accesses {edges:.3f} mW and input pins {pins:.3f} mW, {edges + pins:.3f} mW; "
                     f"sign-off macro_power_mw {macro:.3f} mW ({macro / (edges + pins):.2f} of it, "
                     f"{edges + pins - macro:.3f} mW less)")
        lines.append(f"{span}: sign-off power_mw {whole:.3f} mW; with the counted SRAM share in place of "
                     f"macro_power_mw {whole - macro + edges + pins:.3f} mW")
    lines.append(f"SRAM PASS {SRAMS} SRAMs, the window holds rows {first_row} to {ROWS - 1}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


if __name__ == "__main__":
    main()
