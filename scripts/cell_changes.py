#!/usr/bin/env python3
"""Cells added, removed and resized between two DEF checkpoints of one layout."""
import re
import sys
from collections import Counter


def components(path):
    cells = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f'cell_changes: no components read from {path}')
    return cells


def kind(name, master):
    if re.match(r'hold\d+$', name):
        return 'hold'
    if re.match(r'(clkbuf|clock_|sram_clock|sram_tap)', name):
        return 'clock'
    if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
        return 'fill'
    return 'logic'


def footprint(master):
    return re.sub(r'_ASAP7_75t_(R|L|SL)$', '', master)


before = components(sys.argv[1])
after = components(sys.argv[2])
added = Counter(kind(name, master) for name, master in after.items() if name not in before)
removed = Counter(kind(name, master) for name, master in before.items() if name not in after)
resized = Counter()
for name, master in after.items():
    if name in before and before[name] != master:
        resized['size' if footprint(before[name]) != footprint(master) else 'threshold'] += 1
print(f'cells {len(before)} -> {len(after)}: added ' + ', '.join(f'{key} {value}' for key, value in sorted(added.items()))
      + '; removed ' + ', '.join(f'{key} {value}' for key, value in sorted(removed.items()))
      + f"; resized {resized['size']} in size, {resized['threshold']} in threshold only")
