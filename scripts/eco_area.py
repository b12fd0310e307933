#!/usr/bin/env python3
"""Box around the cells that an ECO added, and each such cell's outline, for scripts/layout_picture.py.

Usage: scripts/eco_area.py FINAL.DEF CELL.LEF MARGIN_UM PATTERN...
Prints two lines: box=x0,y0,x1,y1 and marks=x0,y0,x1,y1;... in um. Fails when no cell matches.
"""
import fnmatch
import re
import sys

def_path, lef_path, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
patterns = sys.argv[4:]

sizes = {}
macro = None
for line in open(lef_path):
    words = line.split()
    if len(words) >= 2 and words[0] == 'MACRO':
        macro = words[1]
    elif macro and len(words) >= 4 and words[0] == 'SIZE':
        sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_path).read()
scale = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
marks = []
for match in re.finditer(r'^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
    name, master, x, y, orient = match.groups()
    plain = name.replace('\\', '')
    if not any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
        continue
    if master not in sizes:
        sys.exit(f'eco_area: no size for {master} in {lef_path}')
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    x0, y0 = int(x) / scale, int(y) / scale
    marks.append((x0, y0, x0 + width, y0 + height))

if not marks:
    sys.exit('eco_area: no cell matches ' + ' '.join(patterns))
box = (min(m[0] for m in marks) - margin, min(m[1] for m in marks) - margin,
       max(m[2] for m in marks) + margin, max(m[3] for m in marks) + margin)
print('box=' + ','.join(f'{value:.2f}' for value in box))
print('marks=' + ';'.join(','.join(f'{value:.2f}' for value in mark) for mark in marks))
