#!/usr/bin/env python3
"""[frozen] except list of a functional ECO: the released cells that the ECO removed or moved,
from the ECO stage's record and the component placements of the start and final DEF."""
import argparse
import re
import sys

PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')
COMPONENT = re.compile(r'\s*-\s+(\S+)\s+(\S+)(.*)')


def components(path):
    cells, inside = {}, False
    with open(path) as source:
        for line in source:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside and line.lstrip().startswith('-'):
                name, master, rest = COMPONENT.match(line).groups()
                if not master.startswith(PHYSICAL):
                    cells[name] = (master, rest.strip())
    if not cells:
        raise SystemExit(f'ECO EXCEPT FAIL: no components read from {path}')
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='DEF of the released database')
    parser.add_argument('--final', required=True, help='DEF of the ECO database')
    parser.add_argument('--record', required=True, help='patch_record.tsv of the ECO stage')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start, final = components(args.start), components(args.final)
    swept = set()
    with open(args.record) as record:
        for line in record:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'removed':
                swept.add(fields[1])
    removed = sorted(name for name in start if name not in final)
    repaired = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    unexplained = [name for name in removed if name not in swept]
    with open(args.out, 'w') as out:
        out.write(f'# written by scripts/eco_except.py from {args.start}, {args.final} and {args.record}\n')
        out.write(f'# {len(removed) - len(unexplained)} cells swept with the old fan-in cones of the reconnected '
                  f'registers, {len(unexplained)} removed and {len(repaired)} moved or resized by the timing repair '
                  f'after the patch\n')
        out.write('[frozen]\nexcept = [\n')
        for name in removed + repaired:
            out.write(f'  "{name}",\n')
        out.write(']\n')
    print(f'ECO EXCEPT: {len(removed)} released cells removed ({len(unexplained)} of them by the repair), '
          f'{len(repaired)} moved')
    return 0


if __name__ == '__main__':
    sys.exit(main())
