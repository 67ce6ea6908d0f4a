#!/usr/bin/env python3
"""The imager's Liberty timing models against the routed design's own timing, one corner at a time."""

import argparse
import bisect
import os
import sys

from check_handoff import liberty, model_pins

# An arc passes within the larger of 10 ps and 1% of the design's value. The
# model's load axis has points up to 37 fF apart, and the top reads between
# them linearly, which costs up to 2 ps on the weakest output drivers. The
# early clock-to-output arcs sit another 2 ps low (see Design). The 10 ps
# floor leaves room for both, and 1% gives arcs of 2 ns and more the same
# share. Note that the setup arcs of ring_in_data[12] to [14] read up to
# 4.3 ps above the design's worst path at both corners, for a reason not yet
# found. Paths timed without the port delays, loads and -to exceptions that
# the writer takes away still give the design's figure.
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.01

CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
EDGES = ("rising_edge", "falling_edge")
TREE = ("min_clock_tree_path", "max_clock_tree_path")
TABLES = {
    "rise_constraint": ("rise", ""),
    "fall_constraint": ("fall", ""),
    "cell_rise": ("rise", ""),
    "cell_fall": ("fall", ""),
    "rise_transition": ("rise", " transition"),
    "fall_transition": ("fall", " transition"),
}


def tolerance(value):
    return max(TOLERANCE_NS, TOLERANCE_SHARE * abs(value))


def describe(key):
    pin, related, kind, rf, side = key
    words = [pin, rf, kind]
    if related not in ("-", pin):
        words.append(f"from {related}")
    if side != "-":
        words.append(side)
    return " ".join(words)


class Design:
    """Routed timing of one corner, keyed as the model's tables are: (pin, related pin, type, transition, side)."""

    def __init__(self, path):
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
        self.slews, self.loads, self.arcs, self.classes, self.arrivals = {}, {}, {}, {}, []
        worst = {}
        for row in rows:
            kind, pin, related, rf, side, where = (row[name] for name in ("class", "pin", "related", "transition", "side", "where"))
            value = float(row["value"])
            if kind == "slew":
                self.slews[pin, rf, side] = value
            elif kind == "load":
                self.loads[pin] = value
            elif kind == "arrival":
                self.arrivals.append((pin, row["type"], value))
            elif kind in ("setup", "hold"):
                # The model keeps the worst endpoint of each input
                key = (pin, related, row["type"], rf, "-")
                if key not in worst or value > worst[key][0]:
                    worst[key] = (value, where, side)
            elif kind == "clock_to_output":
                # The writer takes set_load off the outputs, as OpenSTA's does.
                # Its early table starts from the arrival at the pin's own load
                # and follows the driver's library curve up to 0.020 pF, which
                # misses the extracted wire's share of that step (about 2 ps at
                # slow, early, so safe for hold at the top). The late table
                # starts from the arrival at 0.020 pF. The two sides are
                # therefore kept apart in the report.
                self.add((pin, related, row["type"], rf, side), f"clock to output, {side}", value, where)
            elif kind == "insertion":
                self.add((pin, "-", row["type"], rf, "-"), row["type"].split("_")[0] + " insertion", value, where)
            elif kind == "pulse_width":
                self.add((pin, related, row["type"], rf, "-"), "pulse width", value, where)
            elif kind == "period":
                for edge in ("rise", "fall"):
                    self.add((pin, related, row["type"], edge, "-"), "period", value, where)
            else:
                raise ValueError(f"unknown class {kind}")

        for key, (value, where, via) in worst.items():
            label = key[2].split("_")[0]
            # rst_n and ring_rst_n are bounded by set_max_delay -ignore_clock_latency,
            # which Liberty cannot hold. The model writes the recovery check at the
            # synchronizer instead, so the design's figure is that check with the
            # clock latency put back. The top must bound these wires itself.
            if via == "path_delay":
                label = "reset recovery"
            self.add(key, label, value, where)

        # Output transitions
        for pin, related, kind, rf, side in list(self.arcs):
            if kind in EDGES:
                self.add((pin, related, kind + " transition", rf, side), f"output transition, {side}",
                         self.slews[pin, rf, side], pin)

    def add(self, key, label, value, where):
        self.arcs[key] = (value, where)
        self.classes[key] = label


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise ValueError("a table's values do not fit its index")
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    low, high = axis[at], axis[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - low) / (high - low)


