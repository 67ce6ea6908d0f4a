#!/usr/bin/env python3
"""Cells and nets that differ between two DEFs of one layout."""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from def_splice import sections, split_entry  # noqa: E402

COMPONENT = re.compile(r'^    - (\S+) (\S+) (.*?);$', re.M | re.S)


def components(text):
    body = re.search(r'\nCOMPONENTS .*?\nEND COMPONENTS\n', text, re.S).group(0)
    cells = {}
    for match in COMPONENT.finditer(body):
        place = re.search(r'\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--nets', help='file for the names of the rerouted nets')
    args = parser.parse_args()
    start_text = open(args.start).read()
    final_text = open(args.final).read()

    before = components(start_text)
    after = components(final_text)
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    moved = [name for name in after if name in before and after[name][1] != before[name][1]]
    resized = [name for name in after if name in before and after[name][0] != before[name][0]]

    _, start_nets, _, _ = sections(start_text)
    _, final_nets, _, _ = sections(final_text)
    rerouted = sorted(name for name, entry in final_nets.items()
                      if name not in start_nets or split_entry(entry)[1] != split_entry(start_nets[name])[1])
    for figure, names in (('cells_added', added), ('cells_removed', removed), ('cells_moved', moved),
                          ('cells_resized', resized), ('nets_rerouted', rerouted)):
        print(f'{figure} {len(names)}')
    if args.nets:
        with open(args.nets, 'w') as out:
            out.write(''.join(f'{name}\n' for name in rerouted))


if __name__ == '__main__':
    main()
