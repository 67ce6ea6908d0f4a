#!/usr/bin/env python3
"""Splices the nets routed in a scratch session into a layout's DEF."""
import argparse
import hashlib
import re
import sys

NET_ENTRY = re.compile(r'^    - (\S+) .*?;$\n', re.M | re.S)


def sections(text):
    """NETS entries by name, with the text around them."""
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS\n')
    head_end = text.index('\n', start + 1) + 1
    entries = {}
    order = []
    for match in NET_ENTRY.finditer(text, head_end, end + 1):
        name = match.group(1).replace('\\', '')
        entries[name] = match.group(0)
        order.append(name)
    return text[:start + 1], entries, order, text[end + 1:]


def split_entry(entry):
    """Header (name, pins and properties) and routing of one NETS entry."""
    match = re.search(r'\n\s+\+ ROUTED ', entry)
    if not match:
        return entry.rstrip().rstrip(';').rstrip(), ''
    return entry[:match.start()], entry[match.start():].rstrip().rstrip(';').rstrip()


UPPER_LAYERS = ('Metal4', 'Metal5', 'TopMetal1', 'TopMetal2')
UPPER_VIA = re.compile(r'^(?:Via3|Via4|TopVia1|TopVia2)(?:_|$)', re.I)


def upper_elements(routing):
    """The path elements of a routing on Metal4 and up, and the vias from
    Metal3 up. An element that holds both such a via and a lower wire is
    refused, since it cannot be split here."""
    body = routing.strip()
    if body.startswith('+ ROUTED'):
        body = body[len('+ ROUTED'):]
    kept = []
    for element in re.split(r'\n\s*NEW\s+', '\n' + body.strip()):
        element = element.strip()
        if not element:
            continue
        tokens = element.split()
        via = any(UPPER_VIA.match(token) for token in tokens[1:])
        points = element.count('(') - element.count('RECT (')
        if tokens[0] in UPPER_LAYERS:
            kept.append(element)
        elif via:
            if points > 1:
                sys.exit(f'splice: the element {element} joins a lower wire to an upper via')
            kept.append(element)
    return kept


def join_entry(header, routing):
    return header + (routing if routing else '') + ' ;\n'


def fills(text):
    if '\nFILLS ' not in text:
        return None
    start = text.index('\nFILLS ')
    end = text.index('\nEND FILLS\n') + len('\nEND FILLS\n')
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='DEF of the layout')
    parser.add_argument('routed', help='DEF of the scratch session')
    parser.add_argument('--nets', required=True, help='file of net names: NAME [replace|extend|upper]')
    parser.add_argument('--fills', action='store_true', help='take the FILLS section of the scratch session')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    routed_text = open(args.routed).read()
    before, entries, order, after = sections(start_text)
    _, routed, _, _ = sections(routed_text)

    # Components stay exactly as they were
    component = re.compile(r'\nCOMPONENTS .*?\nEND COMPONENTS\n', re.S)
    if component.search(start_text).group(0) != component.search(routed_text).group(0):
        sys.exit('splice: the scratch session changed the components')

    added = []
    for line in open(args.nets):
        if not line.strip() or line.startswith('#'):
            continue
        name, how = line.split()
        name = name.replace('\\', '')
        if name not in routed:
            sys.exit(f'splice: net {name} is not in {args.routed}')
        if how == 'replace':
            if name not in entries:
                added.append(name)
            entries[name] = routed[name]
        elif how == 'extend':
            # Pins of the scratch session, the start's wiring and the new branch
            header, branch = split_entry(routed[name])
            _, wiring = split_entry(entries[name])
            if branch:
                branch = branch.lstrip('\n').replace('+ ROUTED ', 'NEW ', 1)
                wiring = f'{wiring}\n{branch}' if wiring else branch.replace('NEW ', '+ ROUTED ', 1)
            entries[name] = join_entry(header, wiring)
        elif how == 'upper':
            # The start's wiring from Via3 up, and the routed wiring below
            header, lower = split_entry(routed[name])
            _, wiring = split_entry(entries[name])
            kept = upper_elements(wiring)
            if not kept:
                sys.exit(f'splice: net {name} has no wiring above Metal3 to keep')
            wiring = '\n      + ROUTED ' + '\n      NEW '.join(kept)
            if lower:
                wiring += '\n' + lower.lstrip('\n').replace('+ ROUTED ', 'NEW ', 1)
            entries[name] = join_entry(header, wiring)
        else:
            sys.exit(f'splice: unknown way {how} for net {name}')

    order += sorted(added)
    net_count = len(order)
    text = before + f'NETS {net_count} ;\n' + ''.join(entries[name] for name in order) + after
    if args.fills:
        span = fills(routed_text)
        own = fills(text)
        if not span or not own:
            sys.exit('splice: --fills needs a FILLS section in both DEFs')
        text = text[:own[0]] + routed_text[span[0]:span[1]] + text[own[1]:]
    with open(args.output, 'w') as out:
        out.write(text)
    print(f'spliced {len(added)} new nets into {args.output}, sha256 '
          f'{hashlib.sha256(text.encode()).hexdigest()}')


if __name__ == '__main__':
    main()