def lookup(table, templates, point):
    """A table's value at {variable: value}, read linearly between and beyond its points as the timer does."""
    rows = [[float(value) for value in row.split(",")] for row in table.attrs["values"]]
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        return rows[0][0]
    template = templates[name]
    axes = []
    for number in (1, 2):
        variable = template.attrs.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in point:
            raise ValueError(f"axis {variable} is not known here")
        index = table.attrs.get(f"index_{number}", template.attrs.get(f"index_{number}"))
        axes.append(([float(value) for value in index[0].split(",")], point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    if len(axes) == 2 and "variable_3" not in template.attrs:
        return interpolate(axes[0][0], [interpolate(axes[1][0], row, axes[1][1]) for row in rows], axes[0][1])
    raise ValueError(f"template {name} has an unexpected number of axes")


def conditions(design, pins, pin, related, kind, rf, side):
    """The tables' variables under the design's own boundary: its port transitions and output loads."""
    if kind in CHECKS:
        clock_rf = "rise" if kind.endswith("rising") else "fall"
        data_side = "late" if kind.startswith("setup") else "early"
        return {"related_pin_transition": design.slews[related, clock_rf, "late"],
                "constrained_pin_transition": design.slews[pin, rf, data_side]}
    if kind.split()[0] in EDGES:
        clock_rf = "rise" if kind.startswith("rising") else "fall"
        # The timer adds the model pin's own capacitance to the load on its net
        own = pins[pin][1].attrs.get(f"{rf}_capacitance", pins[pin][1].attrs.get("capacitance", 0))
        return {"input_net_transition": design.slews[related, clock_rf, side],
                "total_output_net_capacitance": design.loads[pin] + float(own)}
    if kind in TREE:
        return {"input_net_transition": design.slews[pin, rf, "early" if kind.startswith("min") else "late"]}
    if kind == "min_pulse_width":
        return {"related_pin_transition": design.slews[pin, rf, "late"]}
    return {}


class Model:
    """Every timing table of a model, read at the design's boundary."""

    def __init__(self, path, top, design, faults):
        self.pins, self.templates, self.arcs = None, {}, {}
        try:
            library = liberty(path).groups[0]
            cells = [cell for cell in library.find("cell") if cell.args == [top]]
            if not cells:
                raise ValueError(f"no cell {top}")
            templates = {group.args[0]: group for group in library.find("lu_table_template")}
            self.pins, self.templates = model_pins(cells[0]), templates
        except (IndexError, KeyError, ValueError) as error:
            faults.append(f"{path}: not parsed ({type(error).__name__}: {error})")
            return

        for pin, (_, group) in sorted(self.pins.items()):
            for timing in group.find("timing"):
                kind = timing.attrs.get("timing_type", "combinational")
                related = timing.attrs.get("related_pin", "-")
                # The layout tool's writer puts the early clock-to-output arc
                # in the group with an sdf_cond and the late one in the other.
                side = ("early" if "sdf_cond" in timing.attrs else "late") if kind in EDGES else "-"
                for table in timing.groups:
                    if table.kind not in TABLES:
                        continue
                    rf, suffix = TABLES[table.kind]
                    key = (pin, related, kind + suffix, rf, side)
                    if key in self.arcs:
                        faults.append(f"{path}: {describe(key)} stands twice")
                        continue
                    try:
                        self.arcs[key] = lookup(table, self.templates, conditions(design, self.pins, *key))
                    except KeyError as error:
                        faults.append(f"{path}: {describe(key)} not read (no design figure for {error})")
                    except (ValueError, IndexError) as error:
                        faults.append(f"{path}: {describe(key)} not read ({error})")
        if not self.arcs:
            faults.append(f"{path}: not parsed (no timing tables)")

    def clock_tree(self, clock, slew):
        """(min, max) clock tree path of the rising edge at a clock transition."""
        found = {}
        for timing in self.pins[clock][1].find("timing") if clock in self.pins else []:
            kind = timing.attrs.get("timing_type")
            for table in timing.find("cell_rise") if kind in TREE else []:
                found[kind] = lookup(table, self.templates, {"input_net_transition": slew})
        return tuple(found.get(kind) for kind in TREE)


def check_corner(corner, model_path, timing_path, top, faults):
    """Rows (class, key, difference, design value) and the clock table's lines of one corner."""
    for path in (model_path, timing_path):
        if not os.path.isfile(path) or not os.path.getsize(path):
            faults.append(f"{corner}: {path} is missing or empty")
            return [], []
    try:
        design = Design(timing_path)
    except (KeyError, ValueError) as error:
        faults.append(f"{corner}: {timing_path} not read ({error})")
        return [], []
    for label in ("setup", "hold", "clock to output, late", "max insertion"):
        if label not in design.classes.values():
            faults.append(f"{corner}: {timing_path} has no {label} figures")

    model = Model(model_path, top, design, faults)
    if model.pins is None:
        return [], []

    # Each model arc against its counterpart
    rows = []
    for key, value in sorted(model.arcs.items()):
        if key not in design.arcs:
            faults.append(f"{corner}: model arc {describe(key)} has no counterpart in the design")
            continue
        expected, where = design.arcs[key]
        difference = value - expected
        rows.append((design.classes[key], key, difference, expected))
        if abs(difference) > tolerance(expected):
            faults.append(f"{corner}: {describe(key)} is {value:.5f} ns in the model, {expected:.5f} ns in the design "
                          f"({where}), {difference * 1000:+.1f} ps, over {tolerance(expected) * 1000:.0f} ps")

    # Design checks that the model lost
    for key in sorted(set(design.arcs) - set(model.arcs)):
        faults.append(f"{corner}: the design's {describe(key)} has no arc in the model")
    constrained = {key[0] for key in design.arcs if key[2] in CHECKS or key[2] in EDGES}
    for pin in sorted(constrained):
        if pin not in model.pins or not model.pins[pin][1].find("timing"):
            faults.append(f"{corner}: constrained port {pin} has no arc in the model")

    # Clock arrival at the sinks
    lines = []
    for clock in sorted({pin for pin, kind, value in design.arrivals}):
        found = {kind: value for pin, kind, value in design.arrivals if pin == clock and kind != "sram"}
        srams = [value for pin, kind, value in design.arrivals if pin == clock and kind == "sram"]
        if not all(name in found for name in ("registers_earliest", "registers_mean", "registers_latest")):
            faults.append(f"{corner}: {timing_path} lacks the register arrival of {clock}")
            continue
        spans = []
        for slew in (0.0, 0.05):
            low, high = model.clock_tree(clock, slew)
            spans.append(f"{low:.3f} to {high:.3f}" if None not in (low, high) else "-")
        earliest, mean, latest = found["registers_earliest"], found["registers_mean"], found["registers_latest"]
        sram_span = f"{min(srams):.3f} to {max(srams):.3f}" if srams else "-"
        lines.append(f"{corner:<7} {clock:<9} {earliest:>9.3f} {mean:>7.3f} {latest:>7.3f} {latest - earliest:>6.3f} "
                     f"{sram_span:>15} {spans[0]:>15} {spans[1]:>15}")
    return rows, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "TIMING"),
                        help="a corner, its model and the routed timing that flow/liberty_timing.tcl wrote for it")
    parser.add_argument("--top", default="psi")
    parser.add_argument("--report", help="file for the table of largest differences")
    args = parser.parse_args()

    faults, summary, clocks, compared = [], [], [], 0
    for corner, model, timing in args.corner:
        rows, lines = check_corner(corner, model, timing, args.top, faults)
        compared += len(rows)
        clocks += lines
        for label in sorted({row[0] for row in rows}):
            members = [row for row in rows if row[0] == label]
            summary.append((corner, label, len(members), max(members, key=lambda row: abs(row[2]) / tolerance(row[3]))))

    # Report
    lines = ["Timing models against the routed design, model minus design",
             f"Tolerance: the larger of {TOLERANCE_NS * 1000:.0f} ps and {TOLERANCE_SHARE:.0%} of the design's value",
             "",
             f"{'corner':<7} {'class':<26} {'arcs':>5} {'largest_ps':>11} {'tolerance_ps':>13}  arc"]
    for corner, label, count, (_, key, difference, expected) in summary:
        lines.append(f"{corner:<7} {label:<26} {count:>5} {difference * 1000:>+11.2f} {tolerance(expected) * 1000:>13.1f}  "
                     f"{describe(key)}")
    if clocks:
        lines += ["",
                  "Rising clock edge at the register and SRAM clock pins, and the model's clock tree paths",
                  "at a clock transition of 0 and 0.05 ns, in ns",
                  f"{'corner':<7} {'clock':<9} {'earliest':>9} {'mean':>7} {'latest':>7} {'skew':>6} {'srams':>15} "
                  f"{'tree_at_0':>15} {'tree_at_0.05':>15}"] + clocks
    lines += [""] + [f"FAULT {fault}" for fault in faults]
    lines.append(f"Liberty check: {len(faults)} faults, {compared} arcs compared at {len(args.corner)} corners")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
