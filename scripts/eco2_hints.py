#!/usr/bin/env python3
"""Names the spare flop of a metal-only ECO in the equivalence hints of its RTL's synthesis."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('ladder', help='ladder.txt of the synthesis hints, rewritten in place')
    parser.add_argument('--mapping', required=True)
    parser.add_argument('--register', required=True, help="the RTL's register that the spare flop holds")
    args = parser.parse_args()

    flops = [line.split()[0] for line in open(args.mapping)
             if line.strip() and not line.startswith('#') and line.split()[1] == 'Q']
    if len(flops) != 1:
        sys.exit(f'hints: the mapping gives {len(flops)} flop outputs, not one')
    lines = open(args.ladder).read().split('\n')
    found = 0
    for index, line in enumerate(lines):
        fields = line.split('\t')
        if fields[0] == args.register and len(fields) > 2:
            fields[2] = flops[0]
            lines[index] = '\t'.join(fields)
            found += 1
    if found != 1:
        sys.exit(f'hints: register {args.register} has {found} lines in {args.ladder}')
    with open(args.ladder, 'w') as out:
        out.write('\n'.join(lines))
    print(f'hints: {args.register} is held by {flops[0]}')


if __name__ == '__main__':
    main()
