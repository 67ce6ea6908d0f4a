#!/usr/bin/env python3
"""Spare-cell sites of release 1.3, free in the routed layouts of both grades."""

import argparse
import hashlib
import math
import os
import re
import sys

FILLER = re.compile(r"^sg13g2_fill_\d+$")
TIE = "sg13g2_tielo"
GROUP = [
    ("sg13g2_inv_1", 2),
    ("sg13g2_nand2_1", 2),
    ("sg13g2_nor2_1", 2),
    ("sg13g2_mux2_1", 1),
    ("sg13g2_a21oi_1", 1),
    ("sg13g2_o21ai_1", 1),
    ("sg13g2_xor2_1", 1),
    ("sg13g2_buf_2", 1),
    ("sg13g2_sdfrbpq_1", 2),
    (TIE, 4),
]
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DEFAULT_SITES = "eco/spare_sites.txt"


class Failure(Exception):
    pass


def grade_name(path):
    return os.path.basename(os.path.dirname(os.path.abspath(path))) or path


# Cell library

class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.sites = {}
        for path in paths:
            try:
                with open(path, encoding="ascii", errors="replace") as handle:
                    self._read(path, handle)
            except OSError as error:
                raise Failure(f"cannot read the LEF {path}: {error}")

    def _read(self, path, handle):
        kind = name = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                kind, name = words[0], words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                kind = name = None
            elif kind == "MACRO" and words[0] == "CLASS" and name not in self.classes:
                self.classes[name] = " ".join(word for word in words[1:] if word != ";")
            elif kind is not None and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Failure(f"{path}:{number}: cannot read the size of {name}")
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    self.sizes[name] = size
                else:
                    self.sites[name] = size

    def size(self, master, dbu):
        if master not in self.sizes:
            raise Failure(f"master {master} is in no LEF given with --lef")
        width, height = self.sizes[master]
        return round(width * dbu), round(height * dbu)

    def is_block(self, master):
        return self.classes.get(master, "").split()[:1] == ["BLOCK"]


# Layout

class Layout:
    def __init__(self, path):
        self.path = path
        self.grade = grade_name(path)
        try:
            with open(path, "rb") as handle:
                data = handle.read()
        except OSError as error:
            raise Failure(f"cannot read the DEF {path}: {error}")
        self.sha256 = hashlib.sha256(data).hexdigest()
        end = data.find(b"\nEND COMPONENTS")
        if end < 0:
            raise Failure(f"{path}: no COMPONENTS section")
        self.dbu = None
        self.rows = []
        self.components = []
        self._read(data[:end].decode("ascii", errors="replace"))

    def _read(self, text):
        start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
        if not start:
            raise Failure(f"{self.path}: no COMPONENTS header")
        for number, line in enumerate(text[:start.start()].splitlines(), 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            elif words[:1] == ["ROW"]:
                self.rows.append(self._row(words, number))
        if self.dbu is None:
            raise Failure(f"{self.path}: no UNITS DISTANCE MICRONS line")
        if not self.rows:
            raise Failure(f"{self.path}: no ROW lines")
        statement = []
        for word in text[start.end():].replace(";", " ; ").split():
            if word != ";":
                statement.append(word)
                continue
            self.components.append(self._component(statement))
            statement = []
        if statement:
            raise Failure(f"{self.path}: component statement without its end: {' '.join(statement[:6])}")
        expected = int(start.group(1))
        if len(self.components) != expected:
            raise Failure(f"{self.path}: {len(self.components)} components read, the header says {expected}")

    def _row(self, words, number):
        # ROW name site x y orient [DO nx BY ny [STEP dx dy]] ;
        try:
            if words[-1] != ";" or len(words) < 7:
                raise ValueError
            name, site, x, y, orient = words[1], words[2], int(words[3]), int(words[4]), words[5]
            count, step = 1, 0
            if len(words) > 7:
                if words[6] != "DO" or words[8] != "BY" or int(words[9]) != 1:
                    raise ValueError
                count = int(words[7])
                if len(words) > 11:
                    if words[10] != "STEP" or int(words[12]) != 0:
                        raise ValueError
                    step = int(words[11])
        except (ValueError, IndexError):
            raise Failure(f"{self.path}: cannot read ROW line {number}: {' '.join(words)}")
        if orient not in ORIENTS:
            raise Failure(f"{self.path}: row {name} has orientation {orient}")
        return {"name": name, "site": site, "x": x, "y": y, "orient": orient, "count": count, "step": step}

    def _component(self, words):
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"{self.path}: cannot read component statement: {' '.join(words[:6])}")
        component = {"name": words[1], "master": words[2], "status": "UNPLACED"}
        index = 3
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        raise ValueError
                    component["x"] = int(words[index + 3])
                    component["y"] = int(words[index + 4])
                    component["orient"] = words[index + 6]
                except (ValueError, IndexError):
                    raise Failure(f"{self.path}: cannot read the place of {words[1]}")
                component["status"] = keyword
                index += 7
            else:
                index += 2
        return component

    def placed(self):
        return [component for component in self.components if component["status"] != "UNPLACED"]


