#!/usr/bin/env python3
"""Cuts mapped pins from their old nets at the pin, below Metal3.

A pin that the metal-only ECO takes over leaves its old net. Left to the
router, the old net loses all wiring that led to the pin, and where that
wiring ran on Metal4 the ECO changes the Via3 and Metal4 masks. This script
cuts such a net at the pin instead: it removes only the wiring on Metal1,
Via1, Metal2 and Via2 that joins the pin to the rest of the net, and leaves
the rest, so that the upper layers stay as released. What is left of a
branch that led to the pin only stays in place as an open stub of the old
net.

A net is cut here only where the router would take wire away on Via3 or
above: its wiring that joins none of the remaining pins (all of it, for a
net left with fewer than two pins) reaches Via3. The other nets are left to
the router's prune pass, as before. A net is left to the router, and the
report says why, where a cut piece would touch a remaining pin, where the
remaining pins would no longer be joined, or where the net has block pins.

The pins cut leave the net's pin list, so the prune pass finds them free
and holds the net's wiring as it is.
"""
import argparse
import hashlib
import re
import sys

LOW_LAYERS = ('Metal1', 'Via1', 'Metal2', 'Via2')
NET_ENTRY = re.compile(r'^    - (\S+) .*?;$\n', re.M | re.S)


# LEF
def read_tech(path):
    """Wire widths of the routing layers, layer order and via geometries."""
    widths, order, vias = {}, [], {}
    layer = via = via_layer = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        key = words[0].upper()
        if key == 'LAYER' and via is None and len(words) == 2:
            layer = words[1]
            order.append(layer)
        elif key == 'WIDTH' and layer and via is None and len(words) == 3 and words[2] == ';':
            widths.setdefault(layer, float(words[1]))
        elif key == 'VIA' and len(words) in (2, 3) and words[-1] != ';':
            via = words[1]
            vias[via] = []
            layer = None
        elif via is not None:
            if key == 'LAYER':
                via_layer = words[1]
            elif key == 'RECT':
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
            elif key == 'END' and len(words) == 2 and words[1] == via:
                via = via_layer = None
    return widths, order, vias


