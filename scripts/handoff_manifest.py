#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

COLUMNS = ('file', 'level', 'view', 'variant', 'bytes', 'sha256', 'commit', 'tree', 'run')


def expected_views(levels, corners, modes):
    for level in levels:
        yield f'{level}/{level}.gds', level, 'GDS', ''
        yield f'{level}/{level}.lef', level, 'LEF', ''
        for corner in corners:
            yield f'{level}/{level}_{corner}.lib', level, 'Liberty', corner
        yield f'{level}/{level}.v', level, 'Netlist', ''
        yield f'{level}/{level}.spef', level, 'SPEF', ''
        for mode in modes:
            yield f'{level}/{level}_{mode}.sdc', level, 'SDC', mode


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(['git', *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def write(args):
    folder = Path(args.dir)
    commit = git('rev-parse', 'HEAD') or 'unknown'
    changes = git('status', '--porcelain')
    tree = 'unknown' if changes is None else ('dirty' if changes else 'clean')

    # Check every view
    rows = []
    faults = []
    for name, level, view, variant in expected_views(args.levels, args.corners, args.modes):
        path = folder / name
        if not path.is_file():
            faults.append(f'{name} is missing')
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f'{name} is empty')
            continue
        print(f'handoff-manifest: {name}, {size} bytes')
        rows.append(dict(zip(COLUMNS, (name, level, view, variant, size, sha256(path), commit, tree, args.run))))
    # Add the routed databases that a metal-only change starts from
    for name in args.bases:
        path = Path(name)
        view = 'Database' if path.suffix == '.odb' else 'DEF'
        level = path.parent.name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f'{name} is missing or empty')
            continue
        print(f'handoff-manifest: base {name}, {path.stat().st_size} bytes')
        rows.append(dict(zip(COLUMNS, (name, level, view, 'base', path.stat().st_size, sha256(path),
                                       commit, tree, args.run))))
    for fault in faults:
        print(f'handoff-manifest: {fault}')
    if faults:
        print(f'HANDOFF MANIFEST FAIL: {len(faults)} of {len(rows) + len(faults)} views missing or empty')
        return 1

    # Write the table and its readable copy
    with open(folder / 'MANIFEST.tsv', 'w', newline='') as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter='\t', lineterminator='\n')
        writer.writeheader()
        writer.writerows(rows)
    written = datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')
    lines = [
        f'Hand-off views of {", ".join(args.levels)}',
        '',
        f'Run     {args.run}',
        f'Commit  {commit} ({tree} tree)',
        f'Written {written}',
        '',
    ]
    widths = [max(len(str(row[column])) for row in rows + [dict(zip(COLUMNS, COLUMNS))])
              for column in ('file', 'view', 'variant', 'bytes')]
    header = ('File', 'View', 'Variant', 'Bytes')
    lines.append('  '.join(text.ljust(width) for text, width in zip(header, widths)) + '  SHA-256')
    for row in rows:
        cells = (row['file'], row['view'], row['variant'], f"{row['bytes']:>{widths[3]}}")
        lines.append('  '.join(str(text).ljust(width) for text, width in zip(cells, widths)) + f"  {row['sha256']}")
    lines.append('')
    lines.append(f'Check the files with: scripts/handoff_manifest.py --verify --dir {folder}')
    (folder / 'MANIFEST.txt').write_text('\n'.join(lines) + '\n')
    print(f'HANDOFF MANIFEST PASS: {len(rows)} views and bases, commit {commit[:12]} ({tree}), run {args.run}')
    return 0


def verify(args):
    folder = Path(args.dir)
    with open(folder / 'MANIFEST.tsv') as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    faults = 0
    for row in rows:
        path = Path(row['file']) if row['variant'] == 'base' else folder / row['file']
        if not path.is_file():
            state = 'missing'
        elif path.stat().st_size != int(row['bytes']):
            state = 'size differs'
        elif sha256(path) != row['sha256']:
            state = 'checksum differs'
        else:
            state = 'OK'
        faults += state != 'OK'
        print(f"{row['file']}: {state}")
    print(f'handoff-manifest: {len(rows) - faults} passed, {faults} failed')
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description='Write or verify the manifest of the hand-off views')
    parser.add_argument('--dir', required=True, help='folder of the hand-off views')
    parser.add_argument('--run', default='local', help='name of the run')
    parser.add_argument('--levels', nargs='+', default=['pucch_slice', 'pucch_rx'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'typical', 'fast'])
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--bases', nargs='*', default=[],
                        help='final databases and DEFs, from the project root, recorded but not copied')
    parser.add_argument('--verify', action='store_true', help='check the files against MANIFEST.tsv')
    args = parser.parse_args()
    return verify(args) if args.verify else write(args)


if __name__ == '__main__':
    sys.exit(main())
