#!/usr/bin/env python3
"""Patched copy of rtl/, tb/ and designs/ for the functional ECOs listed in eco/series."""
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ['rtl', 'tb', 'designs']


def read_series(path):
    with open(path) as series:
        return [line.split('#')[0].strip() for line in series if line.split('#')[0].strip()]


def apply(patch, out):
    # no fuzz and no offsets beyond the context, so that a patch made on
    # other sources fails instead of landing elsewhere
    result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--fuzz=0', '--no-backup-if-mismatch',
                             '-d', out, '-i', os.path.join(ROOT, patch)], capture_output=True, text=True)
    if result.returncode != 0 or 'offset' in result.stdout or '.rej' in result.stdout:
        print(result.stdout + result.stderr)
        print(f'ECO SOURCES FAIL: {patch} does not apply cleanly')
        return False
    print(f'applied {patch}: ' + ', '.join(line.split()[-1] for line in result.stdout.splitlines()
                                            if line.startswith('patching file')))
    return True


def repoint(design_path, out):
    """Source and bench files of a design description, moved to the patched copy."""
    relative = os.path.relpath(out, ROOT)
    with open(design_path) as source:
        design = json.load(source)

    def moved(name):
        return f'{relative}/{name}' if name.split('/')[0] in COPIED else name

    design['files'] = [moved(name) for name in design['files']]
    design['inc'] = [moved(name) for name in design.get('inc', [])]
    if 'bench' in design:
        design['bench']['files'] = [moved(name) for name in design['bench']['files']]
        design['bench']['inc'] = [moved(name) for name in design['bench'].get('inc', [])]
    with open(design_path, 'w') as target:
        json.dump(design, target, indent=2)
        target.write('\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--series', default=os.path.join(ROOT, 'eco/series'))
    parser.add_argument('--out', required=True, help='folder of the patched copy')
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for folder in COPIED:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(out, folder))

    patches = read_series(args.series)
    if not patches:
        print(f'ECO SOURCES FAIL: {args.series} lists no patch')
        return 1
    for patch in patches:
        if not apply(patch, out):
            return 1

    for name in sorted(os.listdir(os.path.join(out, 'designs'))):
        if name.endswith('.json'):
            repoint(os.path.join(out, 'designs', name), out)
    with open(os.path.join(out, 'series.txt'), 'w') as applied:
        applied.write('\n'.join(patches) + '\n')
    print(f'ECO SOURCES PASS: {len(patches)} patches applied in {os.path.relpath(out, ROOT)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