def read_cells(paths):
    """Size and Metal pin rectangles of each cell, in microns."""
    cells = {}
    for path in paths:
        macro = pin = layer = None
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            key = words[0].upper()
            if key == 'MACRO':
                macro = words[1]
                cells[macro] = {'size': (0.0, 0.0), 'pins': {}}
            elif macro and key == 'SIZE':
                cells[macro]['size'] = (float(words[1]), float(words[3]))
            elif macro and key == 'PIN':
                pin = words[1]
                cells[macro]['pins'].setdefault(pin, [])
            elif macro and pin and key == 'LAYER':
                layer = words[1]
            elif macro and pin and key == 'RECT':
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                cells[macro]['pins'][pin].append((layer, x1, y1, x2, y2))
            elif macro and pin and key == 'POLYGON':
                values = [float(v) for v in words[1:] if v != ';']
                xs, ys = values[0::2], values[1::2]
                cells[macro]['pins'][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif key == 'END' and len(words) == 2:
                if pin and words[1] == pin:
                    pin = layer = None
                elif macro and words[1] == macro:
                    macro = pin = layer = None
    return cells


def place(rect, origin, orient, size, dbu):
    """A cell's rectangle in the layout, in database units."""
    layer, x1, y1, x2, y2 = rect
    width, height = size
    if orient == 'N':
        box = (x1, y1, x2, y2)
    elif orient == 'S':
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == 'FN':
        box = (width - x2, y1, width - x1, y2)
    elif orient == 'FS':
        box = (x1, height - y2, x2, height - y1)
    else:
        raise ValueError(f'orientation {orient}')
    ox, oy = origin
    return (layer, ox + round(box[0] * dbu), oy + round(box[1] * dbu), ox + round(box[2] * dbu), oy + round(box[3] * dbu))


# DEF
def components(text):
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS\n')
    placed = {}
    for match in re.finditer(r'^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text[start:end], re.M):
        placed[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    return placed


def parse_elements(routing):
    """The path elements of a net's routing: text and parsed shapes."""
    body = routing.strip()
    if body.startswith('+ ROUTED'):
        body = body[len('+ ROUTED'):]
    parts = re.split(r'\n\s*NEW\s+', '\n' + body.strip())
    return [part.strip() for part in parts if part.strip()]


def element_shapes(element, widths, vias, dbu):
    """Shapes of one path element: (layer, x1, y1, x2, y2) rectangles by
    object; a via is one object on all its layers."""
    tokens = re.findall(r'\(|\)|[^\s()]+', element)
    layer = tokens[0]
    i = 1
    points = []
    objects = []
    current = None
    while i < len(tokens):
        token = tokens[i]
        if token == '(':
            j = tokens.index(')', i)
            values = tokens[i + 1:j]
            x = current[0] if values[0] == '*' else int(values[0])
            y = current[1] if values[1] == '*' else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            current = (x, y)
            points.append((x, y, ext))
            i = j + 1
        elif token == 'RECT':
            j = tokens.index(')', i + 1)
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:j])
            x, y, _ = points[-1]
            objects.append(('rect', [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]))
            points = []
            i = j + 1
        elif token in vias:
            x, y = current
            boxes = [(name, x + round(a * dbu), y + round(b * dbu), x + round(c * dbu), y + round(d * dbu))
                     for name, a, b, c, d in vias[token]]
            objects.append(('via', boxes))
            points = [(x, y, None)]
            layers = [box[0] for box in boxes]
            top = [name for name in layers if name != layer and not name.startswith('Via')]
            layer = top[0] if top else layer
            i += 1
        elif token in ('MASK', 'STYLE', 'TAPERRULE'):
            raise ValueError(f'{token} in a path is not read')
        elif token in ('TAPER',):
            i += 1
        else:
            raise ValueError(f'token {token} is not read')
        # A segment between the last two points
        if len(points) >= 2 and token == '(' and tokens[i - 1] == ')':
            (x1, y1, e1), (x2, y2, e2) = points[-2], points[-1]
            half = round(widths[layer] * dbu / 2)
            a = half if e1 is None else e1
            b = half if e2 is None else e2
            if x1 == x2:
                low, high = (y1, y2) if y1 <= y2 else (y2, y1)
                low_ext, high_ext = (a, b) if y1 <= y2 else (b, a)
                box = (layer, x1 - half, low - low_ext, x1 + half, high + high_ext)
            elif y1 == y2:
                low, high = (x1, x2) if x1 <= x2 else (x2, x1)
                low_ext, high_ext = (a, b) if x1 <= x2 else (b, a)
                box = (layer, low - low_ext, y1 - half, high + high_ext, y1 + half)
            else:
                raise ValueError('diagonal segment')
            objects.append(('wire', [box]))
            points = points[-1:]
    return objects


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def objects_touch(a, b):
    return any(touch(x, y) for x in a for y in b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='DEF of the released layout')
    parser.add_argument('--mapping', required=True, help='the grade mapping: cell pin net function')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEFs')
    parser.add_argument('--report', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    widths, order, vias = read_tech(args.tech_lef)
    upper = set(order[order.index('Via3'):])
    cells = read_cells(args.lef)
    text = open(args.start).read()
    dbu = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    placed = components(text)

    start = text.index('\nNETS ')
    end = text.index('\nEND NETS\n')
    head_end = text.index('\n', start + 1) + 1
    entries = {}
    order_nets = []
    pin_net = {}
    for match in NET_ENTRY.finditer(text, head_end, end + 1):
        entries[match.group(1)] = match.group(0)
        order_nets.append(match.group(1))
        header = match.group(0).split('+ ROUTED')[0]
        for inst, pin in re.findall(r'\( (\S+) (\S+) \)', header):
            pin_net[(inst, pin)] = match.group(1)

    # Pins that leave their net
    losing = {}
    for line in open(args.mapping):
        if not line.strip() or line.lstrip().startswith('#'):
            continue
        cell, pin, net = line.split()[:3]
        key = (cell.replace('[', '\\[').replace(']', '\\]'), pin)
        if key not in pin_net:
            key = (cell, pin)
        old = pin_net.get(key)
        if old is None or old.replace('\\', '') == net:
            continue
        losing.setdefault(old, []).append(key)

    def pin_boxes(inst, pin):
        master, origin, orient = placed[inst]
        cell = cells[master]
        return [place(rect, origin, orient, cell['size'], dbu) for rect in cell['pins'][pin]]

    report = []
    cut = 0
    for name in sorted(losing):
        entry = entries[name]
        split = re.search(r'\n\s+\+ ROUTED ', entry)
        if not split:
            continue
        header, routing = entry[:split.start()], entry[split.start():].rstrip().rstrip(';').rstrip()
        if re.search(r'\( PIN ', header):
            report.append(f'router {name}: has a block pin')
            continue
        elements = parse_elements(routing)
        objects = []
        for index, element in enumerate(elements):
            for kind, boxes in element_shapes(element, widths, vias, dbu):
                objects.append((index, kind, boxes))
        lost = losing[name]
        pins = re.findall(r'\( (\S+) (\S+) \)', header)
        remaining = [pin for pin in pins if pin not in lost]
        terminal_boxes = {pin: pin_boxes(*pin) for pin in pins}

        def anchored(obj, terminals):
            return any(touch(box, term) for term in terminals for box in obj[2])

        count = len(objects)
        neighbours = [set() for _ in range(count)]
        for a in range(count):
            for b in range(a + 1, count):
                if objects_touch(objects[a][2], objects[b][2]):
                    neighbours[a].add(b)
                    neighbours[b].add(a)

        def joined(kept):
            """Whether the kept objects join every remaining pin."""
            first = [a for a in kept if anchored(objects[a], terminal_boxes[remaining[0]])]
            reach = set(first)
            stack = list(first)
            while stack:
                a = stack.pop()
                for b in neighbours[a] & kept:
                    if b not in reach:
                        reach.add(b)
                        stack.append(b)
            return all(any(anchored(objects[a], terminal_boxes[pin]) for a in reach) for pin in remaining[1:])

        # Nets whose wire reaches Via3 or above are cut here. The wiring
        # there that joins none of the remaining pins (all of it, for a net
        # left with fewer than two) is what the router would take away; the
        # rest, the connect pass would route again on Metal2 and Metal3.
        everything = set(range(count))
        upper_objects = [a for a in everything if any(box[0] in upper for box in objects[a][2])]
        if not upper_objects:
            continue
        if len(remaining) < 2:
            dead = set(upper_objects)
        elif not joined(everything):
            report.append(f'router {name}: its remaining pins are not joined in the released wiring')
            continue
        else:
            dead = {a for a in upper_objects if joined(everything - {a})}
        upper_layers = sorted({box[0] for a in upper_objects for box in objects[a][2] if box[0] in upper})
        dead_upper = sorted({box[0] for a in dead for box in objects[a][2] if box[0] in upper})

        # The piece below Metal3 at each lost pin
        remove = set()
        reason = None
        for pin in lost:
            boxes = terminal_boxes[pin]
            seeds = [a for a in range(count) if anchored(objects[a], boxes)]
            if not seeds:
                reason = f'no wire on {pin[0]}/{pin[1]}'
                break
            piece = set(seeds)
            stack = list(seeds)
            while stack:
                a = stack.pop()
                if objects[a][1] == 'via' and any(box[0] == 'Via2' for box in objects[a][2]):
                    continue
                for b in neighbours[a]:
                    if b in piece:
                        continue
                    # Vias up to Metal3 go with the piece, so that no
                    # Metal2 pad is left under the Metal3 that stays
                    via2 = objects[b][1] == 'via' and any(box[0] == 'Via2' for box in objects[b][2])
                    if not via2 and not all(box[0] in LOW_LAYERS for box in objects[b][2]):
                        continue
                    piece.add(b)
                    stack.append(b)
            others = [box for other in remaining for box in terminal_boxes[other]]
            if any(anchored(objects[a], others) for a in piece):
                reason = f'the wire at {pin[0]}/{pin[1]} also joins a remaining pin'
                break
            remove |= piece
        if reason is None:
            # The remaining pins stay joined
            if len(remaining) >= 2 and not joined(set(range(count)) - remove):
                reason = 'its remaining pins would no longer be joined'
        if reason is None:
            removed_elements = {objects[a][0] for a in remove}
            for index in removed_elements:
                if any(objects[a][0] == index and a not in remove for a in range(count)):
                    reason = f'a path element of {name} holds shapes on both sides of the cut'
                    break
        if reason is not None:
            report.append(f'router {name}: {reason}')
            continue

        kept_elements = [element for index, element in enumerate(elements) if index not in removed_elements]
        layers = sorted({box[0] for a in remove for box in objects[a][2]})
        if set(layers) - set(LOW_LAYERS) - {'Metal3'}:
            sys.exit(f'cut: {name} would lose wire on {layers}')
        for inst, pin in lost:
            header = header.replace(f' ( {inst} {pin} )', '', 1)
        routing = ''
        if kept_elements:
            routing = '\n      + ROUTED ' + '\n      NEW '.join(kept_elements)
        entries[name] = header + routing + ' ;\n'
        cut += 1
        report.append(f'cut {name}: pins {" ".join(f"{i}/{p}" for i, p in lost)}; '
                      f'{len(removed_elements)} of {len(elements)} path elements removed on {" ".join(layers)}; '
                      f'the wire left reaches {" ".join(upper_layers)} as released'
                      + (', and joins only the driver until the connect pass joins its new pins to it' if len(remaining) < 2
                         else f', with an open stub on {" ".join(dead_upper)}' if dead_upper else ''))

    output = text[:head_end] + ''.join(entries[name] for name in order_nets) + text[end + 1:]
    with open(args.output, 'w') as out:
        out.write(output)
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + ('\n' if report else ''))
    for line in report:
        print(line)
    print(f'cut {cut} nets at their pins into {args.output}, sha256 {hashlib.sha256(output.encode()).hexdigest()}')


if __name__ == '__main__':
    main()