def box(component, library, dbu):
    width, height = library.size(component["master"], dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# Site grid common to both layouts

class Grid:
    def __init__(self, layouts, library):
        self.dbu = layouts[0].dbu
        if any(layout.dbu != self.dbu for layout in layouts):
            raise Failure("the DEFs have different distance units")
        sites = {row["site"] for layout in layouts for row in layout.rows}
        if len(sites) != 1 or next(iter(sites)) not in library.sites:
            raise Failure(f"rows must use one site from the LEF, found {sorted(sites)}")
        self.site = next(iter(sites))
        self.site_width, self.row_height = (round(value * self.dbu) for value in library.sites[self.site])
        every_row = [row for layout in layouts for row in layout.rows]
        self.x0 = min(row["x"] for row in every_row)
        self.y0 = min(row["y"] for row in every_row)
        for row in every_row:
            if row["count"] > 1 and row["step"] != self.site_width:
                raise Failure(f"row {row['name']} steps by {row['step']}, the site is {self.site_width} wide")
            if (row["x"] - self.x0) % self.site_width or (row["y"] - self.y0) % self.row_height:
                raise Failure(f"row {row['name']} is off the site grid")
        self.columns = max((row["x"] - self.x0) // self.site_width + row["count"] for row in every_row)
        self.count = max((row["y"] - self.y0) // self.row_height + 1 for row in every_row)
        self.x1 = self.x0 + self.columns * self.site_width
        self.y1 = self.y0 + self.count * self.row_height

        # Row sites and orientation of each layout
        usable = None
        self.orients = [None] * self.count
        for layout in layouts:
            present = [bytearray(self.columns) for _ in range(self.count)]
            orients = [None] * self.count
            for row in layout.rows:
                index = (row["y"] - self.y0) // self.row_height
                if orients[index] not in (None, row["orient"]):
                    raise Failure(f"{layout.path}: rows at y {row['y']} differ in orientation")
                orients[index] = row["orient"]
                first = (row["x"] - self.x0) // self.site_width
                present[index][first:first + row["count"]] = b"\x01" * row["count"]
            if usable is None:
                usable, self.orients = present, orients
                continue
            for index in range(self.count):
                if orients[index] != self.orients[index]:
                    usable[index] = bytearray(self.columns)
                    continue
                usable[index] = bytearray(a & b for a, b in zip(usable[index], present[index]))

        # Sites under a logic cell in either layout
        self.logic = [bytearray(self.columns) for _ in range(self.count)]
        for layout in layouts:
            for component in layout.placed():
                if FILLER.match(component["master"]):
                    continue
                left, bottom, right, top = box(component, library, self.dbu)
                first_row = max(0, (bottom - self.y0) // self.row_height)
                last_row = min(self.count, -(-(top - self.y0) // self.row_height))
                first = max(0, (left - self.x0) // self.site_width)
                last = min(self.columns, -(-(right - self.x0) // self.site_width))
                if first >= last:
                    continue
                for index in range(first_row, last_row):
                    self.logic[index][first:last] = b"\x01" * (last - first)
        self.free = [bytearray(u & (1 - l) for u, l in zip(usable[index], self.logic[index]))
                     for index in range(self.count)]

    def row_of(self, y):
        return (y - self.y0) // self.row_height


# Anchors

def sram_boxes(layouts, library):
    boxes = {}
    for layout in layouts:
        for component in layout.placed():
            if library.is_block(component["master"]):
                boxes.setdefault(component["name"], box(component, library, layout.dbu))
    return [(name, boxes[name]) for name in sorted(boxes)]


def cell_centres(layout, library):
    centres = []
    for component in layout.placed():
        master = component["master"]
        if FILLER.match(master) or library.is_block(master):
            continue
        left, bottom, right, top = box(component, library, layout.dbu)
        centres.append(((left + right) // 2, (bottom + top) // 2))
    return centres


def count_within(centres, x, y, reach):
    return sum(1 for cx, cy in centres if (cx - x) ** 2 + (cy - y) ** 2 <= reach * reach)


def in_halo(srams, x, y, halo):
    for name, (left, bottom, right, top) in srams:
        if left - halo <= x <= right + halo and bottom - halo <= y <= top + halo:
            return name
    return None


def grid_points(grid, srams, centres, options):
    dbu = grid.dbu
    pitch = round(options.pitch * dbu)
    halo = round(options.halo * dbu)
    reach = round(options.reach * dbu)
    width, height = grid.x1 - grid.x0, grid.y1 - grid.y0
    across = max(1, round(width / pitch))
    up = max(1, round(height / pitch))
    kept, dropped = [], []
    for j in range(up):
        y = grid.y0 + (2 * j + 1) * height // (2 * up)
        for i in range(across):
            x = grid.x0 + (2 * i + 1) * width // (2 * across)
            point = {"i": i, "j": j, "x": x, "y": y, "grid_x": x, "grid_y": y, "shift": 0.0}
            sram = in_halo(srams, x, y, halo)
            if sram:
                inside = in_halo(srams, x, y, 0) == sram
                point["reason"] = f"{'over' if inside else 'in the halo of'} {sram}"
                dropped.append(point)
                continue
            point["cells"] = min(count_within(cells, x, y, reach) for cells in centres)
            if point["cells"] < options.min_cells:
                point["reason"] = f"{point['cells']} logic cells within {options.reach:g} um"
                dropped.append(point)
                continue
            kept.append(point)
    for number, point in enumerate(kept):
        point["group"] = number
    return kept, dropped, (across, up, width / across / dbu, height / up / dbu)


# Placement

def group_cells(number):
    cells = []
    for master, copies in GROUP:
        short = master.replace("sg13g2_", "", 1)
        for copy in range(copies):
            name = f"spare_{number:02d}_{short}_{chr(ord('a') + copy)}"
            cells.append({"name": name, "master": master, "group": number})
    return cells


def place_group(grid, library, number, x, y, radius):
    """Nearest free position for each cell, widest cells first and the tie last."""
    dbu, site_width, row_height = grid.dbu, grid.site_width, grid.row_height
    cells = group_cells(number)
    for cell in cells:
        width, height = library.size(cell["master"], dbu)
        if height != row_height or width % site_width:
            raise Failure(f"{cell['master']} does not fit the {grid.site} grid")
        cell["sites"] = width // site_width
    order = sorted(range(len(cells)), key=lambda k: (cells[k]["master"] == TIE, -cells[k]["sites"], k))
    # Centres are compared at twice the scale, so that every distance is a whole number.
    centre_x, centre_y, limit = 2 * x, 2 * y, (2 * radius) ** 2
    first_row = max(0, grid.row_of(y - radius))
    last_row = min(grid.count - 1, grid.row_of(y + radius))
    taken = []
    for k in order:
        cell = cells[k]
        sites = cell["sites"]
        best = None
        for row in range(first_row, last_row + 1):
            dy = 2 * grid.y0 + (2 * row + 1) * row_height - centre_y
            if dy * dy > limit:
                continue
            free, logic = grid.free[row], grid.logic[row]
            span = math.isqrt(limit - dy * dy)
            low = max(0, (centre_x - span - 2 * grid.x0) // (2 * site_width) - sites)
            high = min(grid.columns - sites, (centre_x + span - 2 * grid.x0) // (2 * site_width) + 1)
            for column in range(low, high + 1):
                dx = 2 * grid.x0 + (2 * column + sites) * site_width - centre_x
                distance = dx * dx + dy * dy
                if distance > limit or free.find(b"\x00", column, column + sites) != -1:
                    continue
                crowded = (column > 0 and logic[column - 1]) or (column + sites < grid.columns and logic[column + sites])
                key = (bool(crowded), distance, row, column)
                if best is None or key < best:
                    best = key
        if best is None:
            release(grid, taken)
            return None
        crowded, distance, row, column = best
        grid.free[row][column:column + sites] = bytes(sites)
        taken.append((row, column, sites))
        cell.update(x=grid.x0 + column * site_width, y=grid.y0 + row * row_height, orient=grid.orients[row],
                    crowded=crowded, distance=math.sqrt(distance) / 2 / dbu)
    return cells, taken


def release(grid, taken):
    for row, column, sites in taken:
        grid.free[row][column:column + sites] = b"\x01" * sites


def settle_group(grid, library, point, srams, centres, options):
    """Anchor of a group: the grid point, or the nearest point to it where the group fits."""
    dbu = grid.dbu
    radius = round(options.radius * dbu)
    snap = round(options.snap * dbu)
    halo = round(options.halo * dbu)
    reach = round(options.reach * dbu)
    step_x, step_y = 10 * grid.site_width, grid.row_height
    offsets = []
    for j in range(-(snap // step_y), snap // step_y + 1):
        for i in range(-(snap // step_x), snap // step_x + 1):
            dx, dy = i * step_x, j * step_y
            if dx * dx + dy * dy <= snap * snap:
                offsets.append((dx * dx + dy * dy, dy, dx))
    offsets.sort()
    fallback = None
    for _, dy, dx in offsets:
        x, y = point["x"] + dx, point["y"] + dy
        if not (grid.x0 <= x <= grid.x1 and grid.y0 <= y <= grid.y1) or in_halo(srams, x, y, halo):
            continue
        placed = place_group(grid, library, point["group"], x, y, radius)
        if placed is None:
            continue
        cells, taken = placed
        crowded = sum(1 for cell in cells if cell["crowded"])
        if min(count_within(layout_centres, x, y, reach) for layout_centres in centres) < options.min_cells:
            release(grid, taken)
            continue
        if crowded == 0:
            point.update(x=x, y=y, shift=math.hypot(dx, dy) / dbu)
            return cells
        release(grid, taken)
        if fallback is None or crowded < fallback[0]:
            fallback = (crowded, x, y, math.hypot(dx, dy) / dbu)
    if fallback is None:
        raise Failure(f"group {point['group']:02d} at ({point['x'] / dbu:.2f}, {point['y'] / dbu:.2f}) um: "
                      f"no anchor within {options.snap:g} um where its cells fit within "
                      f"{options.radius:g} um, free in both layouts")
    _, x, y, shift = fallback
    point.update(x=x, y=y, shift=shift)
    return place_group(grid, library, point["group"], x, y, radius)[0]


# Independent audit of a site list against both layouts

def audit(cells, anchors, layouts, library, options):
    problems = []
    dbu = layouts[0].dbu
    radius = round(options.radius * dbu)
    srams = sram_boxes(layouts, library)
    for anchor in anchors:
        sram = in_halo(srams, anchor["x"], anchor["y"], round(options.halo * dbu))
        if sram:
            problems.append(f"anchor {anchor['group']:02d} is within {options.halo:g} um of {sram}")
    names = [cell["name"] for cell in cells]
    if len(set(names)) != len(names):
        problems.append("a spare name is listed twice")
    expected = {cell["name"]: cell["master"] for anchor in anchors for cell in group_cells(anchor["group"])}
    if sorted(names) != sorted(expected):
        problems.append(f"the list holds {len(names)} cells, {len(anchors)} complete groups need {len(expected)}")
    for cell in cells:
        if cell["name"] in expected and cell["master"] != expected[cell["name"]]:
            problems.append(f"{cell['name']} is listed as {cell['master']}")
    spans = [(cell, box(cell, library, dbu)) for cell in cells]

    # Spares against each other
    by_row = {}
    for cell, (left, bottom, right, top) in spans:
        by_row.setdefault(bottom, []).append((left, right, cell["name"]))
    for bottom, row in sorted(by_row.items()):
        row.sort()
        for (left, right, name), (next_left, _, next_name) in zip(row, row[1:]):
            if next_left < right:
                problems.append(f"{name} overlaps {next_name}")

    # Rows and logic cells of each layout
    for layout in layouts:
        rows = {}
        for row in layout.rows:
            rows.setdefault(row["y"], []).append(row)
        blockers = {}
        tall = []
        for component in layout.placed():
            if FILLER.match(component["master"]):
                continue
            bounds = box(component, library, dbu)
            if library.is_block(component["master"]):
                tall.append((bounds, component["name"]))
            else:
                blockers.setdefault(bounds[1], []).append((bounds, component["name"]))
        for cell, (left, bottom, right, top) in spans:
            homes = [row for row in rows.get(bottom, [])
                     if row["x"] <= left and right <= row["x"] + row["count"] * max(row["step"], 1)
                     and (left - row["x"]) % max(row["step"], 1) == 0]
            if not homes:
                problems.append(f"{cell['name']} is on no row site of {layout.grade}")
            elif homes[0]["orient"] != cell["orient"]:
                problems.append(f"{cell['name']} is {cell['orient']} in a row {homes[0]['orient']} of {layout.grade}")
            for (other_left, other_bottom, other_right, other_top), other in blockers.get(bottom, []) + tall:
                if other_left < right and left < other_right and other_bottom < top and bottom < other_top:
                    problems.append(f"{cell['name']} overlaps {other} in {layout.grade}")

    # Reach from the anchor
    places = {anchor["group"]: (anchor["x"], anchor["y"]) for anchor in anchors}
    for cell, (left, bottom, right, top) in spans:
        if cell["group"] not in places:
            problems.append(f"{cell['name']} belongs to no anchor")
            continue
        x, y = places[cell["group"]]
        if (left + right - 2 * x) ** 2 + (bottom + top - 2 * y) ** 2 > (2 * radius) ** 2:
            problems.append(f"{cell['name']} is farther than {radius / dbu:g} um from its anchor")
    return problems


# Site list

def write_sites(path, layouts, anchors, cells, options):
    lines = ["# Spare-cell sites of release 1.3, generated by scripts/spare_sites.py from the release DEFs"]
    for layout in layouts:
        lines.append(f"# def {layout.path} sha256 {layout.sha256}")
    lines.append(f"# grid pitch {options.pitch:g} um, SRAM halo {options.halo:g} um, at least {options.min_cells} "
                 f"logic cells within {options.reach:g} um, cells within {options.radius:g} um of the anchor")
    for anchor in anchors:
        lines.append(f"# anchor {anchor['group']:02d} {anchor['x']} {anchor['y']}")
    lines.append(f"# name master x y orient, in DEF units of {layouts[0].dbu} per um")
    for cell in cells:
        lines.append(f"{cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w", encoding="ascii", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def read_sites(path):
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    anchors, cells = [], []
    for number, line in enumerate(text.splitlines(), 1):
        anchor = re.fullmatch(r"# anchor (\d{2}) (-?\d+) (-?\d+)", line)
        if anchor:
            anchors.append({"group": int(anchor.group(1)), "x": int(anchor.group(2)), "y": int(anchor.group(3))})
            continue
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        match = re.match(r"^spare_(\d{2})_", words[0]) if words else None
        if len(words) != 5 or not match or words[4] not in ORIENTS or not all(
                re.fullmatch(r"-?\d+", word) for word in words[2:4]):
            raise Failure(f"{path}:{number}: cannot read line: {line}")
        cells.append({"name": words[0], "master": words[1], "x": int(words[2]), "y": int(words[3]),
                      "orient": words[4], "group": int(match.group(1))})
    if not cells:
        raise Failure(f"{path}: no spare cells listed")
    return anchors, cells


# Report

def text_map(grid, anchors, dropped, srams, scale=50.0, lines=13):
    columns = math.ceil((grid.x1 - grid.x0) / (scale * grid.dbu))
    tall = (grid.y1 - grid.y0) / lines
    wide = (grid.x1 - grid.x0) / columns
    picture = [["."] * columns for _ in range(lines)]
    for line in range(lines):
        for column in range(columns):
            x = grid.x0 + (column + 0.5) * wide
            y = grid.y0 + (line + 0.5) * tall
            if in_halo(srams, x, y, 0):
                picture[line][column] = "#"
    for point in dropped:
        line = min(lines - 1, int((point["y"] - grid.y0) / tall))
        picture[line][min(columns - 1, int((point["x"] - grid.x0) / wide))] = "x"
    for point in anchors:
        line = min(lines - 1, int((point["y"] - grid.y0) / tall))
        column = min(columns - 2, int((point["x"] - grid.x0) / wide))
        picture[line][column:column + 2] = list(f"{point['group']:02d}")
    return ["".join(row) for row in reversed(picture)], (grid.x1 - grid.x0) / columns / grid.dbu, tall / grid.dbu


def report(grid, layouts, library, anchors, dropped, shape, cells, srams):
    dbu = grid.dbu
    area = sum(library.sizes[cell["master"]][0] * library.sizes[cell["master"]][1] for cell in cells)
    across, up, pitch_x, pitch_y = shape
    out = [f"grid {across} x {up} points at {pitch_x:.1f} x {pitch_y:.1f} um: {len(anchors)} groups, "
           f"{len(dropped)} points dropped",
           f"spare cells {len(cells)}, cell area {area:.1f} um2"]
    for layout in layouts:
        logic = sum(1 for component in layout.placed()
                    if not FILLER.match(component["master"]) and not library.is_block(component["master"]))
        out.append(f"{layout.grade}: {logic} standard cells without fillers, the spares are "
                   f"{100 * len(cells) / logic:.2f}% of that count")
    crowded = [cell["name"] for cell in cells if cell["crowded"]]
    out.append(f"spares beside a logic cell without a free site: {len(crowded)}"
               + (f" ({', '.join(crowded)})" if crowded else ""))
    out.append("")
    out.append("group  x_um      y_um      moved_um  logic_cells  farthest_um  rows")
    for anchor in anchors:
        members = [cell for cell in cells if cell["group"] == anchor["group"]]
        out.append(f"{anchor['group']:02d}     {anchor['x'] / dbu:8.2f}  {anchor['y'] / dbu:8.2f}  "
                   f"{anchor['shift']:8.1f}  {anchor['cells']:11d}  {max(c['distance'] for c in members):11.1f}  "
                   f"{len({cell['y'] for cell in members}):4d}")
    out.append("")
    out.append("dropped  x_um      y_um      reason")
    for point in dropped:
        out.append(f"{point['i']},{point['j']}      {point['x'] / dbu:8.2f}  {point['y'] / dbu:8.2f}  {point['reason']}")
    picture, wide, tall = text_map(grid, anchors, dropped, srams)
    out.append("")
    out.append(f"map of the core, north up, {wide:.0f} x {tall:.0f} um a character "
               "(# SRAM, x dropped point, number group)")
    out.extend(picture)
    return out


# Modes

def load(options):
    library = Library(options.lef)
    layouts = [Layout(path) for path in options.defs]
    return library, layouts, Grid(layouts, library)


def generate(options):
    library, layouts, grid = load(options)
    srams = sram_boxes(layouts, library)
    centres = [cell_centres(layout, library) for layout in layouts]
    anchors, dropped, shape = grid_points(grid, srams, centres, options)
    if not anchors:
        raise Failure("no grid point is over logic")
    cells = []
    for anchor in anchors:
        cells.extend(settle_group(grid, library, anchor, srams, centres, options))
    for anchor in anchors:
        anchor["cells"] = min(count_within(points, anchor["x"], anchor["y"], round(options.reach * grid.dbu))
                              for points in centres)
    problems = audit(cells, anchors, layouts, library, options)
    if problems:
        raise Failure("\n".join(problems + [f"{len(problems)} problems in the spare sites"]))
    write_sites(options.output, layouts, anchors, cells, options)
    print("\n".join(report(grid, layouts, library, anchors, dropped, shape, cells, srams)))
    print(f"wrote {options.output}")


def verify(options):
    library, layouts, grid = load(options)
    anchors, cells = read_sites(options.verify)
    problems = audit(cells, anchors, layouts, library, options)
    for problem in problems:
        print(problem)
    if problems:
        raise Failure(f"{len(problems)} problems in {options.verify}")
    print(f"{options.verify}: {len(cells)} cells in {len(anchors)} groups, free in both layouts")


def check(options):
    try:
        _, cells = read_sites(options.sites)
        layout = Layout(options.check)
    except Failure as error:
        print(error)
        print("SPARES FAIL cannot run the check")
        return 1
    found = {component["name"]: component for component in layout.components}
    failures = 0
    for cell in cells:
        component = found.get(cell["name"])
        if component is None:
            problem = "missing"
        elif component["master"] != cell["master"]:
            problem = f"master {component['master']}, listed {cell['master']}"
        elif component["status"] == "UNPLACED":
            problem = "unplaced"
        elif (component["x"], component["y"], component["orient"]) != (cell["x"], cell["y"], cell["orient"]):
            problem = (f"at {component['x']} {component['y']} {component['orient']}, "
                       f"listed {cell['x']} {cell['y']} {cell['orient']}")
        else:
            continue
        failures += 1
        print(f"{cell['name']}: {problem}")
    if failures:
        print(f"SPARES FAIL {failures} of {len(cells)} cells")
        return 1
    print(f"SPARES PASS {len(cells)} cells")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="*", help="routed DEF of each grade")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, once for each file")
    parser.add_argument("--output", default=DEFAULT_SITES)
    parser.add_argument("--sites", default=DEFAULT_SITES, help="site list that --check reads")
    parser.add_argument("--check", metavar="DEF", help="compare the listed spares with a DEF")
    parser.add_argument("--verify", metavar="SITES", help="audit a site list against the two DEFs")
    parser.add_argument("--pitch", type=float, default=185.0, help="grid pitch, um")
    parser.add_argument("--halo", type=float, default=20.0, help="keep-out around an SRAM, um")
    parser.add_argument("--reach", type=float, default=100.0, help="radius of the logic count, um")
    parser.add_argument("--min-cells", type=int, default=100, help="logic cells needed within the reach")
    parser.add_argument("--radius", type=float, default=30.0, help="farthest cell centre from the anchor, um")
    parser.add_argument("--snap", type=float, default=100.0, help="farthest anchor from its grid point, um")
    options = parser.parse_args()
    if options.check:
        return check(options)
    if len(options.defs) != 2 or not options.lef:
        parser.error("give the two routed DEFs and --lef")
    try:
        verify(options) if options.verify else generate(options)
    except Failure as error:
        print(f"spare_sites: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
